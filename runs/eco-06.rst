ECO 06: the kit-update ECO on route 11
======================================

ECO 06 is the ECO stage of commit 253093e on route 11, made by the same CI run at 4 threads. It repairs setup to 25 ps
(5 ps before) and hold to 12 ps (8 ps before), and its hold repair follows the same rule as the flow, on the kit
update's wires.

========================================  ======================  ======================
Figure                                    ECO 05 (on route 10)    ECO 06 (on route 11)
========================================  ======================  ======================
frozen cell area (um2)                    13,730.2                13,818.5
frozen setup SS / hold FF, kit update     38.5 / 8.9              41.8 / 10.2
swaps / remaps (um2)                      152.6 / 156.4           150.7 / 155.9
area recovery (um2)                       -53.0                   0.0
repair (um2)                              135.3                   122.1
added area                                391.3 um2, 2.85%        428.7 um2, 3.10%
setup WNS SS, router's extraction (ps)    19.0                    35.9
hold WNS FF, router's extraction (ps)     11.1                    12.0
delay cells, under 60 ps of setup at SS   5,575, 332              3,145, 0 (both modes)
router violations, wiring faults          0, 0                    0, 0
========================================  ======================  ======================

Area recovery gives nothing back now, because it keeps the 25 ps setup margin and the remapped design starts at
-91 ps. The hold rule's three passes took out 5 cells under the floor and 1,789, 162 and 4 spare ones, and placed 18, 17
and 4. 451 ends lie under 60 ps of setup at SS, none with a delay
cell on its worst path. The two worst paths, ``u_port_a.u_slots.state[165]`` from ``u_recovery.walk_slot[5]`` and
``u_port_b.u_issue.cur_next[28]`` from ``cur_next[3]``, have 35.9 ps each and carry no delay cell. The ECO's area goal
in ``signoff/awa_eco.toml`` divides by 13,818.5 um2, route 11's frozen cell area, since 253093e. Sign-off has not been
run on ECO 06.
