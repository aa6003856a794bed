# Clock trees and timing repair

source flow/scripts/corners.tcl
set stage_start [clock seconds]

# Read the stitched database at SS and FF, with the constraints before the tree
puts "cts: reading $build_dir/6_stitch.odb"
load_backend_stage $build_dir/6_stitch.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_sdc $func_sdc

# Return the instance that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Find each lane's capture gate, the clock gate that drives the lane's
# falling-edge flops
set capture_gates {}
foreach inst [$block getInsts] {
    if {![string match SDFL* [[$inst getMaster] getName]]} continue
    set gate [net_driver [[$inst findITerm CLK] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "cts: falling-edge flop [$inst getName] is not behind a clock gate"
    }
    set root [[$gate findITerm CLK] getNet]
    if {[llength [$root getBTerms]] != 1} {
        error "cts: capture gate [$gate getName] is not on a clock port"
    }
    dict set capture_gates [[lindex [$root getBTerms] 0] getName] $gate
}
if {[lsort [dict keys $capture_gates]] ne {rx_clk0 rx_clk1 rx_clk2 rx_clk3}} {
    error "cts: capture gates found on [dict keys $capture_gates]"
}

# Take each capture gate off its lane clock, so that the tree builder leaves
# the capture flops out, and hang it on the pin after the tree
dict for {clock gate} $capture_gates {
    [$gate findITerm CLK] disconnect
    puts "cts: $clock capture gate [$gate getName] drives [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}] flops"
}

# Build every tree by the same rule, because the stock tree builder puts the
# clock gates on a macro tree of their own, builds two buffer levels under
# even a seven-flop gate, and then delays the free registers to match. On
# this block that gave core_clk 330 to 470 ps. Here every sink sees the same
# number of stages: a leaf driver (a BUFx12, or a clock gate) of at most
# leaf_load, branch buffers of at most first_branch_load and then
# branch_load, arms to distant groups, a trunk buffer at the centroid and,
# where the pin lies far from it, a root buffer at the pin. Loads count pin
# capacitance and an estimate of the wire on M5, in fF. A gate whose sinks
# do not fit one leaf is copied for each further leaf. Each bank clock pin
# (25 fF) takes a leaf of its own among its channel registers' leaves,
# placed at the pin. The loads keep every tree pin's slew under the SDC's
# 60 ps clock-path limit at SS and FF: with 55 fF a branch's clock gate pins
# reached 68 ps at SS, and a BUFx16f over 55 fF of branches already put out
# 45 ps.
set leaf_load 20.0
set gate_load 12.0
set first_branch_load 40.0
set branch_load 40.0

# Keep a branch from joining groups that lie further apart than branch_span
# microns, such as the feedthrough's two columns. The load estimate allows
# it, but the far end of such a net reached 200 ps of slew. Leaves and the
# first branch level keep within leaf_span, because a gate's copies and
# their flops can lie in two bank channels.
set branch_span 120.0
set leaf_span 40.0

# Where an upper branch's centroid falls in the bank row, its driver moves
# to the row's edge, and a group of eight with sinks in the channels and
# below the row reached 103 ps of slew at its far end after routing, 43 um
# from a BUFx16f. Such a group of more than two is split until every sink
# lies within branch_radius microns of its driver. Groups of one or two are
# kept, so that the levels still close.
set branch_radius 35.0

# Give each group of the trunk a chain of arm buffers, one for each further
# reach microns that it lies from the trunk, as the feedthrough's columns
# do, and the same count for every group so that they stay balanced. The
# trunk's groups span at most branch_radius microns: an arm that fed two
# branches 60 um apart across the bank row reached 62.8 ps at SS. The
# root gets repeaters likewise, one for each further 1.5 reach. A 205 um
# trunk net reached 165 ps at SS, and a 110 um root net 75 ps.
set reach 40.0
set wire_cap 0.17
set gate_master ICGx5_ASAP7_75t_L

# Drive every net above the leaves, a leaf net that spans more than
# long_span microns, and a single bank clock pin with a BUFx16f. At global
# route such nets were 20 to 40 ps slower than the rest of their level.
set strong_buffer BUFx16f_ASAP7_75t_L
set long_span 50.0
set heavy_pin 10.0

# Put a root buffer at the pin only where the trunk lies further than
# root_distance microns from it, because the port's driver takes a short
# trunk net as well as a buffer would.
set root_distance 40.0
set pin_caps {}

# Return the input capacitance of an iterm in fF, from the SS Liberty
proc pin_cap {iterm} {
    global pin_caps
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pin_caps $key]} {
        set lib_pin [lindex [get_lib_pins */$key] 0]
        dict set pin_caps $key [get_property $lib_pin capacitance]
    }
    return [dict get $pin_caps $key]
}

