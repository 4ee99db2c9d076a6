run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synthesis-01,2026-12-24,bbb2cd1,synthesis,-669.7,,,,,20956.4,84772,eight lanes; clock out of reach (slot search); slack without wires; RTL of the working tree
synthesis-02,2026-12-24,bbb2cd1,synthesis,29.5,0.0,,,,20890.9,82145,eight lanes after the slot search was registered; slack without wires; RTL of the working tree
synthesis-02-lanes6,2026-12-24,bbb2cd1,synthesis,,,,,,20418.6,77072,six lanes from a copy of the package; timing not reported
synthesis-02-lanes7,2026-12-24,bbb2cd1,synthesis,,,,,,20692.6,80368,seven lanes from a copy of the package; timing not reported
floorplan-01,2026-12-24,bbb2cd1,floorplan,,,,,,21161.9,84772,synthesis 01; macro step stopped on a 6.36 um crossbar channel; south strip cut to 5.4 um; area from the LEF sizes
place-01,2026-12-24,bbb2cd1,place,-794.1,-796228.9,-11.5,129,,23574.7,99708,synthesis 01; slot search of port A (RTL); repair made flops SLVT; ideal clocks; cells and area without taps
place-01b,2026-12-24,bbb2cd1,place,-829.0,-995817.4,-11.5,100,,23593.1,99610,synthesis 01 with only LVT flops usable
floorplan-02,2026-12-24,bbb2cd1,floorplan,,,,,,21110.4,81816,interim netlist; group table inset derived (17.78 um) so no rows are dropped beside the tables
place-02,2026-12-24,bbb2cd1,place,-328.1,-45334.7,-10.2,163,,23457.4,95571,interim netlist; delay cell used as a buffer on the worst path
place-02b,2026-12-24,bbb2cd1,place,-62.8,-582.6,-11.7,353,,23279.5,94169,synthesis 02 with delay cells usable in placement (comparison)
place-02c,2026-12-24,bbb2cd1,place,-33.3,-419.1,-11.8,465,,23271.6,94005,synthesis 02 with delay cells barred in placement
place-03,2026-12-24,bc872e7,place,-39.6,-109.3,-11.7,453,,23325.9,94701,synthesis 02; south strip 8.1 um; floorplan check passes; early run fails sdc on scan port budgets
bench-01,2026-12-24,6e9ce2a,bench,,,,,,,,seven lanes; twelve runs pass in the sign-off bench check; lock_rate 7 grant_latency 7
mutants-01,2026-12-24,29208e9,mutants,,,,,,,,eight lanes; 24 of 30 caught (80%; bar 85%); control bar met
synthesis-03,2026-12-24,6e9ce2a,synthesis,187.9,0.0,,,,20730.5,80414,seven lanes; log appends counted from their register; slack without wires
place-04,2026-12-24,6e9ce2a,place,-128.8,-14430.6,-11.4,469,,23210.5,93369,seven lanes; command register to lane tags through the source choice
synthesis-04,2026-12-24,4eb1ca9,synthesis,,,,,,20912.7,82161,per-source lane adders; issued releases counted a cycle later
place-05,2026-12-24,4eb1ca9,place,-44.5,-998.7,-11.6,182,,23407.6,95783,within 5% of the period; floorplan check and early sign-off pass
cts-01,2026-12-24,cac0590,cts,3.7,0.0,5.1,,,23759.9,98144,RTL of the working tree; awa_port_issue as later committed in 87bb036 (80791 cells; placement -131.1 ps); tree builder from the south-west pin without the planned trunk and H-tree; SRAMs on register leaves
route-01,2026-12-24,cac0590,route,13.1,0.0,6.2,0,2439,,,cts-01 tree; figures on global routes; 2439 markers at the R0 SRAM pins entered from M5; not filled
route-02,2026-12-24,cac0590,route,37.1,0.0,7.6,0,1,24042.6,102914,M5 blockage on the SRAM pin edges; repair on extracted wires; one marker between log macros 1 and 2; clock skew 89.0 ps and latency 382.1 ps at SS; working tree RTL
cts-02,2026-12-24,cac0590,cts,5.0,0.0,4.9,,,23656.1,97148,cts-01 with the tree evened out once the SRAM pins are on it; working tree RTL
route-03,2026-12-24,cac0590,route,21.3,0.0,7.5,0,1,23964.8,101948,final layout and GDS; clock skew 81.6 ps at SS (bound 60); latency 370.1 ps (378.2 with the kit update); working tree RTL
eco-trial-01,2026-12-24,cac0590,eco,,,,,,,,route-03; 32709 banned cells swap for 470.6 um2 (3.40% of 13852.5); 4303 cells of types without another size (471.0 um2) need resynthesis; no SLVT scan flops
signoff-01,2026-12-24,cdbb7f5,signoff,31.6,,-51.3,,0,23964.8,101948,route-03 layout; SIGNOFF FAIL; 18 passed; failed bench coverage gatesim structure crossings ir slack clocks electrical record; hold misses only in shift (rst_pa_n); tb with uncommitted edits; 60 minutes
cts-03,2026-12-24,542e545,cts,35.4,0.0,7.5,0,1,15093.9,104728,trial on the place-05 flow's placement; planned trunk and H-tree; skew 50.7 ps and insertion 400.4 ps at SS after routing
power-01,2026-12-24,bbcf805,route,30.9,,25.4,,0,13162.0,93096,trial; M7 and M8 at 10.8 um; IR drop 1.855%; ports buffered; scan_en tree; resets held in shift; placement -83.3 ps
mutants-02,2026-12-24,787993e,mutants,,,,,,,,29 of 30 caught over all modules and 19 of 20 in control; coverage lines and branches 100%
route-04,2026-12-24,3d0f0f5,route,36.6,0.0,5.8,0,0,14744.5,98616,frozen RTL and outline through the CI flow; skew 59.3 ps; insertion 422.4 ps at SS (bound 380); 44.8 minutes
signoff-02,2026-12-24,3d0f0f5,signoff,49.1,,3.1,,0,14744.5,98616,whole run with --record on route-04; SIGNOFF FAIL; 26 passed; failed crossings (reset/hresetn) and clocks (slew 73.7 ps at TT); IR 1.855%; 60 minutes
cts-04,2026-12-24,f70b860,cts,,,,,,,,trials on route-04's placement; gates copied by count and span; taps by register weight; scan chains by leaf (hold buffers at the tree 5771 to 956); trunk rule at 0.16 um kept by the router
route-05,2026-12-24,d9ad749,route,26.7,0.0,8.6,0,0,14504.9,93583,first run after the freeze (AHB reset from stage 3) with the regional tree; insertion 392.0 ps at SS; skew 60.2 ps; 1781 hold buffers; gates SLVT; 8.6 minutes
route-06,2026-12-24,d9ad749,route,24.1,0.0,8.9,0,0,14619.2,94520,trunk rule kept and LVT gates; insertion 407.2 ps; skew 52.2 ps; every clock cell LVT; working tree later committed as 84ee62a
route-07,2026-12-24,d9ad749,route,64.3,0.0,8.8,0,0,14746.6,94894,third trunk buffer and sink slew 40 ps; insertion 416.4 ps; skew 57.8 ps; taken back
route-07b,2026-12-25,d9ad749,route,32.2,0.0,8.8,0,0,14616.6,94677,route-06 with an evening tolerance of 15 ps and delay buffers from BUFx4f; insertion 404.5 ps; skew 71.4 ps; taken back
eco-01,2026-12-25,8ddd0c0,eco,20.4,,2.4,,0,15038.3,,ECO stage on route-04's database with the kit update's wires; 34528 banned cells to 0; 293.8 um2 added (1.99%); sign-off's slack check alone
signoff-03,2026-12-25,84ee62a,signoff,,,,,0,14619.2,94520,whole run on route-08 from a clean checkout; 24 checks passed (lock to ir; crossings 10 of 10; IR 1.86%); clocks and later checks had not ended when recorded
route-08,2026-12-25,84ee62a,route,24.1,0.0,8.9,0,0,14619.2,94520,make signoff from a clean checkout; identical to route-06; insertion 407.2 ps; skew 52.2 ps; 2251 hold buffers; ECO on the same database 2.50%
clock-eco-01,2026-12-25,c91b29e,route,3.6,,8.6,0,0,,94662,trial on copies of route-08: tap delay chains and SRAM clock feeds sized again on extracted wires; insertion 373.6 ps SS (381.4 with the kit update); skew 35.5 ps; not adopted
signoff-04,2026-12-25,c91b29e,signoff,35.9,0.0,8.4,0,0,14619.2,94520,make signoff from a clean checkout; SIGNOFF PASS awa (28 passed); IR 1.86%; project checks: clock insertion 407.2 ps listed; routed netlist proof against the RTL inconclusive and replaced by the proof against the synthesized netlist
eco-02,2026-12-25,c91b29e,eco,9.2,0.0,11.0,,0,14984.0,98449,ECO on route-08's database with the kit update's wires; 35234 banned cells to 0; 364.8 um2 added (2.50%); router's extraction
signoff-eco-01,2026-12-25,2df54d3,signoff,15.5,0.0,5.0,,12,14984.0,98449,whole awa_eco sign-off on eco-02; SIGNOFF FAIL on drc alone (V0.M1.AUX.3 at 12 M1 patches over replacement cells); 28 checks passed
eco-03,2026-12-25,0f59c9a,eco,18.6,0.0,10.7,,0,14988.7,98465,ECO route from M2; no V0.M1.AUX.3 marker in the sign-off deck (drc check alone); 369.5 um2 added (2.53%); no wiring loop
signoff-eco-02,2026-12-25,0f59c9a,signoff,21.7,0.0,3.9,,0,14988.7,98465,whole awa_eco sign-off on eco-03; SIGNOFF PASS (29 checks); kit update's wires at every corner; IR 1.86%; area 1.025 of frozen
signoff-05,2026-12-25,2c9b215,signoff,35.9,0.0,8.4,0,0,14619.2,94520,make signoff SIGNOFF_ARGS=--release from a clean checkout; SIGNOFF PASS awa (29 passed; record 21 of 21 unchanged); project checks 7 passed with the clock insertion miss listed; 107.5 minutes for both levels
signoff-eco-03,2026-12-25,2c9b215,signoff,21.7,0.0,3.9,,0,14988.7,98465,release run of awa_eco in the same make call as signoff-05; SIGNOFF PASS (30 passed; record 22 of 22 unchanged); area 1.025 of frozen
cts-05,2026-12-25,9049c13,cts,9.9,0.0,5.6,,,13666.6,93423,fifth clock attempt: trials A to G of a tree built by location with equal depth on release 1.0's placement; trial G (four centre buffers; 64 sub-taps; branch and leaf levels) adopted; placement estimate 413.2 ps
route-09,2026-12-25,9049c13,route,41.9,0.0,8.8,0,0,13704.4,93781,trial G routed; insertion 356.0 ps at SS (362.9 ps with the kit update); skew 42.1 ps; worst tree slew 52.4 ps at SS; 1407 hold buffers; reproduced by the clean build of signoff 06
eco-04,2026-12-25,9049c13,eco,17.2,0.0,11.2,,0,14102.9,98106,ECO stage on route 09 at 4 threads; 35347 banned instances replaced; 398.5 um2 added (2.91%); kit update's wires on the router's extraction
signoff-06,2026-12-25,9049c13,signoff,47.9,0.0,7.0,0,1,13704.4,93781,record run of the first build with the new tree in a clean clone; project checks 8 passed; SIGNOFF FAIL awa (26 passed; electrical: 103 scan-enable pins at 430 ps behind a BUFx2; drc: one V0.M1.AUX.3 marker); record not kept
signoff-eco-04,2026-12-25,9049c13,signoff,,,,,0,14102.9,98106,record run of awa_eco on ECO 04 in the same clone; electrical failed on the same 103 pins; stopped by hand after 19 minutes at IR drop; record not kept
route-10,2026-12-25,db3d06f,route,47.7,0.0,8.9,0,0,13730.2,94014,route 09 with electrical repair after the timing repairs (test ports freed) and routing from M2; insertion 355.6 ps at SS (362.6 ps with the kit update); skew 42.5 ps; 1457 hold buffers; built by signoff 07
eco-05,2026-12-25,db3d06f,eco,19.0,0.0,11.1,,0,14121.5,98327,ECO stage on route 10 at 4 threads; 35355 banned instances replaced; 391.3 um2 added (2.85%); kit update's wires on the router's extraction
signoff-07,2026-12-25,db3d06f,signoff,51.9,0.0,7.0,0,0,13730.2,94014,make signoff SIGNOFF_ARGS=--record from a clean checkout; project checks 8 passed with none listed; SIGNOFF PASS awa (28 passed); clock 355.6 ps at SS (362.6 ps with the kit update); 86.9 minutes for both levels
signoff-eco-05,2026-12-25,db3d06f,signoff,31.3,0.0,5.9,,0,14121.5,98327,record run of awa_eco in the same make call as signoff-07; SIGNOFF PASS (29 passed); kit update's wires at every corner; IR 1.86%; area 1.028 of frozen
signoff-08,2026-12-26,b01278b,signoff,51.9,0.0,7.0,0,0,13730.2,94014,make signoff SIGNOFF_ARGS=--release from a clean checkout; project checks 8 passed with none listed; SIGNOFF PASS awa (29 passed; every figure of signoff 07's record matched); 89.8 minutes for both levels; release 1.1
signoff-eco-06,2026-12-26,b01278b,signoff,31.3,0.0,5.9,,0,14121.5,98327,release run of awa_eco in the same make call as signoff-08; SIGNOFF PASS (30 passed; every figure of signoff-eco-05's record matched); area 1.028 of frozen; release 1.1
hold-01,2026-12-26,db3d06f,hold,47.7,,8.9,,,13730.2,94014,delay cells of route 10 and ECO 05 against a 60 ps setup floor at SS: 1 under it on route 10 and 332 on ECO 05 (router's extraction); made with the check of 253093e
route-11,2026-12-26,253093e,route,61.4,0.0,10.0,0,0,13818.5,94391,hold repair by the setup-floor rule at every stage; setup margin 25 ps; 1629 delay cells and none under the floor; insertion 356.1 ps at SS (363.1 ps with the kit update); skew 43.1 ps; built by local CI
eco-06,2026-12-26,253093e,eco,35.9,0.0,12.0,,0,14247.2,98156,ECO stage on route 11 at 4 threads with the hold rule; setup margin 25 ps; 428.7 um2 added (3.10%); 3145 delay cells and none under the floor; built by local CI
hold-02,2026-12-26,253093e,signoff,69.7,,3.9,,,13818.5,94391,signoff run --only slack on route 11 (ECO 06: setup 44.2 ps and hold 4.09 ps); hold under release 1.1's; routed hold margins of 13 and 16 ps tried from route 11's tree and not kept (6.02 and 10.22 ps at FF on the clock checks' extraction for 237 and 896 um2 more)
route-12,2026-12-26,b07d788,route,69.1,0.0,8.1,0,0,13779.4,93849,hold rule on the clock checks' parasitics (routed margin 8 ps); 1087 delay cells and none under the floor; sign-off slack check +69.1 / +8.06 ps; insertion 356.0 ps at SS (363.0 ps with the kit update); built by local CI
eco-07,2026-12-26,b07d788,eco,33.6,0.0,6.5,,0,14133.6,96638,ECO on route 12 with the hold rule on the clock checks' parasitics (margin 7 ps); 354.3 um2 added (2.57%); 1629 delay cells and none under the floor; sign-off slack check +33.6 / +6.50 ps; built by local CI
signoff-09,2026-12-26,2166ed9,signoff,69.1,0.0,8.1,0,0,13779.4,93849,make signoff SIGNOFF_ARGS=--record from a clean checkout; project checks 10 passed with none listed (hold rule of both layouts included); SIGNOFF PASS awa (28 passed); route 12 rebuilt byte for byte; new record for the shift constraints (timed endpoints 90050; excepted 664); 115.4 minutes for both levels
signoff-eco-07,2026-12-26,2166ed9,signoff,33.6,0.0,6.5,,0,14133.6,96638,record run of awa_eco in the same make call as signoff-09; SIGNOFF PASS (29 passed); ECO 07 rebuilt byte for byte; kit update's wires at every corner; IR 1.86%; area 1.026 of frozen
signoff-10,2026-12-26,99bdae0,signoff,69.1,0.0,8.1,0,0,13779.4,93849,make signoff SIGNOFF_ARGS=--release from a clean checkout; project checks 10 passed with none listed; SIGNOFF PASS awa (29 passed; every figure of signoff 09's record matched); route 12 rebuilt byte for byte; 97.3 minutes for both levels; a first start on 08f7943 stopped when the disk filled; release 1.2
signoff-eco-08,2026-12-26,99bdae0,signoff,33.6,0.0,6.5,,0,14133.6,96638,release run of awa_eco in the same make call as signoff-10; SIGNOFF PASS (30 passed; every figure of signoff-eco-07's record matched); area 1.026 of frozen; release 1.2
power-02,2026-12-26,99bdae0,power,,,,,,13779.4,93849,signoff run --only power on the build of signoff 10 (release 1.2) at both levels; 217.785 and 218.571 mW as signoff 10; macro clock pins 107.4 mW; breakdown by kind and unit
route-13a,2026-12-26,17d7e3d,route,44.1,0.0,8.3,,0,13599.3,91829,trial a; macro clock gates as ICGx5 with the old tree; clock report fails (skew 66.8 ps at SS; 70.7 ps of slew at the 38 gates); power 145.7 mW frozen
route-13b,2026-12-26,7e8739b,route,38.2,0.0,8.4,,0,13914.9,93527,trial b; ICGx8DC gates and bank enables with the old tree; insertion 380.6 ps with the kit update; 61.8 ps of slew at 3 leaf inputs; power 142.3 mW frozen
route-13c,2026-12-26,17d7e3d,route,64.5,0.0,8.5,,0,13630.0,91924,trial c; macro gates alone as ICGx8DC with the old tree; skew 61.2 ps at SS
route-13d,2026-12-26,17d7e3d,route,89.6,0.0,6.9,,0,13604.3,91627,trial d; macro gates alone with shared sub-taps and BUFx24 branches; insertion 360.6 ps and skew 51.9 ps at SS
route-13,2026-12-26,c12c992,route,49.3,0.0,8.3,0,0,13916.6,93704,macro clock gates and bank enables with shared sub-taps; insertion 366.3 ps (373.3 ps with the kit update); skew 53.7 ps at SS; 1212 delay cells; router's extraction
eco-08,2026-12-26,c12c992,eco,30.0,0.0,7.8,,0,14413.9,97754,ECO on route 13; 497.3 um2 added (3.57%); 1603 delay cells and none under the floor; router's extraction
power-02b,2026-12-26,b79bd78,power,,,,,,13916.6,93704,signoff run --only power and ir on the cache build of b79bd78 (route 13 and ECO 08 as rebuilt by signoff 11) at both levels; 142.649 and 143.624 mW; IR 1.07%
signoff-11,2026-12-26,34b11a8,signoff,59.6,0.0,7.6,0,0,13916.6,93704,make signoff from a clean checkout; project checks 10 passed with none listed; the sign-off runs ran out of memory beside a CI run and were run again on the same build; SIGNOFF FAIL awa on record alone (28 passed; power and endpoints moved from release 1.2's record); power 142.65 mW; IR 1.07%; 32 minutes
signoff-eco-09,2026-12-26,34b11a8,signoff,35.9,0.0,6.5,,0,14413.9,97754,awa_eco of signoff 11 on ECO 08; SIGNOFF FAIL on record alone (29 passed); power 143.62 mW; IR 1.07%; area 1.0357 of frozen; 31 minutes
ci-20,2026-12-26,b79bd78,ci,,,,,,,,local .ci/run on a clean clone with an empty home; equivalence failed (its self-test found an inverter behind be_valid and stopped: fixed in dae078c); stopped by hand after 14 checks passed; once signoff 11's sign-off runs beside it had been killed for want of memory
ci-21,2026-12-26,dae078c,ci,,,,,,,,local .ci/run on a clean clone with an empty home; 20 passed; 0 failed; 0 listed; 33 minutes; run alone
bench-02,2026-12-27,d5bb9b8,bench,,,,,,,,twelve bench runs pass on c3f1a79 and d5bb9b8 (simulator build outside sign-off); replay and bypass fail on ff88acf; 128 KiB stream 5.536 granules a cycle (3.2); burst runs of a scratch bench: 18000 finished on d5bb9b8 and on c3f1a79
route-14p,2026-12-27,9e100a2,route,41.6,0.0,8.1,,0,14432.0,99299,trial; its ECO closed at +32.9 ps but added 591.4 um2 (4.10%); not kept after the burst runs found stalls of both ports
route-14a,2026-12-27,c3f1a79,route,58.6,0.0,8.2,,0,14395.1,97722,trial; its ECO missed setup by 30.4 ps on the OPEN's index compare against the pool; two ECO repair trials reached -31.0 and -32.7 ps
route-14,2026-12-27,d5bb9b8,route,44.6,0.0,8.4,,0,14370.2,97965,mended lane issue; insertion 367.2 ps (374.4 ps with the kit update); skew 52.0 ps at SS; 1050 delay cells; router's extraction
eco-09,2026-12-27,d5bb9b8,eco,28.8,0.0,7.2,,0,14878.7,101718,ECO on route 14; 508.4 um2 added (3.54%); 1560 delay cells and none under the floor; replacements cost 144 ps at SS; router's extraction
signoff-12,2026-12-27,092a440,signoff,46.9,0.0,6.6,,0,14370.2,97965,make all on a clean checkout of d5bb9b8 then project checks (10 passed) and signoff run --record on the checkout brought to 092a440; SIGNOFF PASS awa (28 passed); power 144.77 mW; IR 1.08%; 67 minutes
signoff-eco-10,2026-12-27,092a440,signoff,34.1,0.0,5.4,,0,14878.7,101718,awa_eco of signoff 12 on ECO 09 with --record from a copy of the checkout sharing the build; SIGNOFF PASS (29 passed); power 145.88 mW; IR 1.08%; area 1.0354 of frozen; 63 minutes
ci-22,2026-12-27,d4acfe8,ci,,,,,,,,local .ci/run on a clean clone with an empty home; 20 passed; 0 failed; 0 listed; 39 minutes; run alone
eco-trial-14a-1,2026-12-27,c3f1a79,eco,-31.0,,,,,,,ECO on a copy of trial 14a's database with the repair routing another round for any gain; setup not closed; not kept (see route-14)
eco-trial-14a-2,2026-12-27,c3f1a79,eco,-32.7,,,,,,,as eco-trial-14a-1 with a percent of period priced at ten percent of area; setup not closed; not kept (see route-14)
bench-03,2026-12-27,ca6fe72,bench,,,,,,,,locked replay test with next_group_case fails on 9fe6d58 and passes on ca6fe72 with the other eleven runs; 128 KiB stream 5.504; queue pace b + max(b 5) cycles for two groups; 7200 mixed bursts of both ports finished (4 of 4200 stopped on 9fe6d58); scratch bench not committed
route-15,2026-12-27,ca6fe72,route,50.6,0.0,8.3,0,0,14282.0,96428,next group held after a failure and stamp of an older next group; 83409 cells at synthesis; insertion 364.6 ps (371.8 ps with the kit update); skew 52.6 ps at SS; 1083 delay cells; router's extraction
eco-10,2026-12-27,ca6fe72,eco,27.4,0.0,5.3,,0,14630.9,99242,ECO on route 15; 348.9 um2 added (2.44%); recovery pass gave back 41.7 um2; 1545 delay cells and none under the floor; replacements cost 91 ps at SS; router's extraction
signoff-13,2026-12-27,5790a57,signoff,59.0,0.0,5.0,,0,14282.0,96428,make all on a clean checkout of ca6fe72 then signoff run --record on the checkout brought to 5790a57; SIGNOFF PASS awa (28 passed); power 144.65 mW; IR 1.37%; mutants 27/30 and 17/20; 52 minutes
signoff-eco-11,2026-12-27,5790a57,signoff,38.8,0.0,2.5,,0,14630.9,99242,awa_eco of signoff 13 on ECO 10 with --record after the frozen level's run; SIGNOFF PASS (29 passed); power 145.33 mW; IR 1.38%; area 1.0244 of frozen; 51 minutes
ci-23,2026-12-27,87ffc05,ci,,,,,,,,local .ci/run on a clean clone with an empty home; 20 passed; 0 failed; 0 listed; 36 minutes; run alone; layouts equal to signoff 13's in cells and area
ci-24,2026-12-27,d5a6690,ci,,,,,,,,local .ci/run on a clean clone with an empty home; 20 passed; 0 failed; 0 listed; 37 minutes; run alone; layouts equal to signoff 13's in cells and area
ci-25,2026-12-27,fe3deda,ci,,,,,,,,local .ci/run on a clean clone with an empty home; 21 passed; 0 failed; 0 listed; 56 minutes; run alone; open-hold passed and its self-test failed the bench on both faults; frozen layout equal to signoff 13's in cells and area; ECO added 348.9 um2 as in signoff 13
bench-04,2026-12-27,4d782fd,bench,,,,,,,,retry-hold bench fails on the lane issue of fd821cc at the retry's due cycle (32 failures over both ports) and passes all 972 points on 4d782fd; sign-off bench check 16 of 16; sustained_rate 2.734; lock_rate_both 4.812; 128 KiB stream 5.504
route-16,2026-12-28,fcf0cbd,route,58.1,0.0,5.9,0,0,14322.7,96715,retry-hold mend of 4d782fd; 83450 cells at synthesis; clock slew repair stage split one branch net (63.6 to 45.8 ps); insertion 370.1 ps (376.6 ps with the kit update); skew 56.8 ps at SS; router's extraction
eco-11,2026-12-28,fcf0cbd,eco,29.5,0.0,7.5,,0,14706.9,99838,ECO on route 16; 384.2 um2 added (2.68%); recovery pass gave back 32.4 um2; setup -200.7 ps after the replacements; router's extraction
signoff-14,2026-12-28,6fdce19,signoff,67.9,0.0,4.8,,0,14322.7,96715,make signoff SIGNOFF_ARGS=--record on the build of route 16 (make all at 4d782fd then at fcf0cbd); project's checks passed; SIGNOFF PASS awa (28 passed); power 144.74 mW; IR 1.08%; mutants 27/30 and 17/20; 93 minutes
signoff-eco-12,2026-12-28,6fdce19,signoff,40.5,0.0,5.0,,0,14706.9,99838,awa_eco of signoff 14 on ECO 11 with --record after the frozen level's run; SIGNOFF PASS (29 passed); power 145.48 mW; IR 1.08%; area 1.0268 of frozen; 91 minutes
