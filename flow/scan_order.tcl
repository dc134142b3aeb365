proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    return ""
}

proc scan_is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The scan inputs and output ports that a net reaches through buffers.
proc scan_reach {net} {
    set inputs {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[scan_is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $iterm
            }
        }
    }
    return [list $inputs $ports]
}

proc scan_continues {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} { return 0 }
    lassign [scan_reach $net] inputs ports
    return [expr {[llength $inputs] || [lsearch -glob $ports scan_out*] >= 0}]
}

# CHAINS
# Walks a chain from its scan_in port. Each step's member is the flop whose
# output goes on to a scan input or scan_out; any other flop on the same
# net is a register clone, which keeps its member's scan input.
proc scan_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set entry ""
    set members {}
    set beside [dict create]
    while 1 {
        lassign [scan_reach $net] inputs ports
        if {"scan_out\[$chain\]" in $ports} {
            if {[llength $inputs]} { error "chain $chain reaches scan_out and a scan input" }
            break
        }
        set member ""
        set others {}
        foreach iterm $inputs {
            if {[scan_continues [$iterm getInst]]} {
                if {$member ne ""} { error "chain $chain continues to two flops after [llength $members]" }
                set member [$iterm getInst]
            } else {
                lappend others [$iterm getInst]
            }
        }
        if {$member eq ""} { error "chain $chain stops after [llength $members] flops" }
        if {$entry eq ""} { set entry [[$member findITerm SI] getNet] }
        dict set beside $member $others
        lappend members $member
        set net [[$member findITerm QN] getNet]
    }
    return [list $entry $members $beside]
}

# The clock gate or group buffer that clocks a flop, and the tap above it,
# passing the padding buffers between them.
proc scan_branch {inst} {
    set leaf [scan_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq ""} { return {none none} }
    set input [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]
    set tap [scan_driver [[$leaf findITerm $input] getNet]]
    while {$tap ne "" && [string match clkbuf_balance_* [$tap getName]]} {
        set tap [scan_driver [[$tap findITerm A] getNet]]
    }
    return [list [$leaf getName] [expr {$tap eq "" ? "none" : [$tap getName]}]]
}

proc scan_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# ORDER
# The members are grouped by tap. A group is cut where two of its flops lie
# more than revisit places apart in the stitched order, so that a tap that
# the chain passes twice is visited twice. The groups follow each other in
# the order of their mean place, with the chain's first and last flops kept
# in the first and last group. Each group is walked from the flop nearest to
# the one before, by nearest neighbour, with penalty added to a hop that
# leaves the clock gate.
proc scan_order {members penalty revisit} {
    set place [dict create]
    set taps [dict create]
    set leaf [dict create]
    set index 0
    foreach inst $members {
        lassign [scan_branch $inst] gate tap
        dict set place $inst $index
        dict set leaf $inst $gate
        dict lappend taps $tap $inst
        incr index
    }
    set groups {}
    dict for {tap flops} $taps {
        set run [list [lindex $flops 0]]
        foreach inst [lrange $flops 1 end] {
            if {[dict get $place $inst] - [dict get $place [lindex $run end]] > $revisit} {
                lappend groups $run
                set run {}
            }
            lappend run $inst
        }
        lappend groups $run
    }
    set keyed {}
    foreach group $groups {
        set sum 0
        foreach inst $group { incr sum [dict get $place $inst] }
        set mean [expr {double($sum) / [llength $group]}]
        if {[lindex $members 0] in $group} { set mean -1 }
        if {[lindex $members end] in $group && [lindex $members 0] ni $group} { set mean [llength $members] }
        lappend keyed [list $mean $group]
    }

    set order [list [lindex $members 0]]
    foreach item [lsort -real -index 0 $keyed] {
        set left [lsearch -all -inline -not -exact [lindex $item 1] [lindex $members 0]]
        set current [lindex $order end]
        while {[llength $left]} {
            set best ""
            set best_cost 0
            set gate [dict get $leaf $current]
            foreach inst $left {
                set cost [scan_distance $current $inst]
                if {[dict get $leaf $inst] ne $gate} { set cost [expr {$cost + $penalty}] }
                if {$best eq "" || $cost < $best_cost} {
                    set best $inst
                    set best_cost $cost
                }
            }
            lappend order $best
            set left [lsearch -all -inline -not -exact $left $best]
            set current $best
        }
    }

    # A chain must not end on a synchronizer's first stage, as in stitching.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $order $index] getName]]} break
    }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

# Leaf and tap changes along a chain and its length of hops in um.
proc scan_hops {order} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set gates 0
    set taps 0
    set length 0
    set previous ""
    foreach inst $order {
        set branch [scan_branch $inst]
        if {$previous ne ""} {
            lassign $previous before_inst before_branch
            if {[lindex $branch 0] ne [lindex $before_branch 0]} { incr gates }
            if {[lindex $branch 1] ne [lindex $before_branch 1]} { incr taps }
            incr length [scan_distance $before_inst $inst]
        }
        set previous [list $inst $branch]
    }
    return [list $gates $taps [expr {double($length) / $dbu}]]
}

# RESTITCHING
# Every member's scan input, and its clones', moves to the QN net of its new
# predecessor. The scan_out path moves from the old last flop to the new one.
# Repair may have put buffers on the old last flop's QN net that drive
# functional loads as well as the way to scan_out, so only the part of the
# path that serves scan_out alone moves: from the port back through buffers
# whose output net has no other load. Moving a shared buffer's input would
# hand its functional loads to the new last flop (run P20, where this moved
# load_slew12895 and changed two registers' next states).
proc scan_loads {net} {
    set loads [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { incr loads }
    }
    return $loads
}

proc scan_restitch {chain entry members beside order} {
    set old_last [lindex $members end]
    set new_last [lindex $order end]
    if {$old_last ne $new_last} {
        set old_net [[$old_last findITerm QN] getNet]
        set term [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
        set net [$term getNet]
        while {$net ne $old_net && [scan_loads $net] == 1} {
            set driver [scan_driver $net]
            if {$driver eq "" || ![scan_is_buffer $driver]} { error "scan_out\[$chain\] is not buffered" }
            set term [$driver findITerm A]
            set net [$term getNet]
        }
        # The net where the move starts lies on the way from the old last flop.
        set upstream $net
        while {$upstream ne $old_net} {
            set driver [scan_driver $upstream]
            if {$driver eq "" || ![scan_is_buffer $driver]} {
                error "scan_out\[$chain\] does not reach [$old_last getName] through buffers"
            }
            set upstream [[$driver findITerm A] getNet]
        }
        $term disconnect
        $term connect [[$new_last findITerm QN] getNet]
    }
    set old_nets {}
    set net $entry
    foreach inst $order {
        foreach flop [concat [list $inst] [dict get $beside $inst]] {
            set si [$flop findITerm SI]
            lappend old_nets [$si getNet]
            $si disconnect
            $si connect $net
        }
        set net [[$inst findITerm QN] getNet]
    }
    return [lsort -unique $old_nets]
}

# Buffers that the restitching left without loads, from the nets that
# lost a scan input back towards their drivers.
proc scan_remove_unloaded {nets} {
    set removed 0
    set destroyed [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { incr loads }
        }
        set driver [scan_driver $net]
        if {$loads || $driver eq "" || ![scan_is_buffer $driver]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        dict set destroyed $net 1
        lappend nets $input
        incr removed
    }
    return $removed
}
