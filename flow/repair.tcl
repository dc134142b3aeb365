source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# PORTS
# Every switching port gets its own buffer next to the pin.
buffer_ports -inputs -outputs

# TIES
# Synthesis left one tie cell for each constant, which is split up here.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# ELECTRICAL
repair_design -slew_margin 20 -cap_margin 20

# SETUP
# Ideal clocks until the tree, so this is the slow corner's placed setup.
repair_timing -setup -setup_margin 10 -repair_tns 50
report_worst_slack -max
report_tns
report_design_area

# New cells join the supply nets.
global_connect

write_db $::env(OUT_DB)
