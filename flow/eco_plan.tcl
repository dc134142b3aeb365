source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# PARASITICS
# Extraction drops the router's patches from the database in memory, so the
# edits are chosen here and made in a session of their own, which reads this
# SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/routed.spef

# The edits are judged on the SPEF as the edit session reads it. In run P10
# timing straight after extraction read setup +153.2 ps and hold -70.3 ps at
# SS, and the same SPEF read back gave -34.9 and -8.7 ps, as the routed
# reports do.
# Each corner reads the SPEF for itself: read once with both corners
# defined, run P15's ECO judged FF hold at +5.0 ps where sign-off, one
# corner at a time, read -2.1 ps. On P20's first routed database the
# reading once gave FF hold -35.8 ps and the reading for each corner -38.9
# ps, with SS unchanged (-19.6 ps setup). The reads keep the default
# parasitics name: under a name of their own (-name) the scenes took none
# of them, and SS setup read +78.3 ps without wire loads.
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/routed.spef
}

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
puts [format "routed: setup SS %.1f ps (TNS %.1f), hold SS %.1f ps, hold FF %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ss min]] [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]

# HOLD BUFFERS ON FAILING SETUP PATHS
# Hold repair puts its buffers where the short paths leave the long ones, and
# on a net that fans out to several SRAMs that is ahead of the split: in run
# P10 the write data of u_link reached u_band_y1 in 30 ps and u_bnd through
# three hold buffers and 300 ps of wire, which then missed setup. Every hold
# buffer on the worst path to a failing SS endpoint is removed, and the
# edit stage gives each endpoint that then misses hold its own delay at the
# pin.
set removals {}
set failing [find_timing_paths -path_delay max -scenes ss -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
foreach path_end $failing {
    foreach point [get_property $path_end points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst ne "" && [string match hold* [get_full_name $inst]]} {
            dict set removals [get_full_name $inst] 1
        }
    }
}
puts [format "failing SS endpoints %d, hold buffers on their worst paths %d" [llength $failing] [dict size $removals]]

set plan [open $eco_dir/plan.tcl w]
puts $plan "set eco_removals {[dict keys $removals]}"
close $plan
