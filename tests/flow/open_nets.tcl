# The open-net reading of flow/open_nets.tcl, and the mend's routing of the
# nets that threshold-voltage swaps leave without wires, on the flow
# scripts' gcd design routed at its RVT cells (a small routed block, built
# by tests/flow/flow.mk). Each session reads one database, as the flow's
# stages do, since a second SPEF read in a session keeps the first one's
# parasitics on nets that it does not name. The script stops with an error
# on the first figure that is not as expected.
#   STEP=check DB=... OPEN=0|some: the extracted database has no open net
#     and no net without wires, or some open nets.
#   STEP=edit: repair_timing's swaps to SLVT on the routed database, with
#     global routing in the session as in the mend, must leave exactly the
#     nets of the swapped cells without wires (written as swapped.odb, the
#     bad input of the check); the detailed router, as in the mend, must
#     then give every net wires again (written as rerouted.odb).
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(GCD_RESULTS)
set scratch $::env(SCRATCH)
source [file dirname [info script]]/../../flow/open_nets.tcl

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error "open nets: $message"
    }
    puts "open nets: $message, as expected"
}

read_db [expr {$::env(STEP) eq "check" ? $::env(DB) : "$results/5_2_route.odb"}]
if {$::env(STEP) eq "edit"} {
    read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
foreach vt {RVT SLVT} {
    foreach view [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
        read_liberty $view
    }
}
read_sdc $results/4_cts.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

if {$::env(STEP) eq "check"} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $scratch/[file rootname [file tail $::env(DB)]].spef
    write_spef $spef
    read_spef $spef
    set open [lindex [open_nets] 0]
    set unwired [nets_without_wires $block]
    set figures "[file tail $::env(DB)], [llength $open] open nets, [llength $unwired] nets without wires"
    if {$::env(OPEN) eq "0"} {
        expect {[llength $open] == 0 && [llength $unwired] == 0} $figures
    } else {
        expect {[llength $open] > 0 && [llength $open] == [llength $unwired]} $figures
    }
} elseif {$::env(STEP) eq "edit"} {
    global_route
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin 500 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
    set swapped 0
    set touched {}
    foreach inst [$block getInsts] {
        if {[dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
            continue
        }
        incr swapped
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]
                    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend touched [$net getName]
            }
        }
    }
    set unwired [lsort [nets_without_wires $block]]
    expect {$swapped > 0 && $unwired eq [lsort -unique $touched]} \
        "$swapped cells swapped, [llength $unwired] nets without wires, those of the swapped cells"
    write_db $scratch/swapped.odb
    detailed_route -output_drc $scratch/drc.rpt
    set unwired [nets_without_wires $block]
    expect {[llength $unwired] == 0 && [design_is_routed]} "routed again, [llength $unwired] nets without wires"
    write_db $scratch/rerouted.odb
} else {
    error "open nets: unknown step $::env(STEP)"
}
puts "OPEN NETS PASS"
