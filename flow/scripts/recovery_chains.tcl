# Recovery hold buffers and scan chain order

source flow/scripts/corners.tcl
source flow/scripts/recovery_common.tcl
set stage_start [clock seconds]

# Hold margin in ps that a removal must leave, at SS and FF in both modes, and
# the wider one on paths into the banks, whose views are typical only
set hold_keep 8.0
set bank_hold_keep 15.0

# Read the sized layout with the start layout's extracted wires, which still fit,
# since sizing changed no net
puts "recovery chains: reading $recovery_dir/recovery_sized.odb"
load_corners
read_db $recovery_dir/recovery_sized.odb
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
set dbu [$block getDbUnitsPerMicron]
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]

# Take each hold buffer's worst hold slack over both modes and all three
# corners from the start layout's slack tables
set worst_hold {}
foreach mode {func shift} {
    foreach corner {SS TT FF} {
        foreach row [recovery_read_table $recovery_dir/slack_start/${mode}_$corner.tsv] {
            lassign $row name master setup hold
            if {![string match hold* $name] || $hold eq ""} continue
            if {![dict exists $worst_hold $name] || $hold < [dict get $worst_hold $name]} {
                dict set worst_hold $name $hold
            }
        }
    }
}

# Earliest arrival of a transition at a pin at one corner, in ps
proc early_arrival {pin transition corner} {
    set vertex [lindex [$pin vertices] 0]
    set earliest ""
    set paths [$vertex path_iterator $transition min]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner} continue
        if {$earliest eq "" || [$path arrival] < $earliest} {
            set earliest [$path arrival]
        }
    }
    $paths finish
    return $earliest
}

# Delay of a buffer at one corner, the smaller over both edges, in ps
proc buffer_delay {inst corner} {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set delay ""
    foreach transition {rise fall} {
        set in [early_arrival $input $transition $corner]
        set out [early_arrival $output $transition $corner]
        if {$in eq "" || $out eq ""} continue
        set step [expr {1e12 * ($out - $in)}]
        if {$delay eq "" || $step < $delay} {
            set delay $step
        }
    }
    if {$delay eq ""} {
        error "recovery chains: no arrival through [get_full_name $inst] at $corner"
    }
    return $delay
}

# Worst hold slack of a cell in this session, over SS and FF, in ps
proc hold_now {inst} {
    set hold 1e30
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output} || [get_property $pin is_clock]} continue
        set min [get_property $pin slack_min]
        if {$min ne "" && $min < $hold} { set hold $min }
    }
    return $hold
}

# Each hold buffer's slack at each corner over both modes, from the tables
set table_hold {}
foreach corner {SS TT FF} {
    foreach mode {func shift} {
        foreach row [recovery_read_table $recovery_dir/slack_start/${mode}_$corner.tsv] {
            lassign $row name master setup hold
            if {![string match hold* $name] || $hold eq ""} continue
            set key [list $name $corner]
            if {![dict exists $table_hold $key] || $hold < [dict get $table_hold $key]} {
                dict set table_hold $key $hold
            }
        }
    }
}

# Decide the removals off the scan paths. Along a chain of hold buffers every
# path passes the head, so the chain's slack is its worst member's. Buffers
# come off from the tail while the slack less their delays keeps the margin at
# every corner; TT takes the SS delays.
set removals {}
set kept_chains 0
set chain_count 0
foreach row [recovery_read_table $recovery_dir/holds_start.tsv] {
    lassign $row head members class
    if {[string match shift_* $class]} continue
    incr chain_count
    set members [split $members ,]
    set insts [lmap name $members {get_cells [recovery_escaped $name]}]
    set slack {}
    foreach corner {SS TT FF} {
        dict set slack $corner [tcl::mathfunc::min {*}[lmap name $members {dict get $table_hold [list $name $corner]}]]
    }
    set start_worst [tcl::mathfunc::min {*}[dict values $slack]]
    set now [tcl::mathfunc::min {*}[lmap inst $insts {hold_now $inst}]]
    if {$now < $start_worst} {
        dict for {corner value} $slack { dict set slack $corner [expr {$value - ($start_worst - $now)}] }
    }
    set keep [expr {[string match bank_* $class] ? $bank_hold_keep : $hold_keep}]
    set removed {}
    set spent {SS 0.0 TT 0.0 FF 0.0}
    foreach inst [lreverse $insts] {
        set delay_ss [buffer_delay $inst ss]
        set delay_ff [buffer_delay $inst ff]
        set fits 1
        foreach {corner delay} [list SS $delay_ss TT $delay_ss FF $delay_ff] {
            if {[dict get $slack $corner] - [dict get $spent $corner] - $delay < $keep} { set fits 0 }
        }
        if {!$fits} break
        foreach {corner delay} [list SS $delay_ss TT $delay_ss FF $delay_ff] { dict set spent $corner [expr {[dict get $spent $corner] + $delay}] }
        lappend removed $inst
    }
    if {[llength $removed] == 0} { incr kept_chains }
    lappend removals {*}$removed
}
puts "recovery chains: [llength $removals] hold buffers come off the $chain_count chains off the scan paths, $kept_chains chains keep all theirs"

# Note the pins of every net before the edits
set start_pins {}
foreach net [$block getNets] {
    dict set start_pins [$net getName] [recovery_net_pins $net]
}

# Take the decided buffers out: each one's loads move to its input net. A
# buffer that drives a port stays.
set removed_cells {}
foreach inst $removals {
    set buffer [sta::sta_to_db_inst $inst]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} continue
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    lappend removed_cells [recovery_plain [$buffer getName]]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
puts "recovery chains: [llength $removed_cells] hold buffers taken out"

