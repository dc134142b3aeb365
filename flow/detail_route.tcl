source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)

source [file dirname [info script]]/parasitics.tcl

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set_thread_count $route_threads

# GCELL GRID
# The router keeps every worker of a batch in memory until the batch ends,
# and at the global router's 0.57 um gcells the first pass grew by 20 GB for
# each tenth of its work, past the machine's 47 GB (run F1, probe D1). Gcells
# twice as wide give a quarter of the workers, each on four times the area,
# and the first tenth then took 6 GB. The guides lie on the finer grid, which
# the coarser one contains. A routed database keeps the coarser grid.
set gcell_grid [[ord::get_db_block] getGCellGrid]
set gcell_x [$gcell_grid getGridX]
set gcell_y [$gcell_grid getGridY]
set gcell_step [expr {2 * ([lindex $gcell_x 1] - [lindex $gcell_x 0])}]
$gcell_grid resetGrid
$gcell_grid addGridPatternX [lindex $gcell_x 0] [expr {([llength $gcell_x] + 1) / 2}] $gcell_step
$gcell_grid addGridPatternY [lindex $gcell_y 0] [expr {([llength $gcell_y] + 1) / 2}] $gcell_step

# ROUTING
# Pin access was found at global routing and kept up to date by its
# incremental repairs, so the router takes the access points from the
# database. The router is driven pass by pass, so that the session ends
# between passes within ROUTE_MINUTES and writes what it has.
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 -no_pin_access -single_step_dr
source [file dirname [info script]]/route_passes.tcl
lassign [route_passes ALL $report_dir/route_passes.rpt] pass violations stop_reason

# ANTENNAS
# Reported only, since each further routing costs a pass at this size.
set antenna_violations [check_antennas -report_file $report_dir/route_antenna.rpt]

# SUMMARY
# Open nets and violations are reported here and judged by sign-off.
set routed [design_is_routed -verbose]
set drc_violations [regexp -all -line {^\s*violation type:} [read [open $report_dir/route_drc.rpt]]]
set summary [open $report_dir/route.rpt w]
puts $summary "all_nets_routed $routed"
puts $summary "passes $pass"
puts $summary "stop_reason {$stop_reason}"
puts $summary "router_violations $violations"
puts $summary "drc_violations $drc_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
puts "all nets routed $routed, drc_violations $drc_violations, antenna_violations $antenna_violations"

write_db $::env(OUT_DB)
