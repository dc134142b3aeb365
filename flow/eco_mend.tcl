source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use $dont_use_cells

# The mend session reads the SPEF of the mend plan, once for each corner,
# makes threshold-voltage swaps where SS setup lies within the margin,
# removes the wires of the open nets that the plan names, and routes every
# net that is then without wires, all other wires staying as they are.
set eco_dir $::env(ECO_DIR)
set report_dir $::env(REPORT_DIR)
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/mend.spef
}
source $eco_dir/mend_nets.tcl
set block [ord::get_db_block]

proc slack_figures {} {
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    return [list [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $ss min]] [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
}
proc slack_line {label} {
    return [format "%s: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $label {*}[slack_figures]]
}
set lines [list [slack_line "routed"]]

# OPEN NETS
set cleared 0
foreach name $mend_open_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "open net $name of the plan is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}

# GUIDES
# The routed database keeps no global routes, so the design is routed
# globally again with the global routing stage's layer adjustments and
# resistance-aware layer assignment, to give the cleared nets their guides.
# This comes before the swaps: with no global routing in the session, the
# first swap stopped it with signal 11 in the global router's addDirtyNet,
# called by swapMaster.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_iterations 50 -resistance_aware -congestion_report_file $report_dir/congestion_mend.rpt
lappend lines [slack_line "after global routing"]
puts [lindex $lines end]

# SETUP BY THRESHOLD VOLTAGE
# An SLVT cell has the outline and pins of its LVT twin, but the swaps that
# repair_timing makes in a session with global routing remove the detailed
# wires of every net on a swapped cell (make unit-open-nets shows it on the
# stock flow's gcd). Those nets are routed again below. The margin is the
# edit session's.
set setup_margin $eco_setup_margin
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[lindex [slack_figures] 0] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        error "the swaps added the cell $name"
    }
    set before [[ord::get_db] findMaster [dict get $masters $name]]
    set after [$inst getMaster]
    if {$before ne $after} {
        if {[$before getWidth] != [$after getWidth] || [$before getHeight] != [$after getHeight]} {
            error "the swap of $name from [$before getName] to [$after getName] changes the outline"
        }
        incr swapped
    }
}
lappend lines [slack_line [format "after %d threshold-voltage swaps" $swapped]]
puts [lindex $lines end]
lassign [slack_figures] setup hold_ss hold_ff
if {$hold_ss < 0 || $hold_ff < 0} {
    error "the swaps leave hold below zero: [lindex $lines end]"
}

# NETS WITHOUT WIRES
# The cleared open nets and the nets of the swapped cells.
source [file dirname [info script]]/open_nets.tcl
set unwired [nets_without_wires $block]
lappend lines [format "nets without wires: %d" [llength $unwired]]
puts [lindex $lines end]

# DETAILED ROUTING
# The router routes only the nets without wires in its first pass and
# repairs what that leaves, with the gcells doubled as in both routing
# stages before it. Whether or not it runs, every net must have wires at the
# end.
if {[llength $unwired]} {
    set_thread_count $route_threads
    set gcell_grid [$block getGCellGrid]
    set gcell_x [$gcell_grid getGridX]
    set gcell_y [$gcell_grid getGridY]
    set gcell_step [expr {2 * ([lindex $gcell_x 1] - [lindex $gcell_x 0])}]
    $gcell_grid resetGrid
    $gcell_grid addGridPatternX [lindex $gcell_x 0] [expr {([llength $gcell_x] + 1) / 2}] $gcell_step
    $gcell_grid addGridPatternY [lindex $gcell_y 0] [expr {([llength $gcell_y] + 1) / 2}] $gcell_step

    detailed_route -output_drc $report_dir/mend_drc.rpt -verbose 1 -single_step_dr
    source [file dirname [info script]]/route_passes.tcl
    lassign [route_passes INCR $report_dir/mend_route_passes.rpt] pass violations stop_reason
    set antenna_violations [check_antennas -report_file $report_dir/mend_antenna.rpt]
} else {
    lassign {0 0 "no net to route" 0} pass violations stop_reason antenna_violations
}
set routed [design_is_routed -verbose]

set summary [open $report_dir/mend.rpt w]
foreach line $lines {
    puts $summary $line
}
puts $summary "vt_swaps $swapped"
puts $summary "open_nets_cleared $cleared"
puts $summary "nets_without_wires [llength $unwired]"
puts $summary "all_nets_routed $routed"
puts $summary "repair_passes $pass"
puts $summary "stop_reason {$stop_reason}"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
if {!$routed || $violations || $antenna_violations} {
    error "the mend's routing left [expr {$routed ? {} : {unrouted nets, }}]$violations violations and $antenna_violations antenna violations"
}

write_db $::env(OUT_DB)
