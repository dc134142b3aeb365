source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The loads that a register drives, seen through the buffers that placement
# repair put on its net, and those buffers.
proc loads {net} {
    set sinks {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lassign [loads [[$inst findITerm Y] getNet]] below buffered
            lappend sinks {*}$below
            lappend buffers $inst {*}$buffered
        } else {
            lappend sinks $iterm
        }
    }
    return [list $sinks $buffers]
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slack_ps {inst} {
    set slack [get_property [get_pins "[$inst getName]/QN"] slack_max]
    return [expr {$slack eq "INF" ? 1e6 : $slack}]
}

# CLUSTERS
# Sinks are split at the median of their longer extent until each group has
# at most cluster_fanout sinks within a span of cluster_span um.
set cluster_fanout 8
set cluster_span [expr {round(25.0 * $dbu)}]

proc clusters {sinks} {
    set xs [lmap iterm $sinks {lindex [location $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [location $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $::cluster_fanout && $width + $height <= $::cluster_span} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [location $iterm] $axis] $iterm}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]]] [clusters [lrange $sorted $half end]]]
}

proc centroid {sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [location $iterm] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc distance {point inst} {
    lassign $point x y
    set box [$inst getBBox]
    return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# CANDIDATES
# The prm_* registers of the parameter block, timed at SS on the placed
# database. A register is cloned when its sinks fall into more than one
# cluster and its worst path lies within clone_window ps of the block's worst
# or below zero.
set registers {}
foreach inst [$block getInsts] {
    if {[string match u_seq.u_param_regs.prm_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
if {![llength $registers]} {
    error "no prm_* registers in u_seq.u_param_regs"
}

set clone_window 150.0
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set threshold [expr {max(0.0, $worst + $clone_window)}]
puts [format "prm registers %d, worst SS slack %.1f ps, cloning below %.1f ps" [llength $registers] $worst $threshold]

set plan {}
set prm_worst 1e6
set prm_max_fanout 0
foreach inst $registers {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lassign [loads $net] sinks buffers
    set functional {}
    foreach iterm $sinks {
        if {[[$iterm getMTerm] getName] ne "SI"} {
            lappend functional $iterm
        }
    }
    set slack [slack_ps $inst]
    set prm_worst [expr {min($prm_worst, $slack)}]
    set prm_max_fanout [expr {max($prm_max_fanout, [llength $functional])}]
    if {[llength $functional] < 2 || $slack > $threshold} {
        continue
    }
    set groups [clusters $functional]
    if {[llength $groups] < 2} {
        continue
    }
    dict set plan [$inst getName] [list $inst $groups $buffers [llength $functional] $slack]
}
puts "registers to clone: [dict size $plan]"

# CLONING
# A clone copies the register's D, clock, scan enable and scan input, so it
# holds the same value in both modes. The scan chain stays on the original.
# The cluster nearest the original stays with it, and each other cluster gets
# a clone at its centroid. Buffers left without loads are removed.
set clones {}
dict for {name entry} $plan {
    lassign $entry inst groups buffers fanout slack
    set master [$inst getMaster]
    set nearest 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
        if {[distance [centroid [lindex $groups $index]] $inst] < [distance [centroid [lindex $groups $nearest]] $inst]} {
            set nearest $index
        }
    }
    set original_net [[$inst findITerm QN] getNet]
    set members [list [list $inst [llength [lindex $groups $nearest]]]]
    set copy 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        if {$index == $nearest} {
            set target $original_net
        } else {
            incr copy
            set clone [odb::dbInst_create $block $master "${name}_clone$copy"]
            foreach pin {D CLK SE SI} {
                set pin_net [[$inst findITerm $pin] getNet]
                if {$pin_net ne "NULL"} {
                    [$clone findITerm $pin] connect $pin_net
                }
            }
            set target [odb::dbNet_create $block "${name}_clone$copy"]
            [$clone findITerm QN] connect $target
            lassign [centroid $group] x y
            $clone setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $clone setPlacementStatus PLACED
            lappend members [list $clone [llength $group]]
        }
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $target
        }
    }
    foreach buffer [lreverse $buffers] {
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }
    dict set clones $name [list $fanout $slack $members]
}

# LEGALIZATION
# A cluster is small enough for the clone to drive it unbuffered, so only
# the new flops need places.
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
# Each cloned register and its clones, with their fanout and SS slack before
# and after, and whether one of them starts one of the 100 worst SS paths.
# The count of prm_* registers and clones that start one covers those that
# were not cloned too.
set worst_paths 100
set ends [find_timing_paths -path_delay max -scenes ss -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$worst_paths - 1}]]
set starts {}
foreach path_end $ends {
    dict set starts [file dirname [get_full_name [get_property $path_end startpoint]]] 1
}

proc starts_worst {inst} {
    return [dict exists $::starts [get_full_name [get_cells [$inst getName]]]]
}

set copies $registers
dict for {name entry} $clones {
    foreach member [lrange [lindex $entry 2] 1 end] {
        lappend copies [lindex $member 0]
    }
}
set in_worst 0
foreach inst $copies {
    incr in_worst [starts_worst $inst]
}

set report [open $::env(REPORT_DIR)/cloning.rpt w]
puts $report [format "prm_registers %d" [llength $registers]]
puts $report [format "prm_max_fanout %d" $prm_max_fanout]
puts $report [format "prm_worst_slack_ps %.1f" $prm_worst]
puts $report [format "clone_below_ps %.1f" $threshold]
puts $report [format "worst_paths %d" [llength $ends]]
puts $report [format "worst_slack_ps %.1f" [get_property [lindex $ends 0] slack]]
puts $report [format "prm_in_worst_paths %d" $in_worst]
puts $report [format "cloned_registers %d" [dict size $clones]]
puts $report [format "%-64s %-8s %6s %6s %9s %9s %s" register role fanout_before fanout_after \
    slack_before_ps slack_after_ps worst_100]
dict for {name entry} $clones {
    lassign $entry fanout slack members
    set role original
    foreach member $members {
        lassign $member inst member_fanout
        puts $report [format "%-64s %-8s %6d %6d %9.1f %9.1f %s" [get_full_name [get_cells [$inst getName]]] \
            $role $fanout $member_fanout $slack [slack_ps $inst] [expr {[starts_worst $inst] ? "yes" : "no"}]]
        set role clone
    }
}
close $report

write_db $::env(OUT_DB)
