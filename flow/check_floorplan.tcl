# Floorplan and scan check

source flow/scripts/settings.tcl

set database $build_dir/5_place.odb
if {[info exists ::env(FLOW_CHECK_DB)]} {
    set database $::env(FLOW_CHECK_DB)
}
set limits_file signoff/trb.limits.toml

set passed 0
set failed 0

# Record one result
proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Read the placed design
puts "check: reading $database"
if {![file exists $database]} {
    puts "FAIL database: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Settings against the plan's targets
judge settings:utilization [expr {$target_utilization == 0.54}] "target $target_utilization"
judge settings:aspect [expr {$die_aspect == 1.6}] "die aspect $die_aspect"
judge settings:orientations [expr {[lsort $bank_orientations] eq {MY R0}}] "banks $bank_orientations"

# Routing layers against the specification's limits
set limits [read [open $limits_file]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
judge settings:signal_layers [expr {[lindex $signal_layers end] eq $top_layer}] "signals $signal_layers, limit $top_layer"
judge settings:supply_layers [expr {[lindex $supply_layers end] eq $top_supply_layer}] "supply $supply_layers, limit $top_supply_layer"

# Die aspect and core margin
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
judge die:aspect [expr {abs($aspect - $die_aspect) < 0.01 && $die_width > $die_height}] \
    [format "%.3f x %.3f um, %.3f:1" $die_width $die_height $aspect]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
    [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set margin [expr {round($core_margin * $dbu)}]
judge die:margin [expr {[lsort -unique $margins] eq $margin}] "core margins [lmap value $margins {expr {double($value) / $dbu}}] um"

# Utilization of cells and macros over the core, taps and fill aside. The die is
# sized at 54% from the synthesized netlist, and placement then trades the
# synthesis buffers for its own, so the placed figure may move a few points.
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend banks $inst
    } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
lassign $utilization_window lowest highest
judge utilization [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "%.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), allowed %.0f%% to %.0f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $lowest}] [expr {100 * $highest}]]

# Banks: eight, in one row, R0 or MY, fixed, on the manufacturing grid, inside the core
set grid [[ord::get_db_tech] getManufacturingGrid]
judge banks:count [expr {[llength $banks] == 8}] "[llength $banks] banks"
set rows {}
foreach inst $banks {
    set name [$inst getName]
    set box [$inst getBBox]
    lappend rows [$box yMin]
    judge banks:orientation:$name [expr {[$inst getOrient] in $bank_orientations}] [$inst getOrient]
    judge banks:fixed:$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    judge banks:grid:$name [expr {$x % $grid == 0 && $y % $grid == 0}] "at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    judge banks:inside:$name [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
        [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "inside the core"
}
judge banks:row [expr {[llength [lsort -unique $rows]] == 1}] "bottom edges [lsort -unique -integer $rows]"

# Banks face in pairs: an MY bank's pins (east edge) face an R0 bank's pins (west edge)
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set facing 1
for {set index 0} {$index + 1 < [llength $ordered]} {incr index 2} {
    set west [lindex $ordered $index]
    set east [lindex $ordered [expr {$index + 1}]]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        set facing 0
    }
}
judge banks:pairs $facing "west to east [lmap inst $ordered {$inst getOrient}]"

# Keep-outs: no row and no cell within the halo of a bank
set halo [expr {round($bank_halo * $dbu)}]
set keepouts {}
foreach inst $banks {
    set box [$inst getBBox]
    dict set keepouts $inst [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box area} {
    lassign $area x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set intruders {}
foreach row [$block getRows] {
    dict for {inst area} $keepouts {
        if {[overlaps [$row getBBox] $area]} {
            lappend intruders "row [$row getName] at [$inst getName]"
        }
    }
}
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    dict for {inst area} $keepouts {
        if {[overlaps [$other getBBox] $area]} {
            lappend intruders "[$other getName] at [$inst getName]"
        }
    }
}
judge keepouts [expr {[llength $intruders] == 0}] \
    "[llength $intruders] rows or cells within $bank_halo um of a bank [lrange $intruders 0 2]"

# Fences: the feedthrough columns and lane capture groups, each flop inside its box
set fence_names {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    lappend fence_names [$group getName]
    set box [lindex [$region getBoundaries] 0]
    set outside 0
    foreach inst [$group getInsts] {
        set inst_box [$inst getBBox]
        if {[$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax] ||
            [$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
            incr outside
        }
    }
    judge fence:[$group getName] [expr {[llength [$group getInsts]] > 0 && $outside == 0}] \
        "[llength [$group getInsts]] instances, $outside outside the fence"
}
judge fences [expr {[lsort $fence_names] eq {capture0 capture1 capture2 capture3 feed_east feed_west}}] "[lsort $fence_names]"

# Pin sides by interface
proc edge_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box yMax] == [$die yMax]} {return north}
    if {[$box yMin] == [$die yMin]} {return south}
    if {[$box xMax] == [$die xMax]} {return east}
    if {[$box xMin] == [$die xMin]} {return west}
    return none
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set wanted {}
    dict for {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend wanted $side
            }
        }
    }
    if {[llength [lsort -unique $wanted]] != 1 || [edge_of $bterm] ne [lindex $wanted 0]} {
        lappend misplaced "$name ([edge_of $bterm], wanted [lsort -unique $wanted])"
    }
}
judge pins:sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $signal_pins pins off their side [lrange $misplaced 0 4]"

