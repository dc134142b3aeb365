yosys -import

set lib_dir $::env(LIB_DIR)
set out_dir $::env(OUT_DIR)
set cell_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123 SIMPLE_LVT_SS_nldm_211120} {
    lappend cell_libs $lib_dir/asap7sc7p5t_$group.lib
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQN* DFFASRHQNx1*} {
    lappend dont_use_args -dont_use $pattern
}

proc count_cells {top} {
    global cell_libs liberty_args dont_use_args lib_dir out_dir
    design -reset
    foreach lib $cell_libs {
        read_liberty -lib $lib
    }
    read_slang --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL)
    hierarchy -check -top $top

    # The arithmetic leaves are counted by their own reports, so they stay black boxes here.
    foreach leaf {cdlr_cdef_filter cdlr_wiener cdlr_sgr_box cdlr_sgr_combine cdlr_dir_core cdlr_absdiff} {
        blackbox ${leaf}*
    }
    setattr -mod -set keep_hierarchy 1 *

    synth -top $top -booth -noabc
    chformal -remove
    delete t:\$print
    dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
    opt
    abc -D 800 {*}$liberty_args {*}$dont_use_args
    opt_clean
    tee -o $out_dir/cells_$top.rpt stat {*}$liberty_args
}

count_cells cdlr_seq
count_cells cdlr_dir_search
