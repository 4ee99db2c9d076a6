name,figure,value
awa,bench_grant_latency,7
awa,bench_lanes,7
awa,bench_lock_rate,7
awa,bench_lock_rate_both,3.883
awa,bench_sustained_rate,2.726
awa,cell_area_um2,14619.2
awa,core_area_um2,34154.5
awa,die_area_um2,35006
awa,excepted_endpoints,652
awa,exceptions,11
awa,hold_slack_ns,0.008375
awa,lock_rate_per_lane,1
awa,max_delays_ns,10.952
awa,period_ns,0.952
awa,power_mw,223.522
awa,setup_slack_ns,0.035927
awa,synth_cells,80134
awa,timed_endpoints,87637
awa,wire_length_um,738084
