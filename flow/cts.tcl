source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# The platform estimates clock wires at 51 ohm/um. The trunk and every
# buffer-to-buffer clock net are routed on M6 and M7 (clock_layers), so the
# clock wires are estimated on those layers.
set_wire_rc -clock -layers $clock_wire_layers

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
# Synthesis nests the inferred gates behind the unit gates, and a unit gate
# feeds thousands of registers over the whole core. The gates are flattened
# onto the free clock and split into copies, each at the centre of at most
# gate_group_size registers within gate_group_span um, which it drives with
# no buffer between. In P10 copies of 48 registers spread over up to
# 122 x 125 um, and the builder's leaf nets below them reached 140 ps of
# clock slew at TT. The unit enables then drive thousands of gates, and
# repair_design buffers those nets before the cells are legalised.
source [file dirname [info script]]/clock_gates.tcl
cg_flatten $block
cg_clone $block $gate_group_size $gate_group_span
cg_size $block $clock_gate $clock_gate $gate_group_size

# repair_design passes nets under case analysis by, so the functional hold
# on scan_en is lifted until the SDC is read again. The scan_en leaves that
# took gates are then held to the fanout limit too. The clock nets are
# left to the trunk and the tree builder.
set clock_nets [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == output"]]
lappend clock_nets {*}[get_nets {clk pclk}]
set_dont_touch $clock_nets
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
unset_dont_touch $clock_nets
detailed_placement

# FREE REGISTERS
set clk_net [[$block findBTerm clk] getNet]
cg_free_groups $block $clk_net [$db findMaster $clock_buffer] $gate_group_size $gate_group_span

# TRUNK
# The clk pin sits at the southwest corner. A trunk of trunk_buffer cells,
# one at the pin and then every trunk_spacing um, runs east along the south
# edge and then north to the centre of the clk sinks. From there the tap
# tree branches four ways a level, tap_levels deep, and each tap drives an
# equal share of the gates and free-register buffers directly.
source [file dirname [info script]]/clock_trunk.tcl
set sinks {}
foreach iterm [$clk_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $iterm $x $y]
    }
}
set plan [ct_plan $sinks $tap_levels]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_master [$db findMaster $trunk_buffer]
lassign [ct_trunk $trunk_master [$pin_box xCenter] [$pin_box yCenter] [lindex $plan 0] [lindex $plan 1] \
    $trunk_spacing $clk_net] trunk_end trunk_nets
lassign [ct_build $plan [$db findMaster $node_buffer] [$db findMaster $tap_buffer] $trunk_end ""] tap_nets node_nets
set tap_loads [lmap net $tap_nets {expr {[llength [$net getITerms]] - 1}}]
puts [format "clk trunk: %d buffers to the centre at (%.1f, %.1f) um, %d nodes, %d taps of %d to %d sinks" \
    [llength $trunk_nets] [expr {[lindex $plan 0] / double([$block getDbUnitsPerMicron])}] \
    [expr {[lindex $plan 1] / double([$block getDbUnitsPerMicron])}] [llength $node_nets] [llength $tap_nets] \
    [tcl::mathfunc::min {*}$tap_loads] [tcl::mathfunc::max {*}$tap_loads]]

# The tree's nets get no non-default rule. With double spacing on M6 and M7
# on its 386 nets, global routing in run P17 ran four rounds of 50
# iterations, each ending with GRT-0273 on one tap net, and was stopped.
# Without any rule it ended with no overflow after four iterations. With the
# rule on the trunk and node nets only, the first round of 50 also ended by
# dropping the rule of a node net.
global_connect
detailed_placement

# TREE
# The tree builder runs on the pclk net only. Below 16 taps it built three
# or four levels, one of them of fanout 2, where the clk tap tree now spends
# two (run C5).
clock_tree_synthesis \
    -clk_nets pclk \
    -root_buf $clock_buffer \
    -buf_list [list $clock_buffer] \
    -apply_ndr none

# BALANCING
set_propagated_clock [all_clocks]
set balance_buffers [ct_balance $tap_nets $clock_buffer 20.0 4]
incr balance_buffers [ct_balance [list [[$block findBTerm pclk] getNet]] $clock_buffer 20.0 4]
puts "buffers added in front of early branches: $balance_buffers"
global_connect
detailed_placement

