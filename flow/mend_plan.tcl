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
# A pin that the extracted network does not reach is listed by the
# annotation report, under the driver of its net. In run P22 the ECO's
# slew repair resized a flop (SDFHx1 to SDFHx2) on the leaf clock net
# cg_gclk_2637, whose wires the edit session kept, since it reroutes only
# signal nets; the new CLK pin was left unconnected. Every listed driver
# whose net has a load is taken; a driver without loads (unread SRAM
# outputs) has nothing to reach. The report must show both of its sections.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all -line {^Found \d+ (unannotated|partially unannotated) drivers\.$} $text] != 2} {
    error "the annotation report does not have its two sections:\n$text"
}
set open_nets {}
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    # A driver is a cell's output pin or an input port, whose net is the
    # port's own.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set db_net [expr {$net eq "" ? "NULL" : [sta::sta_to_db_net $net]}]
        set loads [expr {$net eq "" ? 0 : [llength [sta::net_load_pins $net]]}]
    } elseif {[set bterm [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
        set db_net [$bterm getNet]
        set loads [expr {$db_net eq "NULL" ? 0 : [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] - 1}]
    } else {
        error "driver $name of the annotation report is not in the design"
    }
    if {$loads == 0} {
        incr unloaded
        continue
    }
    lappend open_nets [$db_net getName]
}
set open_nets [lsort -unique $open_nets]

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
