name,figure,value
wmp,bench_lanes,8
wmp,bench_latency_beyond_gate_cycles,15
wmp,bench_pair_interval_cycles,2
wmp,cell_area_um2,668709
wmp,core_area_um2,2.45936e+06
wmp,die_area_um2,2.54235e+06
wmp,die_aspect_ratio,1.20058
wmp,excepted_endpoints,2016
wmp,exceptions,16
wmp,hold_slack_ns,0.079342
wmp,max_delays_ns,11.904
wmp,pair_interval_at_8_lanes,2
wmp,period_ns,11.904
wmp,power_mw,66.6123
wmp,setup_slack_ns,0.129042
wmp,synth_cells,94743
wmp,timed_endpoints,27929
wmp,wire_length_um,2.80943e+06
wmp_lag2,bench_lanes,8
wmp_lag2,bench_latency_beyond_gate_cycles,15
wmp_lag2,bench_pair_interval_cycles,2
wmp_lag2,cell_area_um2,733192
wmp_lag2,core_area_um2,2.45936e+06
wmp_lag2,die_area_um2,2.54235e+06
wmp_lag2,die_aspect_ratio,1.20058
wmp_lag2,excepted_endpoints,2024
wmp_lag2,exceptions,16
wmp_lag2,hold_slack_ns,0.065841
wmp_lag2,max_delays_ns,11.904
wmp_lag2,pair_interval_at_8_lanes,2
wmp_lag2,period_ns,11.904
wmp_lag2,power_mw,70.152
wmp_lag2,setup_slack_ns,0.335305
wmp_lag2,synth_cells,104871
wmp_lag2,timed_endpoints,30094
wmp_lag2,wire_length_um,3.01842e+06
