proc cg_is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# The gate that drives a net through its GCLK, or "".
proc cg_driver_gate {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [cg_is_gate [$iterm getInst]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The net behind any chain of buffers that drives this one.
proc cg_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $net }
        set net [[$driver findITerm A] getNet]
    }
}

proc cg_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[cg_is_gate $inst]} { lappend gates $inst }
    }
    return $gates
}

proc cg_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend sinks $iterm }
    }
    return $sinks
}

# FLATTENING
# A unit's gate drives, besides its own registers, the gates that synthesis
# inferred inside the unit. A gate D behind a gate U is moved onto U's clock,
# with the AND of both enables on its ENA:
#   GCLK_D = CLK & latch(ENA_U | SE) & latch(ENA_D | SE)
#          = CLK & latch((ENA_U & ENA_D) | SE)
# because both latches are open while CLK is low and both SE pins come from
# scan_en through buffers only. A gate left with no registers is removed.
proc cg_flatten {block} {
    set db [ord::get_db]
    set and_master [$db findMaster AND2x2_ASAP7_75t_L]
    set count 0
    set index 0
    while 1 {
        set moved 0
        foreach gate [cg_gates $block] {
            set upper [cg_driver_gate [[$gate findITerm CLK] getNet]]
            if {$upper eq ""} continue
            # The upper gate's own clock must be free first.
            if {[cg_driver_gate [[$upper findITerm CLK] getNet]] ne ""} continue
            set se_upper [[$upper findITerm SE] getNet]
            set se_lower [[$gate findITerm SE] getNet]
            if {[cg_source $se_upper] ne [cg_source $se_lower]} {
                error "clock gates [$upper getName] and [$gate getName] have different test enables"
            }
            set and [odb::dbInst_create $block $and_master "cg_and_$index"]
            set net [odb::dbNet_create $block "cg_ena_$index"]
            incr index
            [$and findITerm A] connect [[$upper findITerm ENA] getNet]
            [$and findITerm B] connect [[$gate findITerm ENA] getNet]
            [$gate findITerm ENA] disconnect
            [$gate findITerm ENA] connect $net
            [$and findITerm Y] connect $net
            lassign [$gate getLocation] x y
            $and setLocation $x $y
            $and setPlacementStatus PLACED
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect [[$upper findITerm CLK] getNet]
            incr moved
            incr count
        }
        if {!$moved} break
    }
    set removed 0
    foreach gate [cg_gates $block] {
        if {![llength [cg_sinks $gate]]} {
            set net [[$gate findITerm GCLK] getNet]
            odb::dbInst_destroy $gate
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
    }
    puts "clock gates moved onto their upper gate's clock: $count, gates left without registers and removed: $removed"
}

# Cuts the longer side of the box at a point that leaves whole parts, until
# each part has at most max_size points and spans at most max_span um on
# either side.
proc cg_split {points max_size max_span} {
    set n [llength $points]
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wide [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set tall [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$n <= $max_size && $wide <= $max_span && $tall <= $max_span} { return [list $points] }
    if {$n < 2} { return [list $points] }
    set axis [expr {$wide >= $tall ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set parts [expr {max(2, ($n + $max_size - 1) / $max_size)}]
    set left_parts [expr {$parts / 2}]
    set cut [expr {int(round(double($n) * $left_parts / $parts))}]
    return [concat [cg_split [lrange $sorted 0 [expr {$cut - 1}]] $max_size $max_span] \
                   [cg_split [lrange $sorted $cut end] $max_size $max_span]]
}

# SPLITTING
# A gate whose registers spread over the core gets a copy on the same CLK
# and ENA for each group of at most max_sinks registers within max_span um,
# cut by location and placed at the group's centre. The gate then drives its
# group with no buffer below it. Each gate and copy takes its test enable from
# the scan_en leaf of a register in its group. Left on the original's leaf,
# up to 216 pins shared one net in run P7, and repair_design's fanout tree
# over them still gave 500 ps of slew.
proc cg_test_enable {group fallback} {
    set register_se [[[lindex $group 0 0] getInst] findITerm SE]
    if {$register_se eq "NULL" || [$register_se getNet] eq "NULL"} { return $fallback }
    return [$register_se getNet]
}

proc cg_clone {block max_sinks max_span} {
    set clones 0
    set index 0
    set split 0
    foreach gate [cg_gates $block] {
        set points {}
        foreach iterm [cg_sinks $gate] {
            lassign [$iterm getAvgXY] ok x y
            lappend points [list $iterm $x $y]
        }
        set groups [cg_split $points $max_sinks $max_span]
        set gate_se [[$gate findITerm SE] getNet]
        set first 1
        set part 0
        foreach group $groups {
            if {$first} {
                set copy $gate
                set first 0
                [$gate findITerm SE] disconnect
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "cg_copy_$index"]
                foreach pin {CLK ENA} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "cg_gclk_$index"]
                incr index
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach point $group {
                    set iterm [lindex $point 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr clones
            }
            [$copy findITerm SE] connect [cg_test_enable $group $gate_se]
            set xs [lmap p $group {lindex $p 1}]
            set ys [lmap p $group {lindex $p 2}]
            set cx [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set cy [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $copy setLocation $cx $cy
            $copy setPlacementStatus PLACED
            incr part
        }
        if {[llength $groups] > 1} { incr split }
    }
    puts "clock gates split by location: $split, copies added: $clones"
}

proc cg_size {block small_master large_master large_from} {
    set db [ord::get_db]
    set small [$db findMaster $small_master]
    set large [$db findMaster $large_master]
    set counts [dict create]
    foreach gate [cg_gates $block] {
        set master [expr {[llength [cg_sinks $gate]] >= $large_from ? $large : $small}]
        if {[$gate getMaster] ne $master} { $gate swapMaster $master }
        dict incr counts [$master getName]
    }
    puts "clock gate sizes: $counts"
}

# FREE REGISTERS
# Registers on the free clock are grouped by location like the gates' copies,
# each group behind one buffer at its centre. The tap tree then sees only
# gates and group buffers, which have about the same input capacitance and
# delay, so every tap carries about the same load.
proc cg_free_groups {block net master max_sinks max_span} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[cg_is_gate $inst] || [[$inst getMaster] isBlock]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $iterm $x $y]
    }
    if {![llength $points]} { return 0 }
    set groups [cg_split $points $max_sinks $max_span]
    set index 0
    foreach group $groups {
        set buffer [odb::dbInst_create $block $master "clkbuf_free_$index"]
        set leaf [odb::dbNet_create $block "clknet_free_$index"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $leaf
        }
        set xs [lmap p $group {lindex $p 1}]
        set ys [lmap p $group {lindex $p 2}]
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    puts "free registers on [$net getName]: [llength $points] in $index groups"
    return $index
}