# Return a node {x y iterm cap} at the centre of the iterm's instance, or
# at the pin itself on a bank, whose clock pins lie on its west edge
proc node_of {iterm} {
    global dbu
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm [pin_cap $iterm]]
        }
    }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm [pin_cap $iterm]]
}

# Bank row: the banks' boxes in microns
set bank_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend bank_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set bank_row_low [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 1}]]
set bank_row_high [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]

# Return the point for a driver of nodes. A driver whose nodes lie on both
# sides of a bank moves out of the bank row to its nearer edge, because its
# net would otherwise cross the bank, where M4 is blocked and M6 carries the
# feedthrough: such trunk nets were routed at twice their length and reached
# 85 ps at SS.
proc driver_point {nodes} {
    global bank_boxes bank_row_low bank_row_high
    lassign [centroid $nodes] x y
    if {$y <= $bank_row_low || $y >= $bank_row_high} {
        return [list $x $y]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    foreach box $bank_boxes {
        if {[lindex $box 0] >= $low && [lindex $box 2] <= $high} {
            if {$y - $bank_row_low < $bank_row_high - $y} {
                return [list $x [expr {$bank_row_low - 2.0}]]
            }
            return [list $x [expr {$bank_row_high + 2.0}]]
        }
    }
    return [list $x $y]
}

# Return the centroid of a list of nodes
proc centroid {nodes} {
    set x 0.0
    set y 0.0
    foreach node $nodes {
        set x [expr {$x + [lindex $node 0]}]
        set y [expr {$y + [lindex $node 1]}]
    }
    return [list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]]
}

# Estimate the load of a driver at the centroid of its nodes: their pins and
# three quarters of the star wire length
proc group_load {nodes} {
    global wire_cap
    lassign [centroid $nodes] cx cy
    set pins 0.0
    set star 0.0
    foreach node $nodes {
        set pins [expr {$pins + [lindex $node 3]}]
        set star [expr {$star + abs([lindex $node 0] - $cx) + abs([lindex $node 1] - $cy)}]
    }
    return [expr {$pins + 0.75 * $wire_cap * $star}]
}

# Cut nodes at the load's median along their wider spread until every group
# is within limit and spans at most span microns
proc split_load {nodes limit {span 1e9} {radius 1e9}} {
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $nodes] == 1 || ([group_load $nodes] <= $limit && $x_spread + $y_spread <= $span
            && [driver_reach $nodes] <= $radius)} {
        return [list $nodes]
    }
    set sorted [lsort -real -index [expr {$x_spread >= $y_spread ? 0 : 1}] $nodes]
    set total [tcl::mathop::+ {*}[lmap node $sorted {lindex $node 3}]]
    set sum 0.0
    set cut 1
    foreach node [lrange $sorted 0 end-2] {
        set sum [expr {$sum + [lindex $node 3]}]
        if {$sum >= $total / 2} break
        incr cut
    }
    return [concat [split_load [lrange $sorted 0 [expr {$cut - 1}]] $limit $span $radius] \
        [split_load [lrange $sorted $cut end] $limit $span $radius]]
}

# Return the longest distance from a group's driver point to its sinks, in
# microns, where the bank row moves the driver off the group's centroid
proc driver_reach {nodes} {
    lassign [driver_point $nodes] x y
    lassign [centroid $nodes] cx cy
    if {[llength $nodes] <= 2 || abs($cx - $x) + abs($cy - $y) < 0.01} {
        return 0.0
    }
    set reach 0.0
    foreach node $nodes {
        set reach [expr {max($reach, abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y))}]
    }
    return $reach
}

