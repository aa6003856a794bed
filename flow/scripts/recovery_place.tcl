# Recovery legalization, scan hold repair and global route

source flow/scripts/corners.tcl
source flow/scripts/recovery_common.tcl
set stage_start [clock seconds]

# Hold slack in ps that each scan input must have at global route, with room
# for the extracted wires, and the early delay of one hold buffer at FF that
# sizes a repair
set scan_hold_target 10.0
set hold_buffer_delay 7.0

# Read the restitched layout
puts "recovery place: reading $recovery_dir/recovery_chains.odb"
load_backend_stage $recovery_dir/recovery_chains.odb
load_backend_timing
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $recovery_dir/reports

# Note the start layout's cells, masters and widths
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $recovery_start_db
set start_block [[$start_db getChip] getBlock]

# Take out the fill, noting each cell, so that the fill that no new or
# resized cell covers goes back as it was
set fill_count 0
set channel [open $recovery_dir/recovery_fill.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $filler_masters [$master getName]] < 0} continue
    puts $channel [list [recovery_plain [$inst getName]] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr fill_count
}
close $channel
puts "recovery place: took out $fill_count fill cells"

# Take the wires off the nets whose pins changed, and off the nets of cells
# that a smaller size moved the pins of; a change of threshold flavour keeps
# every pin shape
set unrouted {}
foreach name [recovery_read_list $recovery_dir/recovery_chain_nets.txt] {
    dict set unrouted $name 1
}
set resized_pins 0
foreach inst [$block getInsts] {
    set start [$start_block findInst [$inst getName]]
    if {$start eq "NULL"} continue
    if {[[$start getMaster] getWidth] == [[$inst getMaster] getWidth]} continue
    incr resized_pins
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set unrouted [recovery_plain [[$iterm getNet] getName]] 1
        }
    }
}
set unrouted_count 0
foreach name [dict keys $unrouted] {
    set net [$block findNet [recovery_escaped $name]]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted_count
    }
}
if {$unrouted_count < [dict size $unrouted] / 2} {
    error "recovery place: only $unrouted_count of [dict size $unrouted] changed nets were found routed"
}
puts "recovery place: $resized_pins cells changed width; took the wires off $unrouted_count nets"

# Hold every start cell where it is and legalize the others
proc legalize_new_cells {} {
    global block start_block
    set held {}
    foreach inst [$block getInsts] {
        if {[$start_block findInst [$inst getName]] eq "NULL"} continue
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
}

# Route globally, for guides and parasitics
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
pin_access
global_route -allow_congestion -verbose
estimate_parasitics -global_routing
report_corner_slack "recovery place: routed"
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 -format end -slack_max 0.02
report_checks -path_delay max -scenes ss -fields {fanout cap slew} -format full_clock_expanded
unset_case_analysis [get_ports scan_en]

# Worst hold slack at a pin over SS and FF, in ps
proc pin_hold {pin} {
    set slack [get_property $pin slack_min]
    return [expr {$slack eq "" ? 1e30 : $slack}]
}

# Put hold buffers in front of each scan input short of the target, sized by
# the delay of one buffer, and legalize them next to their flop
set chains [recovery_read_chains $recovery_dir/scan_chains.json]
set hold_master [$db findMaster $hold_buffer]
set added 0
proc repair_scan_hold {round} {
    global chains block hold_master added scan_hold_target hold_buffer_delay
    set repaired 0
    foreach record $chains {
        foreach name [lindex $record 2] {
            set slack [pin_hold [get_pins [recovery_escaped $name]/SI]]
            if {$slack >= $scan_hold_target} continue
            set count [expr {int(ceil(($scan_hold_target - $slack) / $hold_buffer_delay))}]
            set inst [$block findInst [recovery_escaped $name]]
            set si [$inst findITerm SI]
            set net [$si getNet]
            $si disconnect
            lassign [$inst getLocation] x y
            for {set i 0} {$i < $count} {incr i} {
                incr added
                set buffer [odb::dbInst_create $block $hold_master recovery_hold$added]
                [$buffer findITerm A] connect $net
                set net [odb::dbNet_create $block recovery_hold_net$added]
                [$buffer findITerm Y] connect $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
            $si connect $net
            incr repaired
        }
    }
    puts "recovery place: round $round, $repaired scan inputs short of $scan_hold_target ps, $added hold buffers in all"
    return $repaired
}
# Put a repeater halfway along each scan hop whose slew at the scan input is
# above the limit at SS, with room below Liberty's 320 ps: a restitched hop
# that crosses the core has lost the repeater of its old path
set scan_slew_limit 250.0
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_R]
global_route -start_incremental
set repeaters 0
foreach record $chains {
    foreach name [lindex $record 2] {
        set slew [get_property [get_pins [recovery_escaped $name]/SI] slew_max]
        if {$slew eq "" || $slew <= $scan_slew_limit} continue
        set inst [$block findInst [recovery_escaped $name]]
        set si [$inst findITerm SI]
        set net [$si getNet]
        set driver [[recovery_driver $net] getInst]
        lassign [$inst getLocation] x1 y1
        lassign [$driver getLocation] x0 y0
        incr repeaters
        set repeater [odb::dbInst_create $block $repeater_master recovery_scan_repeater$repeaters]
        $si disconnect
        [$repeater findITerm A] connect $net
        set net [odb::dbNet_create $block recovery_scan_repeater_net$repeaters]
        [$repeater findITerm Y] connect $net
        $si connect $net
        $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $repeater setPlacementStatus PLACED
    }
}
global_connect
legalize_new_cells
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
puts "recovery place: $repeaters repeaters on scan hops with a slew above $scan_slew_limit ps"

for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    set repaired [repair_scan_hold $round]
    global_connect
    legalize_new_cells
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    if {$repaired == 0} break
}

# Report the timing and the cells
report_corner_slack "recovery place: repaired"
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end -slack_max 0.005
report_cells "recovery place"

# Save
write_db $recovery_dir/recovery_groute.odb
puts "recovery place: wrote $recovery_dir/recovery_groute.odb after [expr {[clock seconds] - $stage_start}] s"
