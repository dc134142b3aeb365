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

write_db $::env(OUT_DB)