# Centre an instance on a point in microns, inside the core
proc place_at {inst x y} {
    global block dbu
    set master [$inst getMaster]
    set core [$block getCoreArea]
    set x [expr {min(max(round($x * $dbu - [$master getWidth] / 2), [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(round($y * $dbu - [$master getHeight] / 2), [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Move the nodes' pins onto a driver's output, centre the driver on them and
# return its clock input as a node
proc drive_nodes {driver output input nodes {point {}}} {
    global block
    set net [[$driver findITerm $output] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$driver getName]_clock]
        [$driver findITerm $output] connect $net
    }
    $net setSigType CLOCK
    foreach node $nodes {
        set iterm [lindex $node 2]
        $iterm disconnect
        $iterm connect $net
    }
    if {[llength $point] == 0} {
        set point [centroid $nodes]
    }
    place_at $driver {*}$point
    return [node_of [$driver findITerm $input]]
}

# Create a clock buffer over a group of nodes, at a point of its own if
# given, else clear of the bank row
proc add_buffer {name nodes {point {}}} {
    global db block clock_buffer strong_buffer long_span heavy_pin
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set master $clock_buffer
    if {![string match *_leaf* $name] || $span > $long_span || ([llength $nodes] == 1 && [lindex $nodes 0 3] > $heavy_pin)} {
        set master $strong_buffer
    }
    set driver [odb::dbInst_create $block [$db findMaster $master] $name]
    if {[llength $point] == 0} {
        set point [driver_point $nodes]
    }
    return [drive_nodes $driver Y A $nodes $point]
}

# Copy a clock gate, with the same enables
proc copy_gate {gate name} {
    global block
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect [odb::dbNet_create $block ${name}_clock]
    return $copy
}

# Build one clock's leaves below its port: the clock gates with their
# copies, and leaf buffers over the free registers and bank clock pins
proc build_leaves {clock} {
    global block db leaf_load gate_load leaf_span gate_master tree_leaves tree_counts
    set root_net [[$block findBTerm $clock] getNet]
    set leaves {}
    set direct {}
    set gate_count 0
    set copy_count 0
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            lappend direct [node_of $iterm]
            continue
        }

        # Size each gate for a leaf, and copy it for each further leaf
        incr gate_count
        $gate swapMaster [$db findMaster $gate_master]
        set sinks {}
        foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend sinks [node_of $sink]
            }
        }
        set index 0
        foreach group [split_load $sinks $gate_load $leaf_span] {
            if {$index == 0} {
                set driver $gate
            } else {
                set driver [copy_gate $gate [$gate getName]_copy$index]
                incr copy_count
            }
            lappend leaves [drive_nodes $driver GCLK CLK $group]
            incr index
        }
    }

    # Leaf buffers over the free registers and bank clock pins
    set index 0
    foreach group [split_load $direct $leaf_load $leaf_span] {
        lappend leaves [add_buffer ${clock}_leaf$index $group]
        incr index
    }
    dict set tree_leaves $clock [lmap leaf $leaves {lindex $leaf 2}]
    dict set tree_counts $clock [list [llength $direct] $gate_count $copy_count]
}

# Build one clock's tree above its legalized leaves
proc build_upper {clock} {
    global block db first_branch_load branch_load branch_span branch_radius leaf_span root_distance reach strong_buffer tree_leaves tree_counts
    set root_net [[$block findBTerm $clock] getNet]
    set leaves [lmap iterm [dict get $tree_leaves $clock] {node_of $iterm}]
    lassign [dict get $tree_counts $clock] direct_count gate_count copy_count

    # Branch levels until one driver can take the rest. The first level
    # drives clock gates and leaf buffers, and takes a lighter load.
    set nodes $leaves
    set level 1
    set limit $first_branch_load
    set span $leaf_span
    set radius 1e9
    while {[llength $nodes] > 1 && [group_load $nodes] > $limit} {
        set next {}
        set index 0
        foreach group [split_load $nodes $limit $span $radius] {
            lappend next [add_buffer ${clock}_branch${level}_$index $group]
            incr index
        }
        puts "cts: $clock level $level has [llength $next] branch buffers"
        set nodes $next
        set limit $branch_load
        set span $branch_span
        set radius $branch_radius
        incr level
    }

    # Arms out to distant groups, then the trunk at their centroid
    set trunk_point [driver_point $nodes]
    set groups [split_load $nodes $branch_load $branch_radius]
    set farthest 0.0
    foreach group $groups {
        lassign [centroid $group] x y
        set farthest [expr {max($farthest, abs($x - [lindex $trunk_point 0]) + abs($y - [lindex $trunk_point 1]))}]
    }
    set stages [expr {int(ceil($farthest / $reach)) - 1}]
    if {[llength $groups] > 1 && $stages > 0} {
        set arms {}
        set index 0
        foreach group $groups {
            lassign [centroid $group] x y
            set fed $group
            for {set stage $stages} {$stage >= 1} {incr stage -1} {
                set share [expr {double($stage) / ($stages + 1)}]
                set arm_point [list [expr {[lindex $trunk_point 0] + $share * ($x - [lindex $trunk_point 0])}] \
                    [expr {[lindex $trunk_point 1] + $share * ($y - [lindex $trunk_point 1])}]]
                set fed [list [add_buffer ${clock}_arm${index}_$stage $fed $arm_point]]
            }
            lappend arms [lindex $fed 0]
            incr index
        }
        puts [format "cts: %s has %d arms of %d buffers to groups up to %.0f um out" $clock [llength $arms] $stages $farthest]
        set nodes $arms
        incr level $stages
    }
    set trunk [add_buffer ${clock}_trunk $nodes]
    set pin_box [[$block findBTerm $clock] getBBox]
    set pin_node [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2000.0}] [lindex $trunk 2] [lindex $trunk 3]]
    set distance [expr {abs([lindex $pin_node 0] - [lindex $trunk 0]) + abs([lindex $pin_node 1] - [lindex $trunk 1])}]
    if {$distance > $root_distance} {
        set feed $trunk
        set repeaters [expr {int(ceil($distance / (1.5 * $reach))) - 1}]
        for {set stage 1} {$stage <= $repeaters} {incr stage} {
            set share [expr {double($stage) / ($repeaters + 1)}]
            set point [list [expr {[lindex $trunk 0] + $share * ([lindex $pin_node 0] - [lindex $trunk 0])}] \
                [expr {[lindex $trunk 1] + $share * ([lindex $pin_node 1] - [lindex $trunk 1])}]]
            set feed [add_buffer ${clock}_root_repeater$stage [list $feed] $point]
            [[lindex $feed 2] getInst] swapMaster [$db findMaster $strong_buffer]
            incr level
        }
        set root [add_buffer ${clock}_root [list [lreplace $pin_node 2 3 {*}[lrange $feed 2 3]]] [lrange $pin_node 0 1]]
        [[lindex $root 2] getInst] swapMaster [$db findMaster $strong_buffer]
        [lindex $root 2] connect $root_net
        incr level
    } else {
        [lindex $trunk 2] connect $root_net
    }
    puts [format "cts: %-10s %4d free sinks, %3d gates with %3d copies, %3d leaf drivers, %d stages" \
        $clock $direct_count $gate_count $copy_count [llength $leaves] [expr {$level + 1}]]
}

