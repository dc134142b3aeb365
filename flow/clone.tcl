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

# Scan inputs stay on the original, so only functional loads count.
proc functional_loads {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return [list {} {}]
    }
    lassign [loads $net] sinks buffers
    set functional {}
    foreach iterm $sinks {
        if {[[$iterm getMTerm] getName] ne "SI"} {
            lappend functional $iterm
        }
    }
    return [list $functional $buffers]
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc slack_ps {inst} {
    set slack [get_property [get_pins "[$inst getName]/QN"] slack_max]
    return [expr {$slack eq "INF" ? 1e6 : $slack}]
}

# STEERING REGISTERS
# Registers that steer many lane, tap or line-buffer inputs, by class. The
# lane's per-stage copies of the parameters are listed with the parameter
# registers they come from.
set steering_classes {
    parameter {
        u_seq.u_param_regs.prm_*
    }
    lane_parameter {
        u_seq.g_lane*.u_lane/s??_type* u_seq.g_lane*.u_lane/s??_hcoef* u_seq.g_lane*.u_lane/s??_vcoef*
        u_seq.g_lane*.u_lane/s??_set* u_seq.g_lane*.u_lane/s??_sel* u_seq.g_lane*.u_lane/s??_bd10*
        u_seq.g_lane*.u_lane/s??_cdef_bd10* u_seq.g_lane*.u_lane/s??_cdef_damping*
        u_seq.g_lane*.u_lane/s??_cdef_pri_raw* u_seq.g_lane*.u_lane/s??_cdef_sec_raw*
        u_seq.g_lane*.u_lane/u_*.s??_bd10* u_seq.g_lane*.u_lane/u_*.s??_damping*
        u_seq.g_lane*.u_lane/u_*.s??_pri_raw* u_seq.g_lane*.u_lane/u_*.s??_pri_strength*
        u_seq.g_lane*.u_lane/u_*.s??_sec_strength* u_seq.g_lane*.u_lane/u_*.s??_vcoef*
    }
    issue {
        u_seq.issue_* u_seq.g_lane*.issue_*
    }
    slot_select {
        u_seq.front_slot* u_seq.front_plane* u_seq.front_chroma* u_seq.cdef_slot_copy* u_seq.out_slot_copy*
    }
    ab_read {
        u_seq.rd_base* u_seq.rd_edge* u_seq.rd_line0* u_seq.rd_line1*
    }
    line_buffer {
        u_seq.u_rlb.tap_* u_seq.u_rlb.shift* u_seq.u_rlb.g_line_row*.shift_here* u_seq.u_rlb.*_row_take*
        u_seq.u_rlb.g_column_take*
    }
    box_front {
        u_seq.u_box_front.issue_* u_seq.u_box_front.line_end* u_seq.u_box_front.line_moved*
        u_seq.u_box_front.tag_* u_seq.u_box_front.s00_set*
    }
    cdef_front {
        u_seq.u_cdef_front.step_hot* u_seq.u_cdef_front.block_row_hot* u_seq.u_cdef_front.entry_*
        u_seq.u_cdef_front.block_dir* u_seq.u_cdef_front.shift_row* u_seq.u_cdef_front.issuing*
    }
}

proc register_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

set register_class {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [register_name $inst]
    foreach {class patterns} $steering_classes {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set register_class $inst $class
                break
            }
        }
        if {[dict exists $register_class $inst]} {
            break
        }
    }
}
foreach {class patterns} $steering_classes {
    if {[lsearch -exact [dict values $register_class] $class] < 0} {
        error "no register of class $class"
    }
}

# WORST PATHS
# Registers that start one of the 100 worst SS paths.
set worst_paths 100

proc worst_starts {} {
    set ends [find_timing_paths -path_delay max -scenes ss -group_path_count $::worst_paths \
        -endpoint_path_count 1 -sort_by_slack]
    set ends [lrange $ends 0 [expr {$::worst_paths - 1}]]
    set starts {}
    foreach path_end $ends {
        set pin [string map {\\ {}} [get_full_name [get_property $path_end startpoint]]]
        dict incr starts [expr {[string first / $pin] < 0 ? $pin : [file dirname $pin]}]
    }
    return [list [llength $ends] [get_property [lindex $ends 0] slack] $starts]
}

