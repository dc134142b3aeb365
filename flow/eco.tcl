source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use $dont_use_cells

set eco_dir $::env(ECO_DIR)
set report_dir $::env(REPORT_DIR)
# Each corner reads the SPEF for itself, as in the planning session.
foreach corner {ss ff} {
    read_spef -corner $corner $eco_dir/routed.spef
}
source $eco_dir/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc print_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    set hold_ss [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]]
    set hold_ff [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
    puts [format "%s: setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $label $setup $hold_ss $hold_ff]
}
print_slack "routed"

# Only the cells that this stage adds may move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# REMOVALS
# The nets on both sides of a removed buffer are recorded, since either may
# be the one that is kept.
set touched {}
foreach name $eco_removals {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "planned removal $name is not in the database"
    }
    lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
}
if {[llength $eco_removals]} {
    remove_buffers {*}$eco_removals
}
print_slack [format "after removing %d hold buffers" [llength $eco_removals]]

# SLEW AND CAPACITANCE
# In run P15 sign-off read 11 pins up to 12 ps over the slow corner's slew
# limit that this session's parasitics put just inside it, so the repair
# keeps a margin. Resized and new cells are released for legalization, and
# every net on them, clock nets included, is routed again. In run P22 the
# repair resized a flop on a leaf clock net whose wires were kept, and the
# new cell's clock pin was left open.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
set repaired 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        continue
    }
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend touched [$net getName]
        }
    }
    incr repaired
}
print_slack [format "after repairing slew and capacitance at %d cells" $repaired]

# SETUP BY THRESHOLD VOLTAGE
# An SLVT cell has the outline and pins of its LVT twin, but repair_timing's
# swaps remove the detailed wires of the swapped cells' nets, which the
# ECO's routing session routes again with the other nets without wires
# (flow/eco_route.tcl). In run P10 the worst routed SS path ran from
# u_seq.issue_entry[4]_reg through a chain of nine OA221 cells into lane
# stage s00, with no hold buffer on it. The margin is eco_setup_margin
# (settings.tcl). The swaps run only when an SS endpoint lies within the margin. When
# repair_timing found nothing to repair (RSZ-0098, on P20's first routed
# database read without wire parasitics), the first insert_buffer below
# stopped with signal 11 in the global router's addDirtyNet; a session
# without that call inserted the same buffer.
set setup_margin $eco_setup_margin
proc swap_vt {label} {
    global setup_margin
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] >= $setup_margin} {
        print_slack "no threshold-voltage swaps $label, setup SS above the margin"
        return
    }
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
    print_slack "after threshold-voltage swaps $label"
}
swap_vt "before hold repair"

# HOLD AT THE PIN
# Each endpoint that misses hold gets a buffer in front of its own pin, so
# no other load of the net is delayed. An endpoint without the setup slack
# for another buffer is left and reported. The endpoints are named before
# the first insertion, since an edit leaves the found paths invalid.
# The margin covers the drift of the ECO's own routing, which in run P15
# took FF hold from +5.0 ps here to -2.1 ps in sign-off. Hold comes after
# the swaps, which took FF hold from +10.0 to +6.0 ps on P15's database.
set hold_margin 10.0
set setup_reserve 40.0
set buffer_cell BUFx2_ASAP7_75t_L
set added 0
set undone 0
set skipped {}
# An endpoint with less setup slack than the reserve gets its buffer on
# trial: the buffer is taken out again when the endpoint's SS setup slack
# then turns negative, and the swaps after the loop restore the margin. In
# P20's first ECO, which skipped such endpoints outright, FF hold stayed at
# -8.6 ps on 11 of them (setup slack 21 to 38 ps); taking the buffer out
# below the 10 ps margin instead left -0.7 ps at u_seq.slot_lines[0]_reg/D,
# whose buffer gave 8.9 ps of setup slack.
# insert_buffer appends a number to the name that it is given, and
# remove_buffers with a name that matches nothing removes every buffer, so
# the buffer is found as the driver of the endpoint's net and taken out in
# the database.
proc undo_hold_buffer {load} {
    set out_net [$load getNet]
    set buffer [[$out_net getFirstOutput] getInst]
    if {![string match eco_hold_* [$buffer getName]]} {
        error "the driver of [$load getName] is [$buffer getName], not a hold buffer of this stage"
    }
    set in_net [[$buffer findITerm A] getNet]
    $load disconnect
    $load connect $in_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out_net
}
for {set round 1} {$round <= 10} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes {ss ff} -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $hold_margin]
    set names [lmap path_end $ends {get_full_name [get_property $path_end endpoint]}]
    set placed_round 0
    foreach name [lsort -unique $names] {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [dict exists $skipped $name]} {
            continue
        }
        set setup_slack [get_property $pin slack_max]
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend touched [[$iterm getNet] getName]
        insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
            -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        incr added
        if {$setup_slack ne "INF" && $setup_slack < $setup_reserve} {
            set setup_after [get_property $pin slack_max]
            if {$setup_after < 0.0} {
                undo_hold_buffer $iterm
                incr undone
                dict set skipped $name [list $setup_slack $setup_after [get_property $pin slack_min]]
                continue
            }
        }
        incr placed_round
    }
    puts [format "hold round %d: %d endpoints within %.0f ps, %d buffers" $round [llength $ends] $hold_margin $placed_round]
    if {!$placed_round} {
        break
    }
}
print_slack [format "after %d hold buffers at pins (%d of them taken out again)" $added $undone]
dict for {name figures} $skipped {
    lassign $figures before after hold
    puts [format "hold left at %s: %.1f ps; a buffer took its setup slack from %.1f to %.1f ps" \
        $name $hold $before $after]
}

# SETUP AFTER HOLD
# Hold buffers on endpoints below the reserve cost setup; the swaps run
# again where SS setup then lies below the margin.
swap_vt "behind the hold buffers"

# LEGALIZATION
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The wires of every net whose pins changed are removed, so that the router
# connects them again.
set rerouted 0
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

# GUIDES
# The routed database keeps no global routes, and the incremental router
# stops on the first removed buffer (GRT-0703 in run P10), so the edited
# design is routed globally again, with the global routing stage's layer
# adjustments and resistance-aware layer assignment, to give every net its
# guides. Pin access comes first, as in that stage: the router in run P10
# found no access point on pins moved to a new hold buffer (DRT-1231).
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
pin_access
global_route -congestion_iterations 50 -resistance_aware -congestion_report_file $report_dir/congestion_eco.rpt

set summary [open $report_dir/eco_edit.rpt w]
puts $summary "hold_buffers_removed [llength $eco_removals]"
puts $summary "hold_buffers_added [expr {$added - $undone}]"
puts $summary "hold_buffers_taken_out $undone"
puts $summary "hold_endpoints_left [dict size $skipped]"
puts $summary "cells_repaired $repaired"
puts $summary "nets_rerouted $rerouted"
close $summary

write_db $::env(OUT_DB)
