source flow/setup.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# MACROS ONTO THE M4 TRACKS
# The same move that flow/floorplan.tcl now makes, here on a database that
# was placed and globally routed before it: each macro goes down until its
# pin centres lie on M4 tracks.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_pitch
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin_box [[$inst findITerm clk] getBBox]
    set shift [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_origin) % $m4_pitch}]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [$box xMin] [expr {[$box yMin] - $shift}]
    $inst setPlacementStatus FIRM
    puts [format "%s moved down %d nm" [$inst getName] $shift]
}

# POWER GRID
# The supply wires are removed and built again from flow/pdn.tcl, so that
# the macro straps meet the macros' supply pins where they now are.
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
set pdn_file [open flow/pdn.tcl]
set pdn_script [read $pdn_file]
close $pdn_file
regsub -all -line {^(source|read_db|write_db) .*$} $pdn_script {} pdn_script
eval $pdn_script

detailed_placement
check_placement -verbose

# ROUTING AGAIN
# Pin access and global routing as in flow/global_route.tcl, without its
# repairs, which the move of a few nanometres does not call for.
source flow/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -congestion_iterations 50 \
    -congestion_report_file $report_dir/congestion_f2.rpt \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

write_db $::env(OUT_DB)
