# Flow settings

# Build folder and stage databases
set build_dir build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build_dir $::env(FLOW_BUILD)
}
set synth_netlist $build_dir/1_synth.v
set func_sdc constraints/trb_func.sdc

# Threads
set thread_count 8

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set bank_master fakeregfile_128x64
set bank_lef $platform_dir/lef/$bank_master.lef
set bank_lib $platform_dir/lib/NLDM/$bank_master.lib

# Slow corner Liberty, LVT first
set slow_libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Floorplan targets
set target_utilization 0.54
set die_aspect 1.6
set core_margin 2.16
set site_name asap7sc7p5t
set scan_flop_master SDFHx1_ASAP7_75t_L
set bank_orientations {R0 MY}
set bank_halo 1.08
set utilization_window {0.50 0.62}

# Pin sides by interface
set pin_sides {
    north {rx_clk* rx_rst_n* rx_data* rx_frame*}
    south {core_clk core_rst_n scan_en scan_in* scan_out* m_axis_*}
    east  {reg_* ft_out_*}
    west  {fabric_clk fabric_rst_n ft_in_*}
}

# Routing layers. Signals may use M1 for pin access, but the router starts at M2.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_layers {M8 M9}

# Cells kept out of repair: the platform's barred sizes, flops without a scan
# twin, and flops and clock gates other than LVT, which the clock tree is sized for
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
foreach vt {R SL} {
    lappend dont_use_cells DFF*_ASAP7_75t_$vt SDF*_ASAP7_75t_$vt ICG*_ASAP7_75t_$vt
}

# Read the slow corner Liberty. The kit's output-pin timing groups are harmless.
proc read_libraries {} {
    global slow_libs bank_lib thread_count
    set_thread_count $thread_count
    suppress_message STA 1212
    foreach lib [concat $slow_libs [list $bank_lib]] {
        read_liberty $lib
    }
}

# Read a stage database
proc load_stage {database} {
    read_libraries
    read_db $database
}

# Load the functional constraints, the platform's wire model and the layers
proc load_timing {} {
    global func_sdc platform_dir dont_use_cells signal_layers clock_layers
    read_sdc $func_sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] 0.25
}
