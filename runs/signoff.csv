name,figure,value
touba_demod,bench_lanes,1
touba_demod,bench_pilot_to_llr_cycles,26
touba_demod,bench_throughput_msym_s,52
touba_demod,cell_area_um2,1.51239e+06
touba_demod,core_area_um2,7.94783e+06
touba_demod,die_area_um2,8.073e+06
touba_demod,excepted_endpoints,43496
touba_demod,exceptions,25
touba_demod,hold_slack_ns,0.109288
touba_demod,max_delays_ns,103.9
touba_demod,period_ns,9.615
touba_demod,power_mw,301.418
touba_demod,setup_slack_ns,0.27809
touba_demod,synth_cells,120183
touba_demod,throughput_per_lane_msym_s,52
touba_demod,timed_endpoints,93713
touba_demod,wire_length_um,8.31448e+06
