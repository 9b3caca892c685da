name,figure,value
wmp,bench_lanes,8
wmp,bench_latency_beyond_gate_cycles,15
wmp,bench_pair_interval_cycles,2
wmp,cell_area_um2,667282
wmp,core_area_um2,2.45936e+06
wmp,die_area_um2,2.54235e+06
wmp,die_aspect_ratio,1.20058
wmp,excepted_endpoints,2012
wmp,exceptions,16
wmp,hold_slack_ns,0.079136
wmp,max_delays_ns,11.904
wmp,pair_interval_at_8_lanes,2
wmp,period_ns,11.904
wmp,power_mw,66.4728
wmp,setup_slack_ns,0.402414
wmp,synth_cells,95357
wmp,timed_endpoints,27850
wmp,wire_length_um,2.78128e+06
wmp_lag2,bench_lanes,8
wmp_lag2,bench_latency_beyond_gate_cycles,15
wmp_lag2,bench_pair_interval_cycles,2
wmp_lag2,cell_area_um2,723130
wmp_lag2,core_area_um2,2.45936e+06
wmp_lag2,die_area_um2,2.54235e+06
wmp_lag2,die_aspect_ratio,1.20058
wmp_lag2,excepted_endpoints,1992
wmp_lag2,exceptions,16
wmp_lag2,hold_slack_ns,0.078803
wmp_lag2,max_delays_ns,11.904
wmp_lag2,pair_interval_at_8_lanes,2
wmp_lag2,period_ns,11.904
wmp_lag2,power_mw,69.5307
wmp_lag2,setup_slack_ns,0.298068
wmp_lag2,synth_cells,103705
wmp_lag2,timed_endpoints,30001
wmp_lag2,wire_length_um,2.94832e+06
