name,figure,value
wmp,bench_lanes,8
wmp,bench_latency_beyond_gate_cycles,15
wmp,bench_pair_interval_cycles,2
wmp,cell_area_um2,664794
wmp,core_area_um2,2.45936e+06
wmp,die_area_um2,2.54235e+06
wmp,die_aspect_ratio,1.20058
wmp,excepted_endpoints,1976
wmp,exceptions,16
wmp,hold_slack_ns,0.085851
wmp,max_delays_ns,11.904
wmp,pair_interval_at_8_lanes,2
wmp,period_ns,11.904
wmp,power_mw,66.696
wmp,setup_slack_ns,0.221901
wmp,synth_cells,94546
wmp,timed_endpoints,27903
wmp,wire_length_um,2.77792e+06
wmp_lag2,bench_lanes,8
wmp_lag2,bench_latency_beyond_gate_cycles,15
wmp_lag2,bench_pair_interval_cycles,2
wmp_lag2,cell_area_um2,726921
wmp_lag2,core_area_um2,2.45936e+06
wmp_lag2,die_area_um2,2.54235e+06
wmp_lag2,die_aspect_ratio,1.20058
wmp_lag2,excepted_endpoints,1972
wmp_lag2,exceptions,16
wmp_lag2,hold_slack_ns,0.079919
wmp_lag2,max_delays_ns,11.904
wmp_lag2,pair_interval_at_8_lanes,2
wmp_lag2,period_ns,11.904
wmp_lag2,power_mw,69.7006
wmp_lag2,setup_slack_ns,0.130774
wmp_lag2,synth_cells,104658
wmp_lag2,timed_endpoints,30062
wmp_lag2,wire_length_um,2.955e+06
