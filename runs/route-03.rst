Route 03: the final layout on the evened tree
=============================================

Route 03 routes the tree of CTS 02 with the flow of route 02: the M5 blockage on the SRAM pin edges, repair on the
global routes, the detailed route on M1 to M7 with 8 threads, and a repair on extracted wires. The final stage then
fills every row with the kit's filler cells of each Vt, writes ``6_final.odb`` and ``6_final.def`` before any
extraction, and times both corners on the router's extraction. ASAP7's LEF has no antenna rules, so no antenna
repair ran.

====================================  ==============  ==============  ==============  ==============
Figure                                global route    after repair    routed          final
====================================  ==============  ==============  ==============  ==============
WNS, SS (ps)                          -49.2           19.1            20.9            21.3
TNS (ps)                              -349.6          0.0             0.0             0.0
hold WNS, SS and FF (ps)              -8.4            5.9             7.5             7.5
overflow over real tracks             0               0
over the adjusted capacity (tracks)   486             431
router markers                                                        1               1
wiring faults                                                         0
cells, no taps, fill or macros                                                        101,948
cell area, same (um2)                                                                 13,852.5
====================================  ==============  ==============  ==============  ==============

The repairs added 4,406 hold buffers after the tree, 2,664 on the global routes and 2,330 on extracted wires. The
first extraction read -4.9 ps of hold, and the repair's first round brought it to 7.5 ps. The worst setup path
runs within port A's release unit:

.. code-block:: text

   u_port_a.u_release.done_seen_drain[4]$_DFF_P_/QN  u_port_a.u_release.drain_count[26]$_DFF_P_/D   21.33

The one marker left is the M4 spacing between the obstructions of log macros 1 and 2 (route 02), which only the
macro step can mend. ``make gds`` streams the final DEF with KLayout, using the kit's layer map and its cell GDS
for the three Vt flavours read from the platform at run time. The three SRAM masters have no GDS in the kit and are
left as empty cells under the top cell ``awa``. The picture of the routed layout is ``build/flow/final.png``.

Latency meets 380 ps at every corner, also with the kit update's wire capacitance, and skew fails 60 ps at every
corner (CTS 02). Runtimes were 3 minutes for the tree and 3 to 5 minutes for each route on 8 threads.
