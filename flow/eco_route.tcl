source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)

set report_dir $::env(REPORT_DIR)
set_thread_count $route_threads

# GCELL GRID
# Global routing in the edit session left its own 0.57 um gcells, on
# which the router's workers took 35 GB by a tenth of the pass in run P10.
# The gcells are doubled as in the first routing stage.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set gcell_grid [[ord::get_db_block] getGCellGrid]
set gcell_x [$gcell_grid getGridX]
set gcell_y [$gcell_grid getGridY]
set gcell_step [expr {2 * ([lindex $gcell_x 1] - [lindex $gcell_x 0])}]
if {[lindex $gcell_x 1] - [lindex $gcell_x 0] < 0.8 * $dbu} {
    $gcell_grid resetGrid
    $gcell_grid addGridPatternX [lindex $gcell_x 0] [expr {([llength $gcell_x] + 1) / 2}] $gcell_step
    $gcell_grid addGridPatternY [lindex $gcell_y 0] [expr {([llength $gcell_y] + 1) / 2}] $gcell_step
}
set gcell_x [$gcell_grid getGridX]
puts [format "gcell pitch %.3f um" [expr {double([lindex $gcell_x 1] - [lindex $gcell_x 0]) / $dbu}]]

# WIRES
# The router's first pass routes every net again from its guides in any
# case, and with the old wires loaded it took 28 GB by a fifth of the pass
# in run P10, against 21 GB from guides alone. The signal and clock wires
# are removed, and the power grid's special wires stay.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "wires removed from $cleared nets"

# DETAILED ROUTING
# The router runs in a session of its own, without the timing data of the
# edits, which in run P10 took the edit session past the machine's memory.
# From the first routed database it makes one pass, as the first routing
# stage does, and from the cleaned one it runs until it stops by itself.
set route_args [list -output_drc $report_dir/eco_drc.rpt -verbose 1 -no_pin_access]
if {[info exists ::env(ECO_ONE_PASS)] && $::env(ECO_ONE_PASS)} {
    lappend route_args -droute_end_iter 0
}
detailed_route {*}$route_args
set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]

set routed [design_is_routed -verbose]
set drc_violations [regexp -all -line {^\s*violation type:} [read [open $report_dir/eco_drc.rpt]]]
set summary [open $report_dir/eco_route.rpt w]
puts $summary "all_nets_routed $routed"
puts $summary "drc_violations $drc_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
puts "all nets routed $routed, drc_violations $drc_violations, antenna_violations $antenna_violations"

write_db $::env(OUT_DB)
