source [file dirname [info script]]/settings.tcl
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set_thread_count $threads

# LIBERTY
# SS times setup and FF times hold. The fakeram masters have a single
# typical view, which serves both corners under its own derate in the SDC.
set corner_tags {ss SS ff FF}
define_corners {*}[dict keys $corner_tags]
foreach vt {LVT SLVT} {
    foreach {corner tag} $corner_tags {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib] 0]
        }
    }
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
foreach master $macro_masters {
    foreach corner [dict keys $corner_tags] {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}
