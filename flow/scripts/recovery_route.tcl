# Recovery detailed routing and fill

source flow/scripts/corners.tcl
source flow/scripts/recovery_common.tcl
set stage_start [clock seconds]

# Read the global route of this pass, the place stage's or the hold repair's
set route_in $recovery_dir/$::env(RECOVERY_ROUTE_IN)
set route_out $recovery_dir/$::env(RECOVERY_ROUTE_OUT)
set fill_list $recovery_dir/$::env(RECOVERY_ROUTE_FILL)
puts "recovery route: reading $route_in"
load_backend_stage $route_in
load_backend_timing
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "recovery route: $route_in holds no global route"
}
file mkdir $recovery_dir/reports
set drc_report $recovery_dir/reports/recovery_droute_drc.rpt

# After a failed attempt, route every signal net again from its guides and
# keep only the clock nets' wires. In the router's incremental mode a kept pin
# can lose its access point (DRT-1231), and a retry with those nets rerouted
# crashed in the router's connectivity check.
if {[file exists $recovery_dir/recovery_full_route]} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "recovery route: took the wires off $cleared signal nets to route them all again"
}

# Route the nets without wires; the router keeps the routed ones unless a
# new wire needs their tracks
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
puts "recovery route: routed after [expr {[clock seconds] - $stage_start}] s"

# Report antennas and the router's violations
check_antennas -report_file $recovery_dir/reports/recovery_droute_antennas.rpt
puts "recovery route: [ant::antenna_violation_count] antenna violations"
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "recovery route: $violations routing violations"

# Find the cells that are new, resized or moved against the start layout
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $recovery_start_db
set start_block [[$start_db getChip] getBlock]
set changed_rows {}
foreach inst [$block getInsts] {
    set start [$start_block findInst [$inst getName]]
    if {$start ne "NULL" && [[$start getMaster] getName] eq [[$inst getMaster] getName] && \
            [$start getLocation] eq [$inst getLocation]} continue
    set box [$inst getBBox]
    dict lappend changed_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
puts "recovery route: [dict size $changed_rows] rows hold new, resized or moved cells"

# Put back the start fill that no such cell covers, and fill the gaps left
set channel [open $fill_list]
set restored 0
set dropped 0
while {[gets $channel line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_end [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $changed_rows $y]} {
        foreach span [dict get $changed_rows $y] {
            lassign $span x0 x1
            if {$x0 < $x_end && $x1 > $x} {
                set covered 1
                break
            }
        }
    }
    if {$covered} {
        incr dropped
        continue
    }
    set fill [odb::dbInst_create $block $master [recovery_escaped $name]]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    incr restored
}
close $channel
puts "recovery route: put back $restored fill cells, $dropped are covered"

# Save for the next stage; the flow's finishing stage fills the remaining gaps
write_db $route_out
puts "recovery route: wrote $route_out in [expr {[clock seconds] - $stage_start}] s"
