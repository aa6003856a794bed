# Recovery threshold voltage and size

source flow/scripts/corners.tcl
source flow/scripts/recovery_common.tcl
set stage_start [clock seconds]

# Margins in ps. A cell is touched only if every path through it has the
# touch margin at every corner in both modes, and each change must leave the
# keep margin for setup at SS and hold at FF.
set touch_margin 30.0
set setup_keep 25.0
set hold_keep 5.0

# Slew in ps that a changed cell may drive at SS, or 10% above its own start
# slew if that was higher
set slew_keep 150.0

# Read the flow's routed layout at SS and FF with its extracted wires, in
# the functional mode as sign-off times it. Changes of master keep every net,
# so the extracted wires stay valid.
puts "recovery size: reading $recovery_start_db"
load_corners
read_db $recovery_start_db
foreach corner {ss ff} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $recovery_start_spef] 1]
    read_spef -corner $corner $recovery_start_spef
    sta::set_path_divider /
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $func_sdc
unset ::env(SIGNOFF_MODE)
set block [ord::get_db_block]
set db [ord::get_db]

# Take each cell's worst setup and hold slack over both modes and all three
# corners from the slack tables of the start layout
set worst_setup {}
set worst_hold {}
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        foreach row [recovery_read_table $recovery_dir/slack_start/${mode}_$corner.tsv] {
            lassign $row name master setup hold
            if {$setup ne "" && (![dict exists $worst_setup $name] || $setup < [dict get $worst_setup $name])} {
                dict set worst_setup $name $setup
            }
            if {$hold ne "" && (![dict exists $worst_hold $name] || $hold < [dict get $worst_hold $name])} {
                dict set worst_hold $name $hold
            }
        }
    }
}
puts "recovery size: slack of [dict size $worst_setup] cells read"

# Keep out the clock network, the banks, the scan enable tree, ties and
# physical cells, and the synchronizers, whose settling time the LVT flops set
set clock_cells [recovery_clock_cells]
puts "recovery size: [dict size $clock_cells] cells in the clock network are held"
scan_enable_hold
set scan_enable_cells {}
foreach cell [lindex $scan_enable_network 1] {
    dict set scan_enable_cells [recovery_plain [get_full_name $cell]] 1
}
scan_enable_release
proc keep_out {inst} {
    global scan_enable_cells clock_cells
    set name [recovery_plain [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {![regexp {^[A-Z0-9]+x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $cell]} { return 1 }
    if {[regexp {^(TIE|TAP|FILLER|DECAP|ICG)} $cell]} { return 1 }
    if {[regexp {_sync|\.meta|\.sync} $name]} { return 1 }
    if {[dict exists $scan_enable_cells $name]} { return 1 }
    return [dict exists $clock_cells [[sta::sta_to_db_inst $inst] getName]]
}

# Worst setup and hold slack over a cell's signal pins now, in ps
proc slack_now {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output} || [get_property $pin is_clock]} continue
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {$max ne "" && $max < $setup} { set setup $max }
        if {$min ne "" && $min < $hold} { set hold $min }
    }
    return [list $setup $hold]
}

# Worst slew at a cell's outputs now, in ps
proc output_slew {inst} {
    set slew 0.0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set value [get_property $pin slew_max]
        if {$value ne "" && $value > $slew} { set slew $value }
    }
    return $slew
}

# The cells that drive a cell's inputs
proc fanin_cells {inst} {
    set cells {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            lappend cells [get_cells -of_objects $driver]
        }
    }
    return $cells
}

# Change the master of a batch of cells at once, then undo the change on
# every cell that, with the whole batch in place, misses the setup keep margin
# at SS or drops below the hold keep margin at FF, or whose change drops a
# cell driving it there, until none does. Returns the number kept.
set changed {}
proc try_batch {changes check_fanin} {
    global setup_keep hold_keep slew_keep changed
    set watched {}
    foreach {inst new_cell} $changes {
        set cells [list $inst]
        if {$check_fanin} { lappend cells {*}[fanin_cells $inst] }
        dict set watched $inst $cells
    }
    set hold_before {}
    dict for {inst cells} $watched {
        foreach cell $cells {
            if {![dict exists $hold_before $cell]} {
                dict set hold_before $cell [lindex [slack_now $cell] 1]
            }
        }
    }
    set slew_before {}
    foreach {inst new_cell} $changes {
        dict set slew_before $inst [output_slew $inst]
    }
    set old {}
    foreach {inst new_cell} $changes {
        dict set old $inst [get_property $inst ref_name]
        replace_cell $inst [lindex [get_lib_cells */$new_cell] 0]
    }
    set live [dict keys $old]
    for {set round 1} {$round <= 8} {incr round} {
        set undo {}
        set undone {}
        foreach inst $live {
            lassign [slack_now $inst] setup hold
            set good [expr {$setup >= $setup_keep && [output_slew $inst] <= max($slew_keep, 1.1 * [dict get $slew_before $inst])}]
            foreach cell [dict get $watched $inst] {
                if {!$good} break
                set hold [lindex [slack_now $cell] 1]
                if {$hold < min([dict get $hold_before $cell], $hold_keep)} { set good 0 }
            }
            if {!$good} {
                lappend undo $inst
                dict set undone $inst 1
            }
        }
        if {[llength $undo] == 0} break
        foreach inst $undo {
            replace_cell $inst [lindex [get_lib_cells */[dict get $old $inst]] 0]
        }
        set live [lmap inst $live {expr {[dict exists $undone $inst] ? [continue] : $inst}}]
        puts "recovery size: round $round undid [llength $undo] changes"
    }
    if {$round > 8} {
        error "recovery size: a batch still misses its margins after 8 rounds"
    }
    foreach inst $live {
        set name [recovery_plain [get_full_name $inst]]
        if {![dict exists $changed $name]} { dict set changed $name [dict get $old $inst] }
    }
    return [llength $live]
}