# Legalize the leaves before building above them, because legalizing the
# dense feedthrough columns moved clock gate copies up to 20 um, across a
# bank, away from the branch that had been built for them (89 ps at SS)
set tree_leaves {}
set tree_counts {}
set clocks {core_clk fabric_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
foreach clock $clocks {
    build_leaves $clock
}
detailed_placement
foreach clock $clocks {
    build_upper $clock
}
puts "cts: trees built after [expr {[clock seconds] - $stage_start}] s"

# Hang each capture gate on its pin, under the pin at the middle of the
# capture fence, upsized to drive its flops on one short net
set capture_master [$db findMaster ICGx8DC_ASAP7_75t_L]
dict for {clock gate} $capture_gates {
    set pin_box [[$block findBTerm $clock] getBBox]
    set core [$block getCoreArea]
    $gate swapMaster $capture_master
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$capture_master getWidth] / 2}]
    set y [expr {[$core yMax] - [$capture_master getHeight]}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
}

# Legalize the tree
global_connect
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1

# Place a delay buffer of a master between a driver pin and some loads, at
# the loads' centroid, and return it
proc insert_delay {master_name name loads} {
    global db block
    set net [odb::dbNet_create $block ${name}_net]
    set buffer [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set input [[lindex $loads 0] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    place_at $buffer {*}[centroid [lmap iterm $loads {node_of $iterm}]]
    return $buffer
}

# Return the STA pin of an iterm
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the flop data pins that a net reaches through buffers
proc data_flops {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $iterm
            } elseif {[string match BUF* $master_name]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Return the mean latency in ps at SS of a capture gate's flops, each at its
# own edge
proc capture_latency {gate} {
    set sum 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set edge [expr {[string match SDFL* [[[$iterm getInst] getMaster] getName]] ? "fall" : "rise"}]
        set sum [expr {$sum + [lindex [arrival [sta_pin $iterm] $edge ss $edge] 1]}]
        incr count
    }
    return [expr {1e12 * $sum / $count}]
}

# Return the mean latency in ps at SS of a clock's registers that are not
# behind a capture gate
proc fifo_latency {clock capture_net} {
    global block
    set sum 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] eq $capture_net} continue
        lassign [arrival [sta_pin $iterm] rise ss rise] register_clock time
        if {$register_clock ne $clock || $time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    return [expr {1e12 * $sum / $count}]
}

# Delay each capture branch with BUFx12 stages ahead of its gate, to
# capture_lead below the mean of the lane's other registers, within the
# specification's insertion, because sign-off holds port registers within
# 100 ps of their clock's mean arrival. Then match each data bit's pin-to-D
# delay to the branch with BUFx2 stages, within data_window, at SS.
set capture_lead 75.0
set capture_range {80.0 105.0}
set data_window 15.0
set_propagated_clock [all_clocks]
dict for {clock gate} $capture_gates {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set fifo [fifo_latency $clock [[$gate findITerm GCLK] getNet]]
    set target [expr {min(max($fifo - $capture_lead, [lindex $capture_range 0]), [lindex $capture_range 1])}]
    set count 0
    while {[set latency [capture_latency $gate]] < $target - 12 && $count < 5} {
        insert_delay $clock_buffer ${clock}_capture_delay$count [list [$gate findITerm CLK]]
        [[$gate findITerm CLK] getNet] setSigType CLOCK
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        incr count
    }
    puts [format "cts: %s capture branch at %.1f ps at SS with %d delay buffers, the rest of the lane at %.1f ps" \
        $clock $latency $count $fifo]
}
set delay_count 0
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set inserted 0
    dict for {clock gate} $capture_gates {
        set latency [capture_latency $gate]
        regexp {\d$} $clock lane
        foreach port [get_ports [list "rx_data${lane}\[*\]" rx_frame$lane]] {
            set port_pin [sta::get_port_pin $port]
            set flops [data_flops [[$block findBTerm [get_full_name $port]] getNet]]
            set shortest 1e9
            foreach iterm $flops {
                set edge [expr {[string match SDFL* [[[$iterm getInst] getMaster] getName]] ? "fall" : "rise"}]
                foreach transition {rise fall} {
                    set at_d [lindex [arrival [sta_pin $iterm] $transition ss $edge] 1]
                    set at_port [lindex [arrival $port_pin $transition ss $edge] 1]
                    set shortest [expr {min($shortest, 1e12 * ($at_d - $at_port))}]
                }
            }
            if {[llength $flops] > 0 && $shortest < $latency - $data_window} {
                insert_delay BUFx2_ASAP7_75t_L [string map {[ _ ] {}} [get_full_name $port]]_delay$round $flops
                incr inserted
            }
        }
    }
    incr delay_count $inserted
    if {$inserted == 0} break
}
puts "cts: $delay_count data delay buffers match the lanes to their capture branches"
global_connect
detailed_placement

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival
read_sdc $func_sdc
estimate_parasitics -placement
report_corner_slack "cts: before repair"
report_clock_latency -scenes ss
report_clock_latency -scenes ff

# Repair electrical limits with a margin, because routed wires came out up to
# a quarter slower than the estimates, then setup at SS and hold at FF
repair_design -slew_margin 30 -cap_margin 10
scan_enable_hold
repair_timing -setup -repair_tns 100
scan_enable_release
report_corner_slack "cts: after setup repair"
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
report_corner_slack "cts: after hold repair"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "cts: legalized"
report_cells "cts"

# Save
write_db $build_dir/7_cts.odb
puts "cts: wrote $build_dir/7_cts.odb in [expr {[clock seconds] - $stage_start}] s"
