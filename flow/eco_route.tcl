source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)

set report_dir $::env(REPORT_DIR)
set_thread_count $route_threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GCELL GRID
# Global routing in the edit session left its own 0.57 um gcells, on
# which the router's workers took 35 GB by a tenth of the pass in run P10.
# The gcells are doubled as in the first routing stage.
set gcell_grid [$block getGCellGrid]
set gcell_x [$gcell_grid getGridX]
set gcell_y [$gcell_grid getGridY]
set gcell_step [expr {2 * ([lindex $gcell_x 1] - [lindex $gcell_x 0])}]
if {[lindex $gcell_x 1] - [lindex $gcell_x 0] < 0.8 * $dbu} {
    $gcell_grid resetGrid
    $gcell_grid addGridPatternX [lindex $gcell_x 0] [expr {([llength $gcell_x] + 1) / 2}] $gcell_step
    $gcell_grid addGridPatternY [lindex $gcell_y 0] [expr {([llength $gcell_y] + 1) / 2}] $gcell_step
}
set gcell_x [$gcell_grid getGridX]
set gcell_y [$gcell_grid getGridY]
set gcell_pitch [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
puts [format "gcell pitch %.3f um" [expr {double($gcell_pitch) / $dbu}]]

# WIRES AT WORKER EDGES
# The first routed wires stay, and the router's first pass here routes only
# the nets without wires. In that pass a worker stops the run (DRT-1231) on
# a pin that its wires reach but whose access points all lie in the next
# worker: every pin reported so far was an SDFHx1 D pin cut by the edge of
# the 7 by 7 gcell workers. The wires of each net with a pin cut by such an
# edge are removed, so that the pass routes those nets again from their
# guides.
set worker_pitch [expr {7 * $gcell_pitch}]
set origin_x [lindex $gcell_x 0]
set origin_y [lindex $gcell_y 0]
proc crosses_edge {low high origin pitch} {
    set edge [expr {$origin + (($high - 1 - $origin) / $pitch) * $pitch}]
    return [expr {$edge > $low && $edge < $high}]
}
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {[crosses_edge [$box xMin] [$box xMax] $origin_x $worker_pitch]
                || [crosses_edge [$box yMin] [$box yMax] $origin_y $worker_pitch]} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
            break
        }
    }
}
puts "wires removed from $cleared nets with a pin on a worker edge"

# DETAILED ROUTING
# The router runs in a session of its own, without the timing data of the
# edits, which in run P10 took the edit session past the machine's memory.
# It finds the access points itself, for the placement that it routes. In
# run P21, reading those that the edit session's pin access had stored, it
# stopped in its second repair pass on a flop's D pin without an access
# point (DRT-1231); the cause was not traced, and stored access points that
# do not match the router's own are one suspect. The first routing session
# reads those of the global routing stage, found on the same placement.
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1 -single_step_dr

# SEARCH AND REPAIR
# A design with wires starts over at the router's iteration 0, whose three
# rip-up-all passes then route only the nets without wires and repair
# nothing else. At this size each such pass takes 40 to 60 minutes. The
# session therefore runs one of them, which also finds the violations, and
# goes straight on to the router's own repair schedule.
source [file dirname [info script]]/route_passes.tcl
lassign [route_passes INCR $report_dir/eco_route_passes.rpt] pass violations stop_reason

# ANTENNAS
set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]

# SUMMARY
set routed [design_is_routed -verbose]
set drc_violations [regexp -all -line {^\s*violation type:} [read [open $report_dir/eco_drc.rpt]]]
set summary [open $report_dir/eco_route.rpt w]
puts $summary "all_nets_routed $routed"
puts $summary "nets_cleared_at_worker_edges $cleared"
puts $summary "repair_passes $pass"
puts $summary "stop_reason {$stop_reason}"
puts $summary "router_violations $violations"
puts $summary "drc_report_violations $drc_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
puts "all nets routed $routed, $violations violations, antenna_violations $antenna_violations"

write_db $::env(OUT_DB)