# Candidates: every cell with the touch margin in both modes at every corner
set candidates {}
foreach inst [get_cells *] {
    set name [recovery_plain [get_full_name $inst]]
    if {![dict exists $worst_setup $name] || [dict get $worst_setup $name] < $touch_margin} continue
    if {[keep_out $inst]} continue
    lappend candidates $inst
}
puts "recovery size: [llength $candidates] cells have $touch_margin ps at every corner in both modes"

# Move cells to a higher threshold voltage, the leakiest flavour first, and
# then the registers, which the clock toggles every cycle, before the rest
proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [get_property $inst ref_name]]
}
set passes {
    {SLVT to LVT} SL L all
    {LVT registers to RVT} L R registers
    {LVT logic to RVT} L R logic
}
foreach {title from to kind} $passes {
    set pass_start [clock seconds]
    set changes {}
    foreach inst $candidates {
        if {$kind eq "registers" && ![is_register $inst]} continue
        if {$kind eq "logic" && [is_register $inst]} continue
        set cell [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_$from $cell]} continue
        lappend changes $inst [regsub "_ASAP7_75t_$from\$" $cell "_ASAP7_75t_$to"]
    }
    set kept [try_batch $changes 0]
    puts "recovery size: $title, $kept of [expr {[llength $changes] / 2}] kept in [expr {[clock seconds] - $pass_start}] s"
}

# Size down by a step where the smaller drive is also a narrower cell, twice;
# some of the kit's x1 gates are wider than their x2
proc smaller_cell {cell} {
    global dont_use_cells db
    if {![regexp {^([A-Z0-9]+)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $cell -> family drive suffix vt]} { return "" }
    set width [[$db findMaster $cell] getWidth]
    set best ""
    set best_drive 0
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {![regexp "^${family}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $name -> other]} continue
        set barred 0
        foreach pattern $dont_use_cells { if {[string match $pattern $name]} { set barred 1 } }
        if {$barred || $other >= $drive || $other <= $best_drive} continue
        if {[[$db findMaster $name] getWidth] >= $width} continue
        set best $name
        set best_drive $other
    }
    return $best
}
foreach step {1 2} {
    set pass_start [clock seconds]
    set changes {}
    foreach inst $candidates {
        set smaller [smaller_cell [get_property $inst ref_name]]
        if {$smaller ne ""} { lappend changes $inst $smaller }
    }
    set kept [try_batch $changes 1]
    puts "recovery size: size down, step $step, $kept of [expr {[llength $changes] / 2}] kept in [expr {[clock seconds] - $pass_start}] s"
}

# Narrow drives: the kit's drives below x1 (xp33, xp5, xp67) of the same
# family, where narrower than the cell in place, the strongest first, twice.
# The flow's placement bars them to ease congestion; here each keeps its
# origin in the routed layout and leaves room, and the place stage routes its
# nets again because its pins move. Only the families listed are narrowed. A
# trial that narrowed every family changed 13,608 cells: the XNOR2 and XOR2
# gates gave 0.61 of the 0.76 mW that the changed cells saved, and the AOI
# and OAI gates 0.044 to 0.088 um2 each, while the 6,760 NAND2, NOR2, NAND3
# and NOR3 gates gave 0.029 um2 and 0.01 to 0.03 uW each, for two rerouted
# nets each.
set narrow_families {XNOR2 XOR2 OAI22 AOI22 OAI21 AOI21 AOI211 AOI221}
proc drive_value {text} {
    if {[regexp {^([0-9]*)p([0-9]+)$} $text -> whole fraction]} {
        return [expr {[scan "[expr {$whole eq {} ? 0 : $whole}].$fraction" %f]}]
    }
    if {[regexp {^[0-9]+$} $text]} { return [expr {double($text)}] }
    return ""
}
proc narrow_cell {cell} {
    global db
    if {![regexp {^([A-Z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} $cell -> family drive suffix vt]} { return "" }
    if {[lsearch -exact $::narrow_families $family] < 0} { return "" }
    set width [[$db findMaster $cell] getWidth]
    set best ""
    set best_drive -1.0
    foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {![regexp "^${family}x(\[0-9p\]+)f?_ASAP7_75t_$vt\$" $name -> other]} continue
        if {![string match *p* $other]} continue
        set value [drive_value $other]
        set master [$db findMaster $name]
        if {$value eq "" || $master eq "NULL" || [$master getWidth] >= $width} continue
        if {$value > $best_drive} {
            set best $name
            set best_drive $value
        }
    }
    return $best
}
foreach step {1 2} {
    set pass_start [clock seconds]
    set changes {}
    foreach inst $candidates {
        set narrow [narrow_cell [get_property $inst ref_name]]
        if {$narrow ne ""} { lappend changes $inst $narrow }
    }
    set kept [try_batch $changes 1]
    puts "recovery size: narrow drives, step $step, $kept of [expr {[llength $changes] / 2}] kept in [expr {[clock seconds] - $pass_start}] s"
}

# Report the margins left and list the changed cells with their start masters
report_corner_slack "recovery size"
set channel [open $recovery_dir/recovery_resized.txt w]
dict for {name old_cell} $changed {
    puts $channel "[recovery_plain $name]\t$old_cell\t[get_property [get_cells [recovery_escaped $name]] ref_name]"
}
close $channel
puts "recovery size: [dict size $changed] cells changed master"
report_cells "recovery size"

# Save
write_db $recovery_dir/recovery_sized.odb
puts "recovery size: wrote $recovery_dir/recovery_sized.odb after [expr {[clock seconds] - $stage_start}] s"