lassign [worst_starts] paths_before worst_before starts_before

# CLUSTERS
# Sinks are split at the median of their longer extent into groups of at
# most clone_fanout sinks, and a register gets at most max_copies of them.
# Every copy adds a load to the register's D net, so the copies are bounded
# and a register is only cloned while its D pin has d_margin ps of slack.
set clone_fanout 24
set max_copies 8
set d_margin 100.0

proc clusters {sinks parts} {
    if {$parts <= 1} {
        return [list $sinks]
    }
    set xs [lmap iterm $sinks {lindex [location $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [location $iterm] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [location $iterm] $axis] $iterm}]
    set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set left [expr {$parts / 2}]
    set cut [expr {[llength $sorted] * $left / $parts}]
    return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [clusters [lrange $sorted $cut end] [expr {$parts - $left}]]]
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
# A steering register is cloned when it has more than clone_fanout loads and
# its worst path lies within clone_window ps of the block's worst or below
# zero.
set clone_window 150.0
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set threshold [expr {max(0.0, $worst + $clone_window)}]
puts [format "steering registers %d, worst SS slack %.1f ps, cloning below %.1f ps" \
    [dict size $register_class] $worst $threshold]

set plan {}
set before {}
dict for {inst class} $register_class {
    lassign [functional_loads $inst] functional buffers
    set slack [slack_ps $inst]
    dict set before $inst [list [llength $functional] $slack]
    if {[llength $functional] <= $clone_fanout || $slack > $threshold} {
        continue
    }
    set d_slack [get_property [get_pins "[$inst getName]/D"] slack_max]
    if {$d_slack ne "INF" && $d_slack < $d_margin} {
        puts [format "%s not cloned, D slack %.1f ps" [register_name $inst] $d_slack]
        continue
    }
    set parts [expr {min($max_copies, ([llength $functional] + $clone_fanout - 1) / $clone_fanout)}]
    set groups [clusters $functional $parts]
    dict set plan [$inst getName] [list $inst $groups $buffers [llength $functional] $slack]
}
puts "registers to clone: [dict size $plan]"

# CLONING
# A clone copies the register's D, clock, scan enable and scan input, so it
# holds the same value in both modes. The scan chain stays on the original.
# The cluster nearest the original stays with it, and each other cluster gets
# a clone at its centroid. Buffers left without loads are removed.
# CLONE_REPORT_ONLY=1 reports the database as it is, without clones.
set report_only [expr {[info exists ::env(CLONE_REPORT_ONLY)] && $::env(CLONE_REPORT_ONLY)}]
set clones {}
if {$report_only} {
    set plan {}
}
# A group of more than eight loads takes the register at drive strength 4,
# the original as well as its clones. At strength 1 a copy with 20 loads had
# 130 to 140 ps from clock to output and 150 to 240 ps of slew.
set strong_above 8

proc strong_master {master} {
    set name [regsub {SDFHx[0-9]+} [$master getName] SDFHx4]
    set strong [[ord::get_db] findMaster $name]
    if {$strong eq "NULL"} {
        error "no master $name"
    }
    return $strong
}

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
    set members [list $inst]
    set copy 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set group_master [expr {[llength $group] > $strong_above ? [strong_master $master] : $master}]
        if {$index == $nearest} {
            set target $original_net
            if {$group_master ne $master} {
                $inst swapMaster $group_master
            }
        } else {
            incr copy
            set clone [odb::dbInst_create $block $group_master "${name}_clone$copy"]
            foreach pin {D CLK SE SI} {
                set pin_net [[$inst findITerm $pin] getNet]
                if {$pin_net ne "NULL"} {
                    [$clone findITerm $pin] connect $pin_net
                }
            }
            # A net named as its driver made the SPEF's internal nodes of the
            # net read as pins of that instance (STA-1652 in run P15).
            set target [odb::dbNet_create $block "${name}_clone${copy}_qn"]
            [$clone findITerm QN] connect $target
            lassign [centroid $group] x y
            $clone setLocation [expr {$x - [$group_master getWidth] / 2}] [expr {$y - [$group_master getHeight] / 2}]
            $clone setPlacementStatus PLACED
            lappend members $clone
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
    dict set clones $name [list [dict get $register_class $inst] $fanout $slack $members]
}