# Lanes west to east, each clock among its own data
proc pin_x {name} {
    global block
    set box [[$block findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set lane_order 1
set previous -1
foreach lane {0 1 2 3} {
    set data_x [lmap port [get_ports "rx_data$lane\[*\]"] {pin_x [get_full_name $port]}]
    set low [tcl::mathfunc::min {*}$data_x]
    set high [tcl::mathfunc::max {*}$data_x]
    set clock_x [pin_x rx_clk$lane]
    judge pins:lane$lane:clock [expr {$clock_x > $low && $clock_x < $high}] \
        "rx_clk$lane at [expr {double($clock_x) / $dbu}] um, data from [expr {double($low) / $dbu}] to [expr {double($high) / $dbu}] um"
    if {$low <= $previous} {
        set lane_order 0
    }
    set previous $high
}
judge pins:lane_order $lane_order "lane 0 at the west end, lanes in order"

# Feedthrough bits at the height of the bank row, each bit straight across
set band_low [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
set band_high [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
set band_low [expr {$band_low - 2 * $halo}]
set band_high [expr {$band_high + 2 * $halo}]
set outside {}
set crooked {}
foreach port [get_ports {ft_in_*}] {
    set name [get_full_name $port]
    regsub {^ft_in_} $name {ft_out_} out_name
    set in_box [[$block findBTerm $name] getBBox]
    set out_box [[$block findBTerm $out_name] getBBox]
    foreach box [list $in_box $out_box] {
        if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
            lappend outside $name
        }
    }
    if {[$in_box yMin] != [$out_box yMin]} {
        lappend crooked $name
    }
}
judge pins:feedthrough_band [expr {[llength $outside] == 0}] "[llength $outside] feedthrough pins outside the bank row band [lrange $outside 0 2]"
judge pins:feedthrough_straight [expr {[llength $crooked] == 0}] "[llength $crooked] bits at different heights [lrange $crooked 0 2]"

# Pin and grid layers: signal pins up to the top signal layer, supply pins and
# straps up to the top supply layer, and the supply pins on it
set tech [ord::get_db_tech]
set top_signal_level [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pin_layers [[$box getTechLayer] getName]
            } elseif {$level > $top_signal_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
judge layers:signal_pins [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above $top_layer"
judge layers:supply_pins [expr {[lsort -unique $supply_pin_layers] eq $top_supply_layer}] "supply pins on [lsort -unique $supply_pin_layers]"
set strap_layers {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [$shape getWireShapeType] in {STRIPE FOLLOWPIN}} {
                lappend strap_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
judge layers:grid [expr {$strap_layers eq [lsort [concat {M1 M2 M5} $supply_layers]]}] "supply rails and straps on $strap_layers"

# Follow a net back through buffers to the port or cell that drives it
proc net_source {net} {
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Scan: every flop but the asynchronous-reset ones is a scan flop on scan_en
set enable_sources {}
set scan_flops 0
set plain_flops {}
set async_flops 0
set loose_enables 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master_name]} {
        incr scan_flops
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL"} {
            incr loose_enables
            continue
        }
        set net_name [$net getName]
        if {![dict exists $enable_sources $net_name]} {
            dict set enable_sources $net_name [net_source $net]
        }
        if {[dict get $enable_sources $net_name] ne "scan_en"} {
            incr loose_enables
        }
    } elseif {[regexp {^DFFASR} $master_name]} {
        incr async_flops
    } elseif {[regexp {^DFF} $master_name]} {
        lappend plain_flops [$inst getName]
    }
}
judge scan:flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2], $async_flops asynchronous-reset flops kept"
judge scan:enable [expr {$loose_enables == 0}] "$loose_enables scan flops with SE off scan_en"

# Verdict
puts "check: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