# SCAN ORDER
# The chains are stitched by location before the gates are split and the
# taps placed, and in run P16 63% of their hops changed clock gate. A scan
# hop has about 17 ps of hold at FF before skew, which the repair margin and
# the OCV of two gates that the flops do not share (about 7 ps) use up, so
# hold repair gave 11,330 buffers to scan inputs. Each chain keeps its flops
# and its first flop and is walked again tap by tap and gate by gate (run H1).
source [file dirname [info script]]/scan_order.tcl
set report [open $::env(REPORT_DIR)/scan_order.rpt w]
puts $report "chain length gates_before gates_after taps_before taps_after hops_before_um hops_after_um"
set unloaded {}
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [scan_chain $block $chain] entry members beside
    set order [scan_order $members [expr {$scan_gate_penalty * [$block getDbUnitsPerMicron]}] $scan_revisit]
    lassign [scan_hops $members] gates_before taps_before length_before
    lassign [scan_hops $order] gates_after taps_after length_after
    puts $report [format "%d %d %d %d %d %d %.0f %.0f" $chain [llength $members] \
        $gates_before $gates_after $taps_before $taps_after $length_before $length_after]
    lappend unloaded {*}[scan_restitch $chain $entry $members $beside $order]
}
close $report
puts [read [open $::env(REPORT_DIR)/scan_order.rpt]]
puts "buffers left without loads by the new order and removed: [scan_remove_unloaded $unloaded]"

# HANGING THE SRAMS
# Each macro gets a buffer of its own beside its clock pin, fed from the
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

# The new buffer and its wire are estimated from the delay at SS of the flow's
# clock buffer (BUFx16f, clock_buffer in flow/settings.tcl) and
# the Elmore delay of an M6 or M7 wire (half its resistance times its
# capacitance per um squared), which is close enough to choose a feed. The
# clock report measures the result.
set buffer_ps 30.0
set wire_ps_per_um2 0.0010
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $clock_buffer]
set feeds {}
# A feed that drives trunk or node buffers would load an arm above many
# taps: in run C5's first trial u_bnd on clkbuf_node_2_3 made that node's
# 64 taps the latest of the tree. Only the last node level, the taps and
# the buffers below them feed the macros.
proc drives_tree {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [regexp {^clkbuf_(trunk|node)_} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

foreach buffer [free_tree_buffers [[$block findBTerm clk] getNet]] {
    if {[drives_tree $buffer]} continue
    set box [$buffer getBBox]
    lappend feeds [list $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [arrival_ps [get_pins "[$buffer getName]/Y"]]]
}
if {![llength $feeds]} {
    error "the clk tree has no buffer ahead of the clock gates"
}

# The macros' clock is set sram_advance_ps ahead of the registers' mean
# arrival, which gives their inputs the fakeram's 50 ps of hold at FF
# without hold buffers; the derivation is in the flow notes.
set sram_target [expr {$target - $sram_advance_ps}]
puts [format "SRAM clock target at SS %.1f ps" $sram_target]

# A feed lies within sram_feed_span um of the macro's clock pin. A farther
# feed, chosen for an early arrival that its long wire then delays, hangs
# that wire on an arm of the tree above four taps and slows them.
proc nearest_feed {feeds pin_x pin_y target offset} {
    global buffer_ps wire_ps_per_um2 dbu sram_feed_span
    set best ""
    foreach feed $feeds {
        lassign $feed buffer x y arrival
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        if {$distance > $sram_feed_span} continue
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
    if {$feed eq ""} {
        error "no tree buffer within $sram_feed_span um of [[$pin getInst] getName]/clk"
    }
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
# position of the buffer, and its error changes from one feed to another:
# in run C5's first trial a single correction took u_band_y0 from 39 ps late
# to 35 ps early. Each macro is therefore measured and fed again from the
# buffer that the estimate, corrected by the last measured error, brings
# closest to the target, for sram_rounds rounds, and the feed that measured
# closest is kept.
proc feed_of {buffer} {
    set net [[$buffer findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
}

set best {}
for {set round 0} {$round < $sram_rounds} {incr round} {
    estimate_parasitics -placement
    sta::find_timing -full_update
    set next {}
    foreach item $hung {
        lassign $item pin buffer pin_x pin_y estimate
        set name [[$pin getInst] getName]
        set measured [arrival_ps [get_pins "$name/clk"]]
        set feed [feed_of $buffer]
        if {![dict exists $best $name] || abs($measured - $sram_target) < abs([lindex [dict get $best $name] 1] - $sram_target)} {
            dict set best $name [list $feed $measured]
        }
        lassign [nearest_feed $feeds $pin_x $pin_y $sram_target [expr {$measured - $estimate}]] feed corrected
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [[$feed findITerm Y] getNet]
        puts [format "%s measured %.1f ps (estimate %.1f), fed again from %s, estimated %.1f ps" \
            $name $measured $estimate [$feed getName] $corrected]
        lappend next [list $pin $buffer $pin_x $pin_y $corrected]
    }
    set hung $next
}
foreach item $hung {
    lassign $item pin buffer
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[[lindex [dict get $best [[$pin getInst] getName]] 0] findITerm Y] getNet]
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
# Beyond the window the repair is bounded, since in run P12 the tree left
# -180.9 ps (TNS -52,670 ps) and the skipped repair sent every miss on to
# routing.
set setup_bound {}
if {$setup_wns < $setup_repair_window} {
    set setup_bound {-max_iterations 3000}
}
repair_timing -setup -repair_tns 100 {*}$setup_bound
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
