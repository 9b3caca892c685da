name,figure,value
wmp,bench_lanes,8
wmp,bench_latency_beyond_gate_cycles,14
wmp,bench_pair_interval_cycles,2
wmp,cell_area_um2,652107
wmp,core_area_um2,2.45936e+06
wmp,die_area_um2,2.54235e+06
wmp,excepted_endpoints,1996
wmp,exceptions,16
wmp,hold_slack_ns,0.082358
wmp,max_delays_ns,11.904
wmp,pair_interval_at_8_lanes,2
wmp,period_ns,11.904
wmp,power_mw,65.4987
wmp,setup_slack_ns,-0.25089
wmp,synth_cells,96847
wmp,timed_endpoints,27837
wmp,wire_length_um,2.69612e+06
