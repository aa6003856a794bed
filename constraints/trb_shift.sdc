# TRB scan shift mode

# Units, which the timer checks against the kit's Liberty
set_units -time ps -capacitance fF

# Clocks, every domain at 200 MHz from its own pin
create_clock -name core_clk -period 5000 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 5000 [get_ports rx_clk$lane]
}
create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]

# Uncertainty
set_clock_uncertainty -setup 150 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock transition. Hold every clock pin to the 60 ps of the clock slew
# target at SS and FF too, where the target itself is judged only at TT.
set_max_transition 60 -clock_path [all_clocks]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en high, because this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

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

# Lanes. A lane chain starts on a falling-edge capture flop, so its scan
# input counts from the falling edge of the lane clock.
foreach lane {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$lane]
    set lane_inputs [get_ports [list rx_data${lane}[*] rx_frame$lane]]
    set_input_delay {*}$outside -max 2000 $lane_inputs
    set_input_delay {*}$outside -min 0 $lane_inputs
    set_input_delay {*}$outside -clock_fall -max 2000 [get_ports "scan_in\[$lane\]"]
    set_input_delay {*}$outside -clock_fall -min 0 [get_ports "scan_in\[$lane\]"]
    set_output_delay {*}$outside -max 2000 [get_ports "scan_out\[$lane\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$lane\]"]
}

# Feedthrough
set outside [at_mean_arrival fabric_clk]
set fabric_inputs [get_ports {ft_in_data[*] ft_in_ctrl[*] scan_in[4]}]
set fabric_outputs [get_ports {ft_out_data[*] ft_out_ctrl[*] scan_out[4]}]
set_input_delay {*}$outside -max 2000 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 2000 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Core: sample stream and core chains
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {m_axis_tready scan_en}]
set core_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tsymbol m_axis_tvalid}]
for {set chain 5} {$chain < 16} {incr chain} {
    set core_inputs [concat $core_inputs [get_ports "scan_in\[$chain\]"]]
    set core_outputs [concat $core_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$outside -max 2000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 2000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Register port: an unclocked four-phase handshake whose request enters through
# a two-flop synchronizer, with bundled data. reg_rdata is loaded two core_clk
# edges before the ack flop rises. Bound the port to 940 ps and drop hold.
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_max_delay 940 -ignore_clock_latency -from $register_inputs
set_false_path -hold -from $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_max_delay 940 -ignore_clock_latency -to $register_outputs
set_false_path -hold -to $register_outputs

# core_rst_n and fabric_rst_n are asserted asynchronously and released through
# two-flop synchronizers. rx_rst_n<n>, and fabric_rst_n for the data stages,
# enter two-flop synchronizers at their D pins. Bound their wiring to 940 ps and
# drop removal and hold.
set reset_inputs [get_ports {core_rst_n rx_rst_n* fabric_rst_n}]
set_max_delay 940 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Lane crossings stay asynchronous in shift, because chains never mix domains
# and the Gray pointers still cross. Bound them to 940 ps and drop hold.
foreach lane {0 1 2 3} {
    set_max_delay 940 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
    set_max_delay 940 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
}
