source [file dirname [info script]]/setup.tcl
read_db $::env(IN_DB)
read_sdc $::env(SDC_FUNC)
source [file dirname [info script]]/parasitics.tcl
set_dont_use $dont_use_cells

# Timing-driven placement rebuffered the whole design at each of its
# checkpoints and had not finished after 80 minutes at this size, so timing
# is repaired after placement instead.
# At the default density penalty growth of 1.05 a step, P14's placement
# diverged at iteration 430 and fell back to iteration 398 at 21.8%
# overflow. At 1.03 the same database converged to 10% overflow at
# iteration 778 with 4% less wire length (probe on P14's power-grid
# database).
global_placement -routability_driven -density $place_density -max_phi_coef 1.03

# New cells join the supply nets.
global_connect

write_db $::env(OUT_DB)
