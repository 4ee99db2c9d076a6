name,figure,value
awa,bench_grant_latency,7
awa,bench_lanes,7
awa,bench_lock_rate,7
awa,bench_lock_rate_both,4.812
awa,bench_sustained_rate,2.734
awa,cell_area_um2,14322.7
awa,core_area_um2,34154.5
awa,die_area_um2,35006
awa,excepted_endpoints,662
awa,exceptions,11
awa,hold_slack_ns,0.004819
awa,lock_rate_per_lane,1
awa,max_delays_ns,10.952
awa,period_ns,0.952
awa,power_mw,144.737
awa,setup_slack_ns,0.06785
awa,synth_cells,83428
awa,timed_endpoints,94524
awa,wire_length_um,761140
awa_eco,bench_grant_latency,7
awa_eco,bench_lanes,7
awa_eco,bench_lock_rate,7
awa_eco,bench_lock_rate_both,4.812
awa_eco,bench_sustained_rate,2.734
awa_eco,cell_area_um2,14706.9
awa_eco,core_area_um2,34154.5
awa_eco,die_area_um2,35006
awa_eco,eco_cell_area_ratio,1.02683
awa_eco,excepted_endpoints,662
awa_eco,exceptions,11
awa_eco,hold_slack_ns,0.004999
awa_eco,lock_rate_per_lane,1
awa_eco,max_delays_ns,10.952
awa_eco,period_ns,0.952
awa_eco,power_mw,145.482
awa_eco,setup_slack_ns,0.040496
awa_eco,synth_cells,83428
awa_eco,timed_endpoints,94524
awa_eco,wire_length_um,771755
