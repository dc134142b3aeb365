source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use $dont_use_cells

# Timing-driven placement rebuffered the whole design at each of its
# checkpoints and had not finished after 80 minutes at this size, so timing
# is repaired after placement instead.
global_placement -routability_driven -density $place_density

# New cells join the supply nets.
global_connect

write_db $::env(OUT_DB)
