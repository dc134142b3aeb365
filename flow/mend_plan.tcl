source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl

# The mend is the last ECO round, on the database that the ECO's routing
# session left. This session extracts it, finds the nets whose wires do not
# reach every pin and writes them into a plan for the mend session, which
# reads this SPEF. Extraction drops the router's patches from the database
# in memory, so no edit is made here (as in the ECO's planning session).
set eco_dir $::env(ECO_DIR)
set report_dir $::env(REPORT_DIR)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/mend.spef
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/mend.spef
}
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set slack_line [format "routed: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ss min]] [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
puts $slack_line

# OPEN NETS
# The ECO's edit session reroutes only signal nets, so a cell that its slew
# repair resizes on a leaf clock net can be left with a pin that no wire
# reaches.
source [file dirname [info script]]/open_nets.tcl
lassign [open_nets] open_nets unloaded

set plan [open $eco_dir/mend_nets.tcl w]
puts $plan "# Written by flow/mend_plan.tcl: nets whose extracted wires miss a pin."
puts $plan [list set mend_open_nets $open_nets]
close $plan

set summary [open $report_dir/mend_plan.rpt w]
puts $summary $slack_line
puts $summary "open_nets [llength $open_nets] {$open_nets}"
puts $summary "unloaded_drivers_unannotated $unloaded"
close $summary
puts "open nets: [llength $open_nets] {$open_nets}; unloaded drivers without parasitics: $unloaded"
