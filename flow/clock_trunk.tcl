proc ct_centre {points} {
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Halves a set of sink points by count across the longer side of their box.
proc ct_halve {points} {
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $points]
    set cut [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# PLAN
# A node of the tap tree is {x y children}, and a tap is {x y {} points}.
# Each level cuts its sinks in four by count, so every tap serves about the
# same number of sinks. A tap lies at the centroid of its sinks, and a node
# at the centre of its children's box, where the wires to its four children
# are about equal.
proc ct_plan {points levels} {
    if {$levels == 0} {
        return [list {*}[ct_centre $points] {} $points]
    }
    set children {}
    foreach half [ct_halve $points] {
        foreach quarter [ct_halve $half] {
            lappend children [ct_plan $quarter [expr {$levels - 1}]]
        }
    }
    set xs [lmap c $children {lindex $c 0}]
    set ys [lmap c $children {lindex $c 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    return [list $x $y $children]
}

# A buffer at (x, y), inside the core, on the input net; returns its output net.
proc ct_buffer {name master x y input} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set inst [odb::dbInst_create $block $master "clkbuf_$name"]
    set net [odb::dbNet_create $block "clknet_$name"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    return $net
}

# BUILD
# A node holds one buffer for each of its four children, side by side at the
# node, and each buffer drives the wire to its own child only. The buffers
# for taps (the children of the last level of nodes) drive the wire to the
# tree builder's first buffer at the centroid of the tap's sinks, which the
# builder adds in any case. Returns the tap nets and the node nets.
# A wire to a child node longer than node_repeat_span um gets a repeater
# halfway. In run P22 the 180 um wire from the centre to the northeast
# node, routed on M5 and M6, took 78.8 ps with 238 ps of slew at its end,
# the largest share of the 425.9 ps insertion after routing.
proc ct_build {plan node_master tap_master input path} {
    lassign $plan x y children
    set taps {}
    set nodes {}
    set index 0
    set span [expr {$::node_repeat_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach child $children {
        set grandchildren [lindex $child 2]
        if {[llength $grandchildren]} {
            set net [ct_buffer node${path}_$index $node_master $x $y $input]
            lappend nodes $net
            lassign $child child_x child_y
            if {abs($child_x - $x) + abs($child_y - $y) > $span} {
                set net [ct_buffer repeat${path}_$index $node_master \
                    [expr {($x + $child_x) / 2}] [expr {($y + $child_y) / 2}] $net]
                lappend nodes $net
            }
            lassign [ct_build $child $node_master $tap_master $net ${path}_$index] child_taps child_nodes
            lappend taps {*}$child_taps
            lappend nodes {*}$child_nodes
        } else {
            set net [ct_buffer tap${path}_$index $tap_master $x $y $input]
            foreach point [lindex $child 3] {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend taps $net
        }
        incr index
    }
    return [list $taps $nodes]
}

# The trunk runs from (x0, y0) east, then north or south, to (x1, y1), with a
# buffer at its start and then every spacing um or less, in equal steps.
# Returns the net that reaches (x1, y1) and the trunk's nets.
proc ct_trunk {master x0 y0 x1 y1 spacing input} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps [expr {max(1, int(ceil(double($length) / ($spacing * $dbu))))}]
    set nets {}
    set net $input
    for {set step 0} {$step < $steps} {incr step} {
        set along [expr {double($length) * $step / $steps}]
        set run [expr {abs($x1 - $x0)}]
        if {$along <= $run} {
            set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $run)}]
        }
        set net [ct_buffer trunk_$step $master [expr {int($x)}] [expr {int($y)}] $net]
        lappend nets $net
    }
    return [list $net $nets]
}

# BALANCING
# The tree builder balances each tap's gated branch to the gates' clock
# pins, not to the registers behind them, so a branch of free registers
# comes a gate delay or more early, and the builder's trees below the taps
# differ in depth. Each branch below a tree root whose registers' mean
# arrival lies more than a buffer delay ahead of the mean of all of them, as
# measured before the first round, gets as many buffers more in front of it
# as fit in the difference, so that no branch is moved past the mean.
# The arrivals are then measured again, for up to max_rounds rounds.
proc ct_registers_below {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
        return [list $iterm]
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL"} { return {} }
    set pins {}
    foreach load [$net getITerms] {
        if {[$load getIoType] eq "INPUT"} { lappend pins {*}[ct_registers_below $load] }
    }
    return $pins
}

proc ct_mean_arrival {iterms} {
    set sum 0.0
    set count 0
    foreach iterm $iterms {
        if {[[$iterm getInst] isBlock]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc ct_balance {roots buffer delay_ps max_rounds} {
    set index 0
    set target ""
    for {set round 0} {$round < $max_rounds} {incr round} {
        estimate_parasitics -placement
        sta::find_timing -full_update
        set branches {}
        foreach root $roots {
            foreach load [$root getITerms] {
                if {[$load getIoType] ne "INPUT"} continue
                set registers [ct_registers_below $load]
                if {![llength $registers]} continue
                lappend branches [list $load $registers [ct_mean_arrival $registers]]
            }
        }
        set weighted 0.0
        set count 0
        foreach branch $branches {
            lassign $branch load registers mean
            if {$mean eq ""} continue
            set weighted [expr {$weighted + $mean * [llength $registers]}]
            incr count [llength $registers]
        }
        if {!$count} {
            error "no clock arrival below [llength $roots] tree roots"
        }
        if {$target eq ""} {
            set target [expr {$weighted / $count}]
        }
        set inserted 0
        foreach branch $branches {
            lassign $branch load registers mean
            if {$mean eq "" || $target - $mean < $delay_ps} continue
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            set count [expr {int(($target - $mean) / $delay_ps)}]
            for {set k 0} {$k < $count} {incr k} {
                insert_buffer -buffer_cell $buffer -load_pins $pin \
                    -buffer_name clkbuf_balance_$index -net_name clknet_balance_$index
                incr index
            }
            puts [format "%s: %d registers at %.1f ps against %.1f, %d buffers added" \
                [[$load getInst] getName] [llength $registers] $mean $target $count]
            incr inserted
        }
        if {!$inserted} break
    }
    return $index
}
