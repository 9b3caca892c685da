name,figure,value
wmp,bench_lanes,8
wmp,bench_latency_beyond_gate_cycles,15
wmp,bench_pair_interval_cycles,2
wmp,cell_area_um2,670772
wmp,core_area_um2,2.45936e+06
wmp,die_area_um2,2.54235e+06
wmp,die_aspect_ratio,1.20058
wmp,excepted_endpoints,2004
wmp,exceptions,16
wmp,hold_slack_ns,0.082348
wmp,max_delays_ns,11.904
wmp,pair_interval_at_8_lanes,2
wmp,period_ns,11.904
wmp,power_mw,67.0339
wmp,setup_slack_ns,0.196122
wmp,synth_cells,95268
wmp,timed_endpoints,27836
wmp,wire_length_um,2.8255e+06
wmp_lag2,bench_lanes,8
wmp_lag2,bench_latency_beyond_gate_cycles,15
wmp_lag2,bench_pair_interval_cycles,2
wmp_lag2,cell_area_um2,728608
wmp_lag2,core_area_um2,2.45936e+06
wmp_lag2,die_area_um2,2.54235e+06
wmp_lag2,die_aspect_ratio,1.20058
wmp_lag2,excepted_endpoints,2076
wmp_lag2,exceptions,16
wmp_lag2,hold_slack_ns,0.066215
wmp_lag2,max_delays_ns,11.904
wmp_lag2,pair_interval_at_8_lanes,2
wmp_lag2,period_ns,11.904
wmp_lag2,power_mw,69.7815
wmp_lag2,setup_slack_ns,0.066103
wmp_lag2,synth_cells,105025
wmp_lag2,timed_endpoints,30033
wmp_lag2,wire_length_um,2.99962e+06
