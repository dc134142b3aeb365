source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)

set final_dir [file dirname $::env(OUT_DB)]
file mkdir $final_dir

# FILL
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires over them. Each flavour has its own, since a gap is
# filled to match the implant of the cells beside it.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement -verbose

# DATABASE AND LAYOUT
write_db $::env(OUT_DB)
write_def $final_dir/cdlr.def

# NETLIST
# Fillers and taps have no logic and are left out of the netlist.
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $final_dir/cdlr.v

# PARASITICS
# Extraction drops the router's patches from the database in memory, so it
# comes after the database and the DEF are written.
source [file dirname [info script]]/parasitics.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/cdlr.spef
if {![file exists $final_dir/cdlr.spef]} {
    error "no SPEF was written, so the database holds no routing"
}

# OPEN NETS
# No loaded net of the final database may miss a pin in its extraction.
# The list goes to reports/final_open_nets.rpt.
foreach corner {ss ff} {
    read_spef -corner $corner $final_dir/cdlr.spef
}
source [file dirname [info script]]/open_nets.tcl
lassign [open_nets] open_list unloaded
set report [open $::env(REPORT_DIR)/final_open_nets.rpt w]
puts $report "open_nets [llength $open_list] {$open_list}"
puts $report "unloaded_drivers_unannotated $unloaded"
close $report
if {[llength $open_list]} {
    file rename -force $::env(OUT_DB) $::env(OUT_DB).open
    error "[llength $open_list] nets of the final database miss a pin in its extraction: [lrange $open_list 0 9]"
}
