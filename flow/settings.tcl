# RUN
# Results repeat exactly at one thread count; runs from P24 on use 14 of
# the machine's 15 cores, to shorten the wall-clock time of a layout.
set threads 14

# FLOORPLAN
set core_utilization 0.53
set core_aspect 1.6
set core_rows 827                     ;# outline of the RTL with the port mends of 86724af
set core_margin_y 2.16
set macro_west_offset 12.0
set macro_channel 10.0
set macro_orientation R180
set macro_halo 1.08
set macro_stack_gap 1.08              ;# um between the macros of a stacked pair
set channel_density 50
set macro_south_strip 4.32
set macro_mouth_depth 10.8
set macro_east_band 21.6
set mouth_density 67
set tap_distance 25
set pin_layers {M4 M5}

# POWER
set supply_layers {M8 M9}
set supply_pin_layer M9

# TIMING REPAIR
# Setup repair after the tree runs without a bound only within this distance
# of the clock. Farther off, the misses are long RTL paths, and at about
# 200,000 cells an unbounded repair_timing does not end within a run.
set setup_repair_window -150
# Threshold-voltage swaps on the routed database (ECO and mend) lift SS setup
# to this margin. Requirement 5 measures each lane stage's worst path from
# the block's worst path, and on run P22's final database (+10.0 ps after
# the swaps to 10 ps) three stages lay 156 to 162 ps from it. The margin
# also covers the drift of the ECO's routing (+0.1 ps in run P10, -1.9 ps
# in run P15, -15.9 ps in run P22 before the mend).
set eco_setup_margin 30.0

# ROUTING
# Memory in detailed routing follows the worker size, not the thread
# count (probe D1), so the router takes the same 14 threads.
set route_threads 14
set signal_layers {M2 M7}
set clock_layers {M6 M7}

# CLOCK TREE
set clock_wire_layers {M6 M7}         ;# clock wire estimate, as the trunk is routed
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_spacing 150                 ;# um between trunk buffers
set node_buffer BUFx16f_ASAP7_75t_SL
set tap_levels 4                      ;# four branches a level, 256 taps
set node_repeat_span 80               ;# um of wire to a child node without a repeater
set tap_buffer BUFx16f_ASAP7_75t_SL   ;# drives its gates directly
set clock_buffer BUFx16f_ASAP7_75t_SL ;# free-register groups, pclk tree, padding
set clock_gate ICGx5_ASAP7_75t_SL
set gate_group_size 16                ;# registers below one clock gate
set gate_group_span 20                ;# um on either side of a gate's group
set sram_advance_ps 30.0              ;# SRAM clock ahead of the registers' mean
set sram_rounds 3                     ;# measured corrections of the SRAM feeds
set sram_feed_span 50                 ;# um from an SRAM clock pin to the buffer that feeds it
set scan_gate_penalty 6.0             ;# um added to a scan hop that leaves its clock gate
set scan_revisit 400                  ;# chain places between two visits of one tap

# PLACEMENT
# The placer's target density. At the platform's 0.60 the cells filled 0.58
# of the free area (macros, halos and soft blockages aside), so P12's
# placement diverged and fell back to iteration 289 at 60% overflow, and a
# first try of P13 (4abf668) ended at 3.6 times its lowest wire length with
# long-wire buffers on the worst paths. 0.70 leaves the 80% of free space that the placer itself
# suggests (GPL-1008: 0.7126).
set place_density 0.70
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* OA222x2_ASAP7* AO221x1_ASAP7* DFFHQx4* DFFLQx4*}
