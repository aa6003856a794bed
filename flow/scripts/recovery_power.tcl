# Power of every cell at SS on the workload's activity

source flow/scripts/recovery_common.tcl
set database $::env(RECOVERY_DB)
set spef $::env(RECOVERY_SPEF)
set activity $::env(RECOVERY_ACTIVITY)
set table $::env(RECOVERY_TABLE)
set stage_start [clock seconds]

# Read the layout at SS with its wires, and no constraints but the ports'
# loads, as sign-off measures power
puts "recovery power: reading $database at SS"
recovery_load_corner SS
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
set_load -pin_load 0.004 [all_outputs]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_cells [recovery_clock_cells]
puts "recovery power: [dict size $clock_cells] cells in the clock network"

# Annotate the workload's toggle rate and duty of every pin and port
if {![file exists $activity]} {
    error "recovery power: no activity file $activity"
}
namespace eval ::so {}
source $activity
set annotated 0
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} {
            $setter $object {*}$::so::activity($name)
            incr annotated
        }
    }
}
if {$annotated < 100000} {
    error "recovery power: only $annotated pins and ports annotated from $activity"
}
puts "recovery power: $annotated pins and ports annotated"

# Note each cell's power, area and the clock net at its clock pin
set registers {}
set rows {}
set count 0
foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} continue
    set cell [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set drives_clock [dict exists $clock_cells [$db_inst getName]]
    set clock_net ""
    set clock_pin [$db_inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
        set clock_net [[$clock_pin getNet] getName]
    }
    set sequential [regexp {^(SDF|DFF|DHL|DLL)} $cell]
    if {$sequential} {
        lappend registers $inst
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage
    lappend rows [list [recovery_plain [$db_inst getName]] $cell [format %.5f $area] $drives_clock [recovery_plain $clock_net] $sequential $internal $switching $leakage]
    if {[incr count] % 10000 == 0} {
        puts "recovery power: $count cells after [expr {[clock seconds] - $stage_start}] s"
    }
}

# Take the registers' internal power again with only the clock toggling
set quiet_pins {}
foreach pin [get_pins -of_objects $registers] {
    if {[get_property $pin lib_pin_name] ne "CLK" && [get_property $pin direction] in {input output}} {
        lappend quiet_pins $pin
    }
}
foreach pin $quiet_pins {
    sta::set_power_pin_activity $pin 0 0.5
}
puts "recovery power: [llength $quiet_pins] register pins other than the clock set quiet"
set clock_only {}
foreach inst $registers {
    dict set clock_only [recovery_plain [[sta::sta_to_db_inst $inst] getName]] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

# Write the table, in watts and um2
set channel [open $table.tmp w]
puts $channel "instance\tmaster\tarea_um2\tdrives_clock\tclock_net\tsequential\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
foreach row $rows {
    set name [lindex $row 0]
    set clock_part [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : 0}]
    puts $channel [join [list {*}$row $clock_part] \t]
}
close $channel
file rename -force $table.tmp $table
puts "recovery power: [llength $rows] cells written to $table in [expr {[clock seconds] - $stage_start}] s"
