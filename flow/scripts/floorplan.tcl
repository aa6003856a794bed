# Floorplan

source flow/scripts/settings.tcl
set stage_start [clock seconds]

# Read the synthesized netlist
puts "floorplan: reading $synth_netlist"
read_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $bank_lef
read_verilog $synth_netlist
link_design trb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cell and macro area, each flop at the scan flop's size
set scan_master [[ord::get_db] findMaster $scan_flop_master]
set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^DFF[HL]QN} [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
        incr cell_count
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
puts [format "floorplan: %d cells, %d of them flops to be swapped for scan flops" $cell_count $flop_count]
puts [format "floorplan: cell area with scan %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the die at the target utilization, 1.6:1, with a fixed core margin.
# The core is the die less the margin, so solve (a h - 2m)(h - 2m) = core area.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set a $die_aspect
set m $core_margin
set die_height [expr {(2 * $m * ($a + 1) + sqrt(4 * $m * $m * ($a + 1) ** 2 - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]

# Snap the die to two rows in height and to sites in width
set row_pair 0.54
set site_width 0.054
set die_height [expr {ceil($die_height / $row_pair) * $row_pair}]
set die_width [expr {round($a * $die_height / $site_width) * $site_width}]
set core_box [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Find the banks, in name order
set bank_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend bank_names [$inst getName]
    }
}
set bank_names [lsort -dictionary $bank_names]
set bank [$block findInst [lindex $bank_names 0]]
set bank_width [expr {double([[$bank getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[$bank getMaster] getHeight]) / $dbu}]
puts "floorplan: [llength $bank_names] banks of $bank_width x $bank_height um"

# Set the bank row a little north of the middle, because the interpolator,
# loop, state and queue south of it outweigh the lanes and writer north of it.
# A bank's y is a multiple of 2.16 um, which puts its M4 pins on tracks and its
# edges on row boundaries.
set bank_row_center 0.56
set macro_grid 2.16
set bank_y [expr {$core_y0 + $bank_row_center * $core_height - $bank_height / 2}]
set bank_y [expr {round($bank_y / $macro_grid) * $macro_grid}]

# Place the banks in four facing pairs, the west bank mirrored (MY) so that
# both banks' pins face the pair's shared channel, and the pairs spread evenly
set bank_channel 12.96
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_count [expr {[llength $bank_names] / 2}]
set pair_gap [expr {($core_width - $pair_count * $pair_width) / ($pair_count + 1)}]
for {set pair 0} {$pair < $pair_count} {incr pair} {
    set pair_x [expr {$core_x0 + $pair_gap + $pair * ($pair_width + $pair_gap)}]
    set west_x [expr {round($pair_x / $site_width) * $site_width}]
    set east_x [expr {round(($pair_x + $bank_width + $bank_channel) / $site_width) * $site_width}]
    set west_name [lindex $bank_names [expr {2 * $pair}]]
    set east_name [lindex $bank_names [expr {2 * $pair + 1}]]
    place_macro -macro_name $west_name -location [list $west_x $bank_y] -orientation MY -exact
    place_macro -macro_name $east_name -location [list $east_x $bank_y] -orientation R0 -exact
    puts [format "floorplan: pair %d at x %.3f (MY) and %.3f (R0), y %.3f" $pair $west_x $east_x $bank_y]
}
foreach name $bank_names {
    [$block findInst $name] setPlacementStatus FIRM
}

# Place a list of pins along one edge, from a start coordinate with a step.
# Each pin is the layer's width wide and 192 nm deep.
proc place_pin_row {pins edge start step layer} {
    global die_width die_height
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    set position $start
    foreach pin $pins {
        if {$edge in {north south}} {
            set y [expr {$edge eq "north" ? $die_height : 0}]
            set location [list $position $y]
            set size [list $width 0.192]
        } else {
            set x [expr {$edge eq "east" ? $die_width : 0}]
            set location [list $x $position]
            set size [list 0.192 $width]
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Sort a bus from its lowest bit up
proc bus_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Silence the note on each pin snapped to its track
suppress_message PPL 70

# Lanes on the north edge, lane 0 at the west end. Each lane's clock sits in the
# middle of its data, with the frame bit beside it and the reset at the west end.
set lane_pitch 0.48
foreach lane {0 1 2 3} {
    set data [bus_bits "rx_data$lane\[*\]"]
    set pins [concat [list rx_rst_n$lane] [lreverse [lrange $data 8 15]] [list rx_frame$lane rx_clk$lane] [lreverse [lrange $data 0 7]]]
    set center [expr {$core_x0 + ($lane + 0.5) * $core_width / 4}]
    set start [expr {$center - 10 * $lane_pitch}]
    place_pin_row $pins north $start $lane_pitch M5
}

# Core clock at the middle of the south edge, the stream around it, the
# reset and scan enable beside the stream, and the chains' ends further out
set south_pitch 0.48
set middle [expr {$die_width / 2}]
place_pin_row [list core_clk] south $middle 0 M5
set stream_west [concat [list m_axis_tready m_axis_tvalid m_axis_tsymbol] [bus_bits "m_axis_tuser\[*\]"]]
place_pin_row [lreverse $stream_west] south [expr {$middle - [llength $stream_west] * $south_pitch}] $south_pitch M5
place_pin_row [bus_bits "m_axis_tdata\[*\]"] south [expr {$middle + $south_pitch}] $south_pitch M5
place_pin_row [list core_rst_n scan_en] south [expr {$middle - 12 * $south_pitch}] $south_pitch M5
set scan_pitch 0.96
place_pin_row [bus_bits "scan_in\[*\]"] south [expr {$middle - 40 - 16 * $scan_pitch}] $scan_pitch M5
place_pin_row [bus_bits "scan_out\[*\]"] south [expr {$middle + 40}] $scan_pitch M5

# Feedthrough across the bank row on M6, each bit at one height on both edges
set feed_pitch 0.128
set feed_in [concat [bus_bits "ft_in_data\[*\]"] [bus_bits "ft_in_ctrl\[*\]"]]
set feed_out [concat [bus_bits "ft_out_data\[*\]"] [bus_bits "ft_out_ctrl\[*\]"]]
set feed_start [expr {$bank_y + $bank_height / 2 - [llength $feed_in] * $feed_pitch / 2}]
place_pin_row $feed_in west $feed_start $feed_pitch M6
place_pin_row $feed_out east $feed_start $feed_pitch M6

# Feedthrough clock and reset just south of the feedthrough bits
set side_pitch 0.192
place_pin_row [list fabric_rst_n fabric_clk] west [expr {$feed_start - 3 * $side_pitch}] $side_pitch M4

# Register port on the east edge, just south of the bank row
set register_pins [concat [list reg_req reg_ack reg_we] [bus_bits "reg_addr\[*\]"] [bus_bits "reg_wdata\[*\]"] [bus_bits "reg_rdata\[*\]"]]
set register_start [expr {$bank_y - 2 - [llength $register_pins] * $side_pitch}]
place_pin_row $register_pins east $register_start $side_pitch M4

# Collect the first flops reached from a list of nets, through up to four
# levels of combinational cells
proc first_flops {nets} {
    set flops {}
    set seen {}
    for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^(DFF|SDF)} [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        dict set flops [$inst getName] $inst
                    }
                } elseif {![$master isBlock] && ![regexp {^ICG} [$master getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict values $flops]
}

# Nets of the ports that match a pattern
proc port_nets {pattern} {
    global block
    set nets {}
    foreach port [get_ports $pattern] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Fence a group of instances into a box given in microns
proc fence {name box insts} {
    global block dbu
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "floorplan: fence %s holds %d instances in %.2f %.2f %.2f %.2f" $name [llength $insts] {*}$box]
}

# Fence the feedthrough stages into columns at the west and east ends of the
# bank row, stage 1 being the first flops after the inputs and stage 2 the
# flops that stage 1 feeds
set band [list [expr {$bank_y - $bank_halo}] [expr {$bank_y + $bank_height + $bank_halo}]]
set bank_boxes [lmap name $bank_names {[$block findInst $name] getBBox}]
set row_west [expr {[tcl::mathfunc::min {*}[lmap box $bank_boxes {$box xMin}]] / double($dbu) - $bank_halo}]
set row_east [expr {[tcl::mathfunc::max {*}[lmap box $bank_boxes {$box xMax}]] / double($dbu) + $bank_halo}]
set feed_first [first_flops [port_nets {ft_in_*}]]
set feed_second [first_flops [lmap flop $feed_first {[$flop findITerm QN] getNet}]]
fence feed_west [list $core_x0 [lindex $band 0] $row_west [lindex $band 1]] $feed_first
fence feed_east [list $row_east [lindex $band 0] $core_x1 [lindex $band 1]] $feed_second

# Fence each lane's capture flops right under its pins
set capture_width 12.96
set capture_depth 4.32
foreach lane {0 1 2 3} {
    set center [expr {$core_x0 + ($lane + 0.5) * $core_width / 4}]
    set box [list [expr {$center - $capture_width / 2}] [expr {$core_y1 - $capture_depth}] \
        [expr {$center + $capture_width / 2}] $core_y1]
    fence capture$lane $box [first_flops [port_nets "rx_data$lane\[*\] rx_frame$lane"]]
}

# Cut the rows around the banks and insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $bank_halo -halo_width_y $bank_halo

# Save
write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb in [expr {[clock seconds] - $stage_start}] s"
