# TRB functional mode

# Units, which the timer checks against the kit's Liberty
set_units -time ps -capacitance fF

# Clocks
create_clock -name core_clk -period 941.17 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 2000 [get_ports rx_clk$lane]
}
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]

# Uncertainty
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks rx_clk*]
set_clock_uncertainty -setup 37.5 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock transition. Hold every clock pin to the 60 ps of the clock slew
# target at SS and FF too, where the target itself is judged only at TT.
set_max_transition 60 -clock_path [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en low in sign-off only. The flow leaves it free, so that the shift
# paths through the scan flops are timed and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because its Liberty is typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# Lanes: DDR, timed against the clock pin on both edges
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list rx_data${lane}[*] rx_frame$lane]]
    set_input_delay -clock rx_clk$lane -max 650 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 350 $lane_inputs
    set_input_delay -clock rx_clk$lane -clock_fall -max 650 -add_delay $lane_inputs
    set_input_delay -clock rx_clk$lane -clock_fall -min 350 -add_delay $lane_inputs
}

# Sample stream
set core_outside [at_mean_arrival core_clk]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tsymbol m_axis_tvalid}]
set_output_delay {*}$core_outside -max 400 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs
set_input_delay {*}$core_outside -max 420 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Feedthrough
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 625 [get_ports {ft_in_data[*] ft_in_ctrl[*]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ft_in_data[*] ft_in_ctrl[*]}]
set_output_delay {*}$fabric_outside -max 600 [get_ports {ft_out_data[*] ft_out_ctrl[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ft_out_data[*] ft_out_ctrl[*]}]

# Scan ports, 40% of the period of each chain's clock. A lane chain starts
# on a falling-edge capture flop, so its scan input counts from the falling
# edge of the lane clock.
set lane_outside {}
foreach lane {0 1 2 3} {
    lappend lane_outside [at_mean_arrival rx_clk$lane]
}
for {set chain 0} {$chain < 16} {incr chain} {
    set launch {}
    if {$chain < 4} {
        set outside [lindex $lane_outside $chain]
        set launch -clock_fall
    } elseif {$chain == 4} {
        set outside $fabric_outside
    } else {
        set outside $core_outside
    }
    set budget [expr {0.4 * [get_property [get_clocks [lindex $outside 1]] period]}]
    set_input_delay {*}$outside {*}$launch -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside {*}$launch -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set core_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core_outside -max $core_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Bound scan_en into the feedthrough flops to one core period and drop hold,
# without timing it against fabric_clk. It is static in functional operation,
# and sign-off holds it, so this path exists only in the flow. Its paths into
# the lanes fall under the lane crossings below.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_max_delay 940 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks fabric_clk]
    set_false_path -hold -from [get_ports scan_en] -to [get_clocks fabric_clk]
}

# Register port: an unclocked four-phase handshake. The request enters through a
# two-flop synchronizer and the bundled data are stable from before it rises, so
# the inputs are asynchronous. Bound them to one core period and drop hold.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_max_delay 940 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs

# Register port outputs go to an unclocked requester. reg_rdata is loaded two
# core_clk edges before the ack flop rises, so under these bounds every data bit
# settles at its pin at least 942 ps, less the clock skew between the two
# flops, before reg_ack rises there. Bound them to one core period and drop hold.
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_max_delay 940 -ignore_clock_latency -to $register_outputs
set_false_path -hold -to $register_outputs

# core_rst_n and fabric_rst_n are asserted asynchronously and released through
# two-flop synchronizers. rx_rst_n<n>, and fabric_rst_n for the data stages,
# enter two-flop synchronizers at their D pins, so that both edges are taken at
# clock edges. Bound their wiring to one core period and drop removal and hold.
set reset_inputs [get_ports {core_rst_n rx_rst_n* fabric_rst_n}]
set_max_delay 940 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Lane crossings: Gray pointers and the clear handshake through two-flop
# synchronizers, and FIFO words that are read only after their pointer has
# crossed. Bound each direction to one core period and drop hold.
foreach lane {0 1 2 3} {
    set_max_delay 940 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
