# Detailed routing

source flow/scripts/corners.tcl
set stage_start [clock seconds]

# Read the global route
puts "droute: reading $build_dir/8_groute.odb"
load_backend_stage $build_dir/8_groute.odb
load_backend_timing
if {![grt::have_routes]} {
    error "droute: $build_dir/8_groute.odb holds no global route"
}
file mkdir $build_dir/reports
set drc_report $build_dir/reports/droute_drc.rpt

# Route on the global route's layers, M1 serving only for pin access
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
puts "droute: routed after [expr {[clock seconds] - $stage_start}] s"

# Report antennas and the router's violations
check_antennas -report_file $build_dir/reports/droute_antennas.rpt
puts "droute: [ant::antenna_violation_count] antenna violations"
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "droute: $violations routing violations"

# Save
write_db $build_dir/9_route.odb
puts "droute: wrote $build_dir/9_route.odb in [expr {[clock seconds] - $stage_start}] s"