# LEGALIZATION
# The split nets can still miss the slew and capacitance limits, so the
# design is repaired electrically before the clones are legalized.
if {[dict size $clones]} {
    global_connect
    estimate_parasitics -placement
    repair_design
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

# REPORT
# A summary for each class, then each cloned register with its clones, their
# fanout and SS slack before and after cloning and whether they start one of
# the 100 worst SS paths, then every register that starts one of those paths
# before and after.
lassign [worst_starts] paths_after worst_after starts_after

proc starts_worst {inst} {
    return [dict exists $::starts_after [register_name $inst]]
}

set members_of {}
dict for {name entry} $clones {
    foreach member [lindex $entry 3] {
        dict set members_of $member [dict get $register_class [lindex [lindex $entry 3] 0]]
    }
}

set report [open $::env(REPORT_DIR)/cloning.rpt w]
puts $report [format "steering_registers %d" [dict size $register_class]]
puts $report [format "clone_below_ps %.1f" $threshold]
puts $report [format "worst_paths %d" $paths_after]
puts $report [format "worst_slack_before_ps %.1f" $worst_before]
puts $report [format "worst_slack_ps %.1f" $worst_after]
puts $report [format "cloned_registers %d" [dict size $clones]]
puts $report [format "clones %d" [expr {[llength [dict keys $members_of]] - [dict size $clones]}]]

puts $report ""
puts $report [format "%-16s %9s %12s %14s %9s %10s %9s" class registers max_fanout worst_slack_ps cloned \
    in_worst_before in_worst_after]
foreach {class patterns} $steering_classes {
    set count 0
    set max_fanout 0
    set class_worst 1e6
    set cloned 0
    set in_before 0
    set in_after 0
    dict for {inst register} $register_class {
        if {$register ne $class} {
            continue
        }
        lassign [dict get $before $inst] fanout slack
        incr count
        set max_fanout [expr {max($max_fanout, $fanout)}]
        set class_worst [expr {min($class_worst, $slack)}]
        incr cloned [dict exists $clones [$inst getName]]
        incr in_before [dict exists $starts_before [register_name $inst]]
    }
    dict for {member register} $members_of {
        if {$register eq $class} {
            incr in_after [starts_worst $member]
        }
    }
    dict for {inst register} $register_class {
        if {$register eq $class && ![dict exists $clones [$inst getName]]} {
            incr in_after [starts_worst $inst]
        }
    }
    puts $report [format "%-16s %9d %12d %14.1f %9d %10d %9d" $class $count $max_fanout $class_worst $cloned \
        $in_before $in_after]
}

puts $report ""
puts $report [format "%-72s %-14s %-8s %6s %6s %9s %9s %s" register class role fanout_before fanout_after \
    slack_before_ps slack_after_ps worst_100]
dict for {name entry} $clones {
    lassign $entry class fanout slack members
    set role original
    foreach inst $members {
        set after [llength [lindex [functional_loads $inst] 0]]
        puts $report [format "%-72s %-14s %-8s %6d %6d %9.1f %9.1f %s" [register_name $inst] $class $role \
            $fanout $after $slack [slack_ps $inst] [expr {[starts_worst $inst] ? "yes" : "no"}]]
        set role clone
    }
}

# Starts of the worst paths with the count of paths each starts, and for a
# steering register or clone its class and functional fanout. The fanout
# before cloning is kept from the candidate search.
foreach {label starts} [list before $starts_before after $starts_after] {
    puts $report ""
    puts $report "worst_starts_$label"
    dict for {name count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
        set class other
        set fanout -
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst $name]
        }
        if {$inst ne "NULL" && [dict exists $register_class $inst]} {
            set class [dict get $register_class $inst]
        } elseif {$inst ne "NULL" && [dict exists $members_of $inst]} {
            set class [dict get $members_of $inst]
        }
        if {$class ne "other"} {
            if {$label eq "before"} {
                set fanout [lindex [dict get $before $inst] 0]
            } else {
                set fanout [llength [lindex [functional_loads $inst] 0]]
            }
        }
        puts $report [format "  %-72s %-14s %6s %3d" $name $class $fanout $count]
    }
}
close $report

if {!$report_only} {
    write_db $::env(OUT_DB)
}
