Signoff 07: record run of the frozen design with the new tree and of its ECO
=============================================================================

Signoff 07 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit db3d06f, with an empty build folder and
a home folder of its own: synthesis to GDS and the hand-off views of route 10 and of ECO 05, the project's checks of
both layouts, then ``signoff run signoff/awa.toml --record`` and ``signoff run signoff/awa_eco.toml --record``. The
make call took 86.9 minutes, exit 0: the build and the project's checks about 19, the sign-off of ``awa`` 35 and that
of ``awa_eco`` 33. The figures it wrote to ``runs/signoff.csv`` are committed from that clone.

The project's checks: 8 passed, 0 failed, 0 listed misses (``signoff/pending`` is empty). Among them the clock report
(19,477 pins) and the clock slew check:

.. code-block:: text

   PASS extracted/SS: insertion 355.6 ps (at most 380), skew 42.5 ps (at most 60) over 19477 pins
   PASS extracted/TT: insertion 274.3 ps (at most 380), skew 31.6 ps (at most 60) over 19477 pins
   PASS extracted/FF: insertion 226.0 ps (at most 380), skew 27.0 ps (at most 60) over 19477 pins
   PASS kit_update/SS: insertion 362.6 ps (at most 380), skew 43.3 ps (at most 60) over 19477 pins
   PASS func/SS/tree: worst 53.6 ps (at most 60) at clk_leaf_3_2_7/A, 0 of 26602 pins over, 0 without a slew
   PASS shift/SS/tree: worst 53.6 ps (at most 60) at clk_leaf_3_2_7/A, 0 of 26602 pins over, 0 without a slew
   PASS func/TT/tree: worst 44.5 ps (at most 60) at clkbuf_leaf_0_hclk/A, 0 of 26602 pins over, 0 without a slew
   PASS func/FF/tree: worst 43.0 ps (at most 60) at clkbuf_leaf_0_hclk/A, 0 of 26602 pins over, 0 without a slew
   PASS area: 391.3 um2 added to 13730.2 um2, 2.85% (at most 4%)

Sign-off
--------

.. code-block:: text

   signoff 1.6d: awa (block, asap7)
   PASS  electrical   13 of 13 items passed, 387 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  drc          3 of 3 items passed, 922 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  clocks       16 of 16 items passed, 2124 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff 1.6d: awa_eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 438 s
   PASS  electrical   13 of 13 items passed, 401 s
   PASS  slack        36 of 36 items passed, 422 s
   PASS  drc          3 of 3 items passed, 994 s
   PASS  ir           2 of 2 items passed, 1178 s
   PASS  clocks       16 of 16 items passed, 1991 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ====================  ====================  ====================
Figure (sign-off command)              awa                   awa_eco               release 1.0 (awa / awa_eco)
=====================================  ====================  ====================  ====================
setup slack, SS                        +51.9 ps              +31.3 ps              +35.9 / +21.7 ps
hold slack, FF                         +7.0 ps               +5.9 ps               +8.4 / +3.9 ps
cell area                              13,730.2 um2          14,121.5 um2 (1.028)  14,619.2 / 14,988.7 um2
power at the workload                  217.6 mW              218.2 mW              223.5 / 224.2 mW
static IR drop                         1.86%                 1.86%                 1.86% / 1.86%
mean clock arrival at SS               315.7 ps              322.9 ps              351.9 / 362.6 ps
clock skew / port skew, SS             37.2 / 18.1 ps        39.9 / 19.3 ps        47.4 / 23.8 ps (awa)
DRC markers judged / not judged        0 / 66,104            0 / 72,025            0 / 69,737 and 74,795
=====================================  ====================  ====================  ====================

The ECO level reads every corner with the kit update's wires. Against release 1.0, the new tree gives 16.0 ps more
setup margin on the frozen design and 9.6 ps more on the ECO, and costs 1.4 ps of hold margin on the frozen design
while giving 2.0 ps back on the ECO. The margin that the chip needs for hold is derived in the integration notes
(Hold at the chip). An earlier text here cited 4 to 6 ps from flat timing, which no run of the project measured.
The clock figures of this table are the sign-off command's own (mean arrival and skew over the registers it times); the project's clock report gives the latest pin.

This is a record run. Its release run, on commit b01278b with the same layout, is signoff 08.
