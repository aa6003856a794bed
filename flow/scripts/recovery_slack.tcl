# Slack of every cell at one corner and mode

source flow/scripts/recovery_common.tcl
set corner $::env(RECOVERY_CORNER)
set mode $::env(RECOVERY_MODE)
set database $::env(RECOVERY_DB)
set spef $::env(RECOVERY_SPEF)
set table $::env(RECOVERY_TABLE)
set stage_start [clock seconds]

# Read the layout at this corner
puts "recovery slack: reading $database at $corner in $mode"
recovery_load_corner $corner
recovery_load_timing $database $spef $mode
set block [ord::get_db_block]

# Write each cell's worst setup and hold slack over its signal pins, and
# a register's clock arrival, in ps. An unconstrained pin reads as empty.
set channel [open $table.tmp w]
puts $channel "instance\tmaster\tsetup_ps\thold_ps\tclock_ps"
set timed 0
foreach inst [get_cells *] {
    set setup ""
    set hold ""
    set arrival ""
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {[get_property $pin is_clock]} {
            set rise [get_property $pin arrival_max_rise]
            if {$rise ne "" && $rise < 1e29} { set arrival [format %.1f $rise] }
            continue
        }
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {$max ne "" && abs($max) < 1e29 && ($setup eq "" || $max < $setup)} { set setup $max }
        if {$min ne "" && abs($min) < 1e29 && ($hold eq "" || $min < $hold)} { set hold $min }
    }
    if {$setup ne "" || $hold ne ""} { incr timed }
    set setup_text [expr {$setup eq "" ? "" : [format %.1f $setup]}]
    set hold_text [expr {$hold eq "" ? "" : [format %.1f $hold]}]
    puts $channel [join [list [recovery_plain [get_full_name $inst]] [get_property $inst ref_name] $setup_text $hold_text $arrival] \t]
}
close $channel
file rename -force $table.tmp $table
puts "recovery slack: $timed timed cells written to $table in [expr {[clock seconds] - $stage_start}] s"
