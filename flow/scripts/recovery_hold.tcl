# Recovery hold repair on the routed layout

source flow/scripts/corners.tcl
source flow/scripts/recovery_common.tcl
set stage_start [clock seconds]

# Hold slack in ps that every register and bank input must have at SS and FF
# in the extracted layout, and the early delay of one hold buffer at FF that
# sizes a repair
set hold_target 5.0
set hold_buffer_delay 7.0

# Setup slack in ps that every path must keep at SS in the extracted layout,
# and the most cells that the setup repair may change
set setup_target 10.0
set setup_limit 400

# Put the lane capture data paths back to the start layout's masters: the
# buffers from each rx_data and rx_frame pin to its capture flop, and the
# flop. The size stage moved them to RVT, which stretched the pin-to-D delay
# beyond its 40 ps window at SS. Each change is of threshold flavour only, so
# no wire changes.
proc restore_lane_capture {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $::recovery_start_db
    set start_block [[$start_db getChip] getBlock]
    set queue {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^rx_(data|frame)} [$bterm getName]]} {
            lappend queue [$bterm getNet]
        }
    }
    set restored 0
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set master_name [[$inst getMaster] getName]
            set is_path [regexp {^(BUF|INV)x} $master_name]
            set is_capture [string match {g_lane*u_capture*} [recovery_plain $name]]
            if {!$is_path && !$is_capture} continue
            dict set ::lane_capture_cells [recovery_plain $name] 1
            set start [$start_block findInst $name]
            if {$start ne "NULL" && [[$start getMaster] getName] ne $master_name} {
                set master [$db findMaster [[$start getMaster] getName]]
                if {[$master getWidth] != [[$inst getMaster] getWidth]} {
                    error "recovery hold: $name changed width, not only flavour"
                }
                $inst swapMaster $master
                incr restored
            }
            if {$is_path} {
                lappend queue [recovery_output_net $inst]
            }
        }
    }
    odb::dbDatabase_destroy $start_db
    puts "recovery hold: $restored lane capture cells back to the start layout's masters"
}

set lane_capture_cells {}

# Setup on the extracted layout. The size stage judged its changes on the start
# layout's wires, and the nets of narrowed cells were routed again. On each path
# below the setup target at SS, the three cells with the longest delays that
# are not yet changed move one flavour faster, RVT to LVT or LVT to SLVT, in
# rounds until no path is below the target. The clock network, the banks,
# clock gates, ties and the lane capture paths are left alone. A change of
# flavour keeps every pin shape, so no net changes and the extracted wires
# stay valid. scan_en is held at 0, as sign-off's functional mode holds it;
# the shift mode's paths have more than 60 ps at SS. Returns the changes,
# instance and new master.
proc setup_repair {} {
    global setup_target setup_limit
    set clock_cells [recovery_clock_cells]
    set swaps {}
    set_case_analysis 0 [get_ports scan_en]
    for {set round 1} {$round <= 8} {incr round} {
        set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $setup_target]
        if {[llength $ends] == 0} break
        set changed 0
        set worst 1e30
        foreach path_end $ends {
            set slack [get_property $path_end slack]
            if {$slack < $worst} { set worst $slack }
            set stages {}
            set previous ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                    lappend stages [list [expr {$arrival - $previous}] [get_cells -of_objects $pin]]
                }
                set previous $arrival
            }
            set taken 0
            foreach stage [lsort -real -decreasing -index 0 $stages] {
                if {$taken == 3} break
                set inst [lindex $stage 1]
                set name [get_full_name $inst]
                set cell [get_property $inst ref_name]
                if {[dict exists $swaps $name] || [dict exists $::lane_capture_cells [recovery_plain $name]]} continue
                if {![regexp {^([A-Z0-9a-z]+)_ASAP7_75t_(R|L)$} $cell -> base flavour]} continue
                if {[regexp {^(TIE|ICG|TAP|FILLER|DECAP)} $cell]} continue
                if {[dict exists $clock_cells [[sta::sta_to_db_inst $inst] getName]]} continue
                set faster ${base}_ASAP7_75t_[expr {$flavour eq "R" ? "L" : "SL"}]
                replace_cell $inst [lindex [get_lib_cells */$faster] 0]
                dict set swaps $name $faster
                incr changed
                incr taken
            }
        }
        puts [format "recovery hold: setup round %d, %d endpoints below %.1f ps at SS, worst %.1f ps, %d cells one flavour faster" \
            $round [llength $ends] $setup_target $worst $changed]
        if {[dict size $swaps] > $setup_limit} {
            error "recovery hold: setup repair changed more than $setup_limit cells"
        }
        if {$changed == 0} break
    }
    unset_case_analysis [get_ports scan_en]
    report_corner_slack "recovery hold: setup repaired"
    return $swaps
}

