name,figure,value
awa,bench_grant_latency,7
awa,bench_lanes,7
awa,bench_lock_rate,7
awa,bench_lock_rate_both,3.883
awa,bench_sustained_rate,2.726
awa,cell_area_um2,13779.4
awa,core_area_um2,34154.5
awa,die_area_um2,35006
awa,excepted_endpoints,664
awa,exceptions,11
awa,hold_slack_ns,0.008064
awa,lock_rate_per_lane,1
awa,max_delays_ns,10.952
awa,period_ns,0.952
awa,power_mw,217.785
awa,setup_slack_ns,0.069112
awa,synth_cells,80134
awa,timed_endpoints,90050
awa,wire_length_um,734109
awa_eco,bench_grant_latency,7
awa_eco,bench_lanes,7
awa_eco,bench_lock_rate,7
awa_eco,bench_lock_rate_both,3.883
awa_eco,bench_sustained_rate,2.726
awa_eco,cell_area_um2,14133.6
awa_eco,core_area_um2,34154.5
awa_eco,die_area_um2,35006
awa_eco,eco_cell_area_ratio,1.02571
awa_eco,excepted_endpoints,664
awa_eco,exceptions,11
awa_eco,hold_slack_ns,0.006503
awa_eco,lock_rate_per_lane,1
awa_eco,max_delays_ns,10.952
awa_eco,period_ns,0.952
awa_eco,power_mw,218.571
awa_eco,setup_slack_ns,0.033583
awa_eco,synth_cells,80134
awa_eco,timed_endpoints,90050
awa_eco,wire_length_um,743094