# Restitch each chain by clock branch and placement. A chain keeps its
# flops, its clock, its first and last flop and its order of active edges.
# Within each run of one edge, each next flop is the nearest one left, where a
# flop on another clock net counts as farther by the affinity, and one whose
# clock arrives more than the tolerance later by the penalty for each ps. Flops
# of one clock net then follow each other, and the wire stays short.
set affinity 2.0
set tolerance 2.0
set penalty 1.0

proc flop_record {name} {
    global block dbu
    set inst [$block findInst [recovery_escaped $name]]
    if {$inst eq "NULL"} {
        error "recovery chains: chain flop $name is not in the layout"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set clock_pin [get_pins [recovery_escaped $name]/CLK]
    set falling [string match SDFL* [[$inst getMaster] getName]]
    set arrival [get_property $clock_pin [expr {$falling ? "arrival_max_fall" : "arrival_max_rise"}]]
    return [list $name $x $y [[[$inst findITerm CLK] getNet] getName] $falling $arrival]
}

proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Order one run of one edge, from its first flop to its last
proc order_run {flops} {
    global affinity tolerance penalty
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set left [lrange $flops 1 end-1]
    set order [list $first]
    set here $first
    while {[llength $left] > 0} {
        lassign $here name x y net falling arrival
        set best 0
        set best_cost 1e30
        set index 0
        foreach flop $left {
            set cost [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {[lindex $flop 3] ne $net} {
                set cost [expr {$cost + $affinity + $penalty * max(0.0, [lindex $flop 5] - $arrival - $tolerance)}]
            }
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set here [lindex $left $best]
        lappend order $here
        set left [lreplace $left $best $best]
    }
    if {[llength $flops] > 1} {
        lappend order $last
    }
    return $order
}

# New order of every chain
set chains [recovery_read_chains $recovery_start_chains]
set new_chains {}
foreach record $chains {
    lassign $record chain clock names
    set records [lmap name $names {flop_record $name}]
    set order {}
    set run {}
    foreach flop $records {
        if {[llength $run] > 0 && [lindex $flop 4] != [lindex $run 0 4]} {
            lappend order {*}[order_run $run]
            set run {}
        }
        lappend run $flop
    }
    lappend order {*}[order_run $run]
    set new_names [lmap flop $order {lindex $flop 0}]
    if {[lsort $new_names] ne [lsort $names]} {
        error "recovery chains: chain $chain lost or gained flops"
    }

    # Count the hops between clock nets and the wire between flops
    set before_hops 0
    set after_hops 0
    set before_wire 0.0
    set after_wire 0.0
    foreach a [lrange $records 0 end-1] b [lrange $records 1 end] {
        if {[lindex $a 3] ne [lindex $b 3]} { incr before_hops }
        set before_wire [expr {$before_wire + [distance $a $b]}]
    }
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        if {[lindex $a 3] ne [lindex $b 3]} { incr after_hops }
        set after_wire [expr {$after_wire + [distance $a $b]}]
    }
    puts [format "recovery chains: chain %2d on %-10s %4d flops, hops between clock nets %4d to %4d, wire %6.0f to %6.0f um" \
        $chain $clock [llength $names] $before_hops $after_hops $before_wire $after_wire]
    lappend new_chains [list $chain $clock $new_names]
}

# Rewire each chain: the first SI keeps the net from scan_in, each QN feeds
# the next SI, and the last flop, which keeps its place, still feeds scan_out
set left_nets {}
foreach record $chains new_record $new_chains {
    lassign $record chain clock names
    set new_names [lindex $new_record 2]
    if {[lindex $new_names 0] ne [lindex $names 0] || [lindex $new_names end] ne [lindex $names end]} {
        error "recovery chains: chain $chain changed its first or last flop"
    }
    set entry_net [[[$block findInst [recovery_escaped [lindex $names 0]]] findITerm SI] getNet]
    foreach name $names {
        set si [[$block findInst [recovery_escaped $name]] findITerm SI]
        lappend left_nets [[$si getNet] getName]
        $si disconnect
    }
    set previous $entry_net
    foreach name $new_names {
        set inst [$block findInst [recovery_escaped $name]]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
}

# Take out the buffers that the old scan paths leave without loads, and their
# nets: hold buffers and the repeaters of long hops, from the scan inputs back
set orphans 0
while {[llength $left_nets] > 0} {
    set left_nets [lassign $left_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} continue
    set driver [recovery_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    lappend removed_cells [recovery_plain [$inst getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr orphans
    if {$input ne "NULL"} {
        lappend left_nets [$input getName]
    }
}
puts "recovery chains: $orphans buffers of the old scan paths taken out"

# List the nets whose pins changed, and the removed cells
set changed_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [recovery_net_pins $net]} {
        lappend changed_nets $name
    }
}
recovery_write_list $recovery_dir/recovery_chain_nets.txt $changed_nets
recovery_write_list $recovery_dir/recovery_removed.txt $removed_cells
recovery_write_chains $new_chains $recovery_dir/scan_chains.json
puts "recovery chains: [llength $changed_nets] nets changed pins, [llength $removed_cells] cells removed"
report_cells "recovery chains"

# Save
write_db $recovery_dir/recovery_chains.odb
puts "recovery chains: wrote $recovery_dir/recovery_chains.odb after [expr {[clock seconds] - $stage_start}] s"
