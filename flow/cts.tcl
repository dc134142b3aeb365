source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# The platform estimates clock wires at 51 ohm/um. The tree is estimated on
# M5 instead, at about 19, which lies among the clock layers M4 to M7.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins come off before the tree is built
# and are hung on it afterwards as sinks balanced with the registers.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin
        $pin disconnect
    }
}

# CLOCK GATES
# In run P6 the unit gates drove the gates that synthesis inferred, and the
# sequencer's and a lane's gate each fed 7,000 to 10,000 registers over the
# whole core through trees seven to eight levels deep: registers came 629
# to 811 ps after the clock port (probe C2, from the same placed database).
# The gates are flattened onto the free clock and split into copies of at
# most 48 registers each, ICGx4 where a copy has 24 registers or more. The
# unit enables then drive hundreds of gates, and repair_design buffers those
# nets before the cells are legalised.
source [file dirname [info script]]/clock_gates.tcl
cg_flatten $block
cg_clone $block 48
cg_size $block ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L 24
estimate_parasitics -placement

# repair_design passes nets under case analysis by, so the functional hold
# on scan_en is lifted until the SDC is read again. The scan_en leaves that
# took gates are then held to the fanout limit too.
unset_case_analysis [get_ports scan_en]
repair_design
detailed_placement

# TREE
# The builder takes the gates' clock pins as sinks of a tree of their own.
# Clustered by eights within 40 um, the registers came 489 to 574 ps after the
# port in probe C2, against 500 to 593 with the builder's own clusters and
# 441 to 577 with clusters of 20 within 60 um. The builder is asked to
# balance levels across the gates; in P6's probe C1 that changed no arrival
# by more than 2 ps.
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -macro_clustering_size 8 \
    -macro_clustering_max_diameter 40 \
    -balance_levels \
    -repair_clock_nets

# HANGING THE SRAMS
# Each macro gets a BUFx12 of its own beside its clock pin, fed from the
# buffer of the free clock tree whose output arrival, with the wire to the
# macro and the new buffer, comes closest to the registers' mean arrival at
# SS. Nets behind a clock gate are never used, since the macros run on the
# free clock. The tree's dummy loads have no output net.
proc free_tree_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]
            && [$output getNet] ne "NULL"} {
            lappend buffers $inst {*}[free_tree_buffers [$output getNet]]
        }
    }
    return $buffers
}

proc arrival_ps {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "no SS arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1
set arrivals [lmap pin [all_registers -clock clk -clock_pins] {arrival_ps $pin}]
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "mean register arrival at SS %.1f ps" $target]

# The new buffer and its wire are estimated from the BUFx12 delay at SS and
# the M5 wire resistance and capacitance, which is close enough to choose a
# feed. The clock report measures the result.
set buffer_ps 30.0
set wire_ps_per_um2 0.0017
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set feeds {}
foreach buffer [free_tree_buffers [[$block findBTerm clk] getNet]] {
    set box [$buffer getBBox]
    lappend feeds [list $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [arrival_ps [get_pins "[$buffer getName]/Y"]]]
}
if {![llength $feeds]} {
    error "the clk tree has no buffer ahead of the clock gates"
}

# The macros' clock is set this far ahead of the registers' mean arrival.
# In run P9 the macros were hung at the mean by this estimate and arrived at
# 584.9 to 591.0 ps, the latest sinks of the tree; the fakeram's 50 ps hold
# time at every corner then called for hold buffers on the address and write
# data pins, which repair put behind the point where the long write path
# from u_link.write_take_reg meets the short ones, and that path lost 380 ps
# of setup to them. A macro clock ahead of its launching registers gives
# those pins their hold time and costs the write paths, which are short, as
# much setup; the read paths from the macros gain it.
set sram_advance_ps 40.0
set sram_target [expr {$target - $sram_advance_ps}]
puts [format "SRAM clock target at SS %.1f ps" $sram_target]

proc nearest_feed {feeds pin_x pin_y target offset} {
    global buffer_ps wire_ps_per_um2 dbu
    set best ""
    foreach feed $feeds {
        lassign $feed buffer x y arrival
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set estimate [expr {$arrival + $buffer_ps + $wire_ps_per_um2 * $distance * $distance + $offset}]
        if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
            set best [list $buffer $estimate]
        }
    }
    return $best
}

set hung {}
set index 0
foreach pin $sram_pins {
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [nearest_feed $feeds $pin_x $pin_y $sram_target 0.0] feed estimate
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_sram_$index"]
    [$buffer findITerm A] connect [[$feed findITerm Y] getNet]
    set leaf_net [odb::dbNet_create $block "clknet_sram_$index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s fed from %s, estimated %.1f ps" [[$pin getInst] getName] [$feed getName] $estimate]
    lappend hung [list $pin $buffer $pin_x $pin_y $estimate]
    incr index
}
global_connect
detailed_placement

# The estimate leaves out the macro's clock pin load and the legalised
# position of the buffer. Each macro is measured once hung, and fed again
# from the buffer that the estimate corrected by that error brings closest
# to the target. The pins' arrivals are searched only once a report asks for
# them, so the latency report comes first.
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1
foreach item $hung {
    lassign $item pin buffer pin_x pin_y estimate
    set sta_pin [get_pins "[[$pin getInst] getName]/clk"]
    set measured [arrival_ps $sta_pin]
    set error [expr {$measured - $estimate}]
    lassign [nearest_feed $feeds $pin_x $pin_y $sram_target $error] feed corrected
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$feed findITerm Y] getNet]
    puts [format "%s measured %.1f ps (estimate %.1f), fed again from %s, estimated %.1f ps" \
        [[$pin getInst] getName] $measured $estimate [$feed getName] $corrected]
}
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1
foreach item $hung {
    set pin [lindex $item 0]
    puts [format "%s clock arrival at SS %.1f ps" [[$pin getInst] getName] [arrival_ps [get_pins "[[$pin getInst] getName]/clk"]]]
}

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR
# Setup first, then hold at both corners with a small margin for the
# difference between placement estimates and extracted wires.
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
if {$setup_wns >= $setup_repair_window} {
    repair_timing -setup -repair_tns 100
} else {
    puts [format "setup repair skipped: WNS %.1f ps is beyond the repair window of %.0f ps" $setup_wns $setup_repair_window]
}
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

write_db $::env(OUT_DB)
