name,figure,value
cdlr,bench_busy_cycles,49390
cdlr,bench_lanes,1
cdlr,bench_latency_cdef,24
cdlr,bench_latency_sgr,24
cdlr,bench_latency_wiener,24
cdlr,bench_out_pixels,48384
cdlr,cell_area_um2,32310.2
cdlr,core_area_um2,66664
cdlr,die_area_um2,69515.6
cdlr,excepted_endpoints,5488
cdlr,exceptions,14
cdlr,hold_slack_ns,-0.015324
cdlr,lane_efficiency,0.979632
cdlr,latency_sgr_vs_cdef,0
cdlr,latency_wiener_vs_cdef,0
cdlr,max_delays_ns,1
cdlr,period_ns,1
cdlr,power_mw,116.884
cdlr,setup_slack_ns,-0.034905
cdlr,synth_cells,160529
cdlr,timed_endpoints,153016
cdlr,wire_length_um,1.42968e+06
