source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)

# SCAN FLOPS
# Every DFFHQNx1 becomes its scan twin SDFHx1 under the same name. SE goes to
# scan_en, and SI stays open until the chains are stitched by location after
# placement. The masters differ in pins, so the flop is rebuilt in place.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "DFFHQNx1_ASAP7_75t_L"} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

set left [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
if {$left > 0} {
    error "$left flops without a scan twin remain"
}

# CLOCK GATE TEST ENABLES
# The clock gates that synthesis inferred have their test enable tied low.
# Each joins scan_en here, so that scan shift clocks the flops behind it; a
# tie cell left without a load goes with it.
set joined 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
        continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {!$tied} {
        continue
    }
    $enable disconnect
    $enable connect $scan_enable
    dict set tie_nets [$net getName] $net
    incr joined
}
foreach net [dict values $tie_nets] {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
        set name [$net getName]
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
        puts "tie cell without a load removed: $name"
    }
}
puts "clock gate test enables joined to scan_en: $joined"

write_db $::env(OUT_DB)