# The repair runs in two sessions. The first extracts the routed layout and
# times it as sign-off times the functional mode, where the scan inputs are
# timed too, and lists the short inputs. The second edits a fresh copy of the
# layout, since the extracted network that the first leaves in the database
# must not outlive an edit of its nets.
set short_list $recovery_dir/recovery_hold_short.txt
set setup_list $recovery_dir/recovery_setup_swaps.txt
if {$::env(RECOVERY_HOLD_STEP) eq "find"} {
    puts "recovery hold: reading $recovery_dir/recovery_routed.odb"
    load_corners
    read_db $recovery_dir/recovery_routed.odb
    restore_lane_capture
    file mkdir $recovery_dir/reports
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $recovery_dir/reports/recovery_routed.spef
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef

    # Read the constraints only now: each port budget counts from the
    # register nearest its clock's mean arrival, and that register must be
    # chosen on the extracted wires, as sign-off chooses it
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc $func_sdc
    unset ::env(SIGNOFF_MODE)
    report_corner_slack "recovery hold: routed"
    set swaps [setup_repair]
    set channel [open $setup_list w]
    dict for {name master} $swaps {
        puts $channel [list [recovery_plain $name] $master]
    }
    close $channel
    puts "recovery hold: [dict size $swaps] cells one flavour faster for setup"

    # List the register and bank inputs short of the target
    set channel [open $short_list w]
    set count 0
    foreach pin [get_pins -hierarchical */*] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= $hold_target} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(SDF|DFF|fakeregfile)} $cell]} continue
        puts $channel [list [recovery_plain [get_full_name $pin]] $slack]
        incr count
    }
    close $channel
    puts "recovery hold: $count register and bank inputs below $hold_target ps"
    exit
}

# Read the routed layout again, without the extracted network
puts "recovery hold: reading $recovery_dir/recovery_routed.odb"
load_backend_stage $recovery_dir/recovery_routed.odb
restore_lane_capture
set db [ord::get_db]
set block [ord::get_db_block]

# Make the setup repair's changes of flavour
set swapped 0
set channel [open $setup_list]
while {[gets $channel line] >= 0} {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst [recovery_escaped $name]]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
        error "recovery hold: cannot make $name a $master_name"
    }
    $inst swapMaster $master
    incr swapped
}
close $channel
puts "recovery hold: $swapped cells one flavour faster for setup"
set short {}
set channel [open $short_list]
while {[gets $channel line] >= 0} {
    if {$line ne ""} { lappend short $line }
}
close $channel

# Take out the fill, noting each cell, so that the fill that no new cell
# covers goes back as it was
set channel [open $recovery_dir/recovery_hold_fill.txt w]
set fill_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $filler_masters [$master getName]] < 0} continue
    puts $channel [list [recovery_plain [$inst getName]] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fill_count
}
close $channel
puts "recovery hold: took out $fill_count fill cells"

# Put hold buffers in front of each short input, next to its cell, and take
# the wires off the nets that change
set hold_master [$db findMaster $hold_buffer]
set added 0
foreach entry $short {
    lassign $entry name slack
    set count [expr {int(ceil(($hold_target - $slack) / $hold_buffer_delay))}]
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst [recovery_escaped $inst_name]]
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $iterm disconnect
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [lindex [$inst getLocation] 1]
    for {set i 0} {$i < $count} {incr i} {
        incr added
        set buffer [odb::dbInst_create $block $hold_master recovery_hold_eco$added]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block recovery_hold_eco_net$added]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $iterm connect $net
}
global_connect
puts "recovery hold: $added hold buffers in front of [llength $short] inputs"

# Legalize the new buffers with every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[string match recovery_hold_eco* [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route globally, for the guides of the new and changed nets
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -allow_congestion -verbose
report_cells "recovery hold"

# Save
write_db $recovery_dir/recovery_hold_groute.odb
puts "recovery hold: wrote $recovery_dir/recovery_hold_groute.odb after [expr {[clock seconds] - $stage_start}] s"
