source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
# The clock wires are estimated on the layers that the tree is routed on,
# as in the tree stage. With the platform's 51 ohm/um, the placement
# estimate that hold repair uses below gave the clock 87 ps of hold misses
# that global-route parasitics did not show (run P14: 8,241 hold buffers,
# and setup went from +0.01 to -103.4 ps).
set_wire_rc -clock -layers $clock_wire_layers
set_dont_use $dont_use_cells

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# LAYER ADJUSTMENTS
# M2 carries the cell pins and their access, so it keeps more room free for
# detailed routing than the layers above it.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# ROUTING
# Pin access is found first, so the global router sees where each pin can
# be reached. The clock layers M6 and M7 bind the router's layer assignment
# only loosely: without -resistance_aware it runs some trunk and node nets
# of the tree on M4 and M5 for most of their length, which the tree's
# estimate on M6 and M7 does not see; with it, on P26's tree, none of them
# had a run longer than 2.3 um below M6.
pin_access
global_route -congestion_iterations 50 -resistance_aware \
    -congestion_report_file $report_dir/congestion.rpt \
    -verbose

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing unless
# the kit changes.
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $report_dir/antenna_grt.rpt

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/grt_worst_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/grt_worst_hold.rpt

# Repair only when global-route wires cost slack. Changed nets are routed
# again incrementally.
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
if {[sta::worst_slack_scene $ss max] < 0 || [sta::worst_slack_scene $ss min] < 0 || [sta::worst_slack_scene $ff min] < 0} {
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    if {[sta::time_sta_ui [sta::worst_slack_scene $ss max]] >= $setup_repair_window} {
        repair_timing -setup -repair_tns 100
    }

    # With global-route parasitics, hold repair routes the design again
    # after every buffer it adds, and in run P6 it had not finished 3,973
    # endpoints after 66 minutes. It works from placement estimates here,
    # and the changed nets are routed once at the end.
    estimate_parasitics -placement
    repair_timing -hold -hold_margin 5
    global_connect
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/grt_repaired_worst_paths.rpt
}
check_placement -verbose

write_db $::env(OUT_DB)
