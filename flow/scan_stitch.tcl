source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_tie {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

# The net behind a port's input buffer, or the port net while it has none.
proc buffered_input {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# CLOCK DOMAINS
# Flops are collected per clock port through the clock gates and any buffer
# on the clock net, so a flop behind a unit's ICG belongs to its root clock.
proc clock_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            lappend flops {*}[clock_flops [[$inst findITerm GCLK] getNet]]
        } elseif {[is_buffer $inst]} {
            lappend flops {*}[clock_flops [[$inst findITerm Y] getNet]]
        }
    }
    return $flops
}

set core_flops [clock_flops [[port clk] getNet]]
set apb_flops [clock_flops [[port pclk] getNet]]
set all_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend all_flops $inst
    }
}
if {[llength $core_flops] + [llength $apb_flops] != [llength $all_flops]} {
    error "[llength $all_flops] scan flops, but [llength $core_flops] on clk and [llength $apb_flops] on pclk"
}
foreach inst $all_flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] already has a scan input"
    }
}

# SCAN ENABLE
# Every scan flop and every clock gate must see scan_en through the port's
# buffer tree. A test enable found elsewhere is moved onto that tree.
proc on_scan_enable {net enable_net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {$net eq $enable_net}]
        }
        set source [driver $net]
        if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
            return 0
        }
        set net [[[$source getInst] findITerm A] getNet]
    }
    return 0
}

set enable_port_net [[port scan_en] getNet]
set enable_net [buffered_input [port scan_en]]
set moved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || ![on_scan_enable $net $enable_port_net]} {
        puts "test enable off scan_en: [$inst getName]/SE"
        $enable disconnect
        $enable connect $enable_net
        incr moved
    }
}
puts "test enables moved onto scan_en: $moved"

# CHAIN ORDER
# The flops of a domain are cut into vertical strips of equal count, one a
# chain, west to east. Each strip runs north in its western half and back
# south in its eastern half, in bands of eight rows walked alternately east
# and west, so both ends of a chain lie near the south edge and its ports.
# The clock tree stage orders each chain's flops again by tap and clock gate.
set band_height [expr {round(8 * 0.27 * $dbu)}]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops band_height north} {
    set banded {}
    foreach inst $flops {
        lassign [center $inst] x y
        set band [expr {$y / $band_height}]
        if {!$north} {
            set band [expr {-$band}]
        }
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend banded [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc strips {flops count band_height} {
    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [center $inst] 0] $inst]
    }
    set by_x [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * [llength $by_x] / $count}]
        set strip [lrange $by_x $start [expr {$end - 1}]]
        set half [expr {([llength $strip] + 1) / 2}]
        set west [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height 1]
        set east [serpentine [lrange $strip $half end] $band_height 0]
        lappend chains [concat $west $east]
        set start $end
    }
    return $chains
}

# Each strip goes to the chain whose scan_in pin is next in the same order.
proc chains_by_pin {indices} {
    set by_x {}
    foreach chain $indices {
        lappend by_x [list [[[port "scan_in\[$chain\]"] getBBox] xMin] $chain]
    }
    return [lmap item [lsort -integer -index 0 $by_x] {lindex $item 1}]
}

# SYNCHRONIZERS
# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out as well as the second stage. The last flop that is not
# one moves to the end.
proc end_clear_of_synchronizers {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *sync_stage1* [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

set layout {}
foreach {clock flops indices} [list \
    clk $core_flops {0 1 2 3 4 5 6 7 8 9 10 11 12 13} \
    pclk $apb_flops {14 15}] {
    foreach chain [chains_by_pin $indices] strip [strips $flops [llength $indices] $band_height] {
        dict set layout $chain [list $clock [end_clear_of_synchronizers $strip]]
    }
}

# STITCHING
# SDFHx1 has only QN, so each flop's SI takes the inverted output of the flop
# before it and the chain inverts at every stage.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

proc port_buffer {bterm master name} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMax]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drop_tie {net} {
    set source [driver $net]
    if {$source ne "NULL" && [is_tie [$source getInst]] && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$source getInst]
        if {[llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-5s %6s  %s %s" chain clock length first last]
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [dict get $layout $chain] clock flops

    set scan_in [port "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set net [buffered_input $scan_in]
    if {$net eq [$scan_in getNet]} {
        if {[llength [$net getITerms]] > 0} {
            error "scan_in\[$chain\] already drives logic"
        }
        set buffer [port_buffer $scan_in $buffer_master "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm Y] connect $net
    }

    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # The RTL ties scan_out low. The tie goes, and the port buffer, or a new
    # one, takes the last flop's output.
    set scan_out [port "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set source [driver $out_net]
    if {$source ne "NULL" && [is_buffer [$source getInst]]} {
        set buffer [$source getInst]
        set tie_net [[$buffer findITerm A] getNet]
        set tie [driver $tie_net]
        if {$tie eq "NULL" || ![is_tie [$tie getInst]]} {
            error "scan_out\[$chain\] is not tied low"
        }
        [$buffer findITerm A] disconnect
        drop_tie $tie_net
    } else {
        drop_tie $out_net
        if {[driver $out_net] ne "NULL"} {
            error "scan_out\[$chain\] is driven by [[[driver $out_net] getInst] getName]"
        }
        set buffer [port_buffer $scan_out $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $out_net
    }
    [$buffer findITerm A] connect $net

    set first [string map {\\ {}} [[lindex $flops 0] getName]]
    set last [string map {\\ {}} [[lindex $flops end] getName]]
    puts $report [format "%-5d %-5s %6d  %s %s" $chain $clock [llength $flops] $first $last]
}
close $report

# LEGALIZATION AND REPAIR
# The scan ports lie close together on the south edge, so the net from a
# port to the far end of its strip can run across half the block.
global_connect
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)
