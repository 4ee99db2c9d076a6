Signoff 09: record run of route 12 and ECO 07 (hold repair by the setup-floor rule)
===================================================================================

Signoff 09 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 2166ed9, with an empty build folder
and a home folder of its own: synthesis to GDS and the hand-off views of route 12 and of ECO 07, the project's checks
of both layouts, then ``signoff run signoff/awa.toml --record`` and ``signoff run signoff/awa_eco.toml --record``. The
layout stages are those of b07d788; the frozen DEF and the ECO DEF it built are byte-identical to those of the local
CI run of 2500862. The make call took 115.4 minutes, exit 0: the build about 30, the project's checks 13, the
sign-off of ``awa`` 38 and that of ``awa_eco`` 38. The figures it wrote to ``runs/signoff.csv`` are committed from
that clone. A new record was needed because the shift constraints of 2fd6dc8 move two recorded figures (timed and
excepted endpoints) past the record check's 2%.

The project's checks: 10 passed, 0 failed, 0 listed misses (``signoff/pending`` is empty), the hold-rule check of
both layouts among them:

.. code-block:: text

   PASS hold_rule/func: no delay cell on a path under 60 ps of setup at SS
   PASS hold_rule/shift: no delay cell on a path under 60 ps of setup at SS
   PASS extracted/SS: insertion 356.0 ps (at most 380), skew 43.1 ps (at most 60) over 19477 pins
   PASS extracted/TT: insertion 274.8 ps (at most 380), skew 32.3 ps (at most 60) over 19477 pins
   PASS extracted/FF: insertion 226.5 ps (at most 380), skew 27.4 ps (at most 60) over 19477 pins
   PASS kit_update/SS: insertion 363.0 ps (at most 380), skew 43.9 ps (at most 60) over 19477 pins
   PASS func/SS/tree: worst 52.5 ps (at most 60) at clk_leaf_3_2_7/A, 0 of 26602 pins over, 0 without a slew
   PASS shift/SS/tree: worst 52.5 ps (at most 60) at clk_leaf_3_2_7/A, 0 of 26602 pins over, 0 without a slew
   PASS slvt_share: 10712 of 93849 cells SLVT (11.4%, at most 35.0%)
   PASS area: 354.3 um2 added to 13779.4 um2, 2.57% (at most 4%)
   SCAN PASS 16 chains, 2656 shifts
   PASS equivalence awa synth: EQUIVALENT, exit 0, 41 s, 2461 MB
   PASS equivalence awa layout: EQUIVALENT, exit 0, 58 s, 508 MB
   PASS equivalence awa eco: EQUIVALENT, exit 0, 63 s, 481 MB
   10 passed, 0 failed, 0 listed misses

The two hold-rule lines shown are the frozen layout's; the ECO layout's check (``eco-hold-rule``) printed the same two.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: awa (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  placement    4 of 4 items passed, 68 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  bench        16 of 16 items passed, 134 s
   PASS  crossings    10 of 10 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  rtl          6 of 6 items passed, 404 s
   PASS  parasitics   3 of 3 items passed, 483 s
   PASS  electrical   13 of 13 items passed, 483 s
   PASS  slack        36 of 36 items passed, 494 s
   PASS  corners      11 of 11 items passed, 496 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  power        4 of 4 items passed, 921 s
   PASS  macros       15 of 15 items passed, 1047 s
   PASS  gatesim      24 of 24 items passed, 1052 s
   PASS  routing      6 of 6 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 1183 s
   PASS  ir           2 of 2 items passed, 1241 s
   PASS  mutants      2 of 2 items passed, 1284 s
   PASS  exceptions   3 of 3 items passed, 2252 s
   PASS  clocks       16 of 16 items passed, 2252 s
   PASS  constrained  19 of 19 items passed, 2253 s
   PASS  sdc          21 of 21 items passed, 2253 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff 1.6d: awa_eco (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 89 s
   PASS  size         2 of 2 items passed, 117 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  structure    7 of 7 items passed, 142 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 157 s
   PASS  bench        16 of 16 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 324 s
   PASS  parasitics   3 of 3 items passed, 393 s
   PASS  electrical   13 of 13 items passed, 394 s
   PASS  slack        36 of 36 items passed, 421 s
   PASS  corners      14 of 14 items passed, 441 s
   PASS  frozen       4 of 4 items passed, 459 s
   PASS  macros       15 of 15 items passed, 492 s
   PASS  crossings    10 of 10 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  rtl          6 of 6 items passed, 814 s
   PASS  routing      6 of 6 items passed, 996 s
   PASS  power        4 of 4 items passed, 1159 s
   PASS  gatesim      24 of 24 items passed, 1161 s
   PASS  mutants      2 of 2 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1187 s
   PASS  ir           2 of 2 items passed, 1332 s
   PASS  exceptions   3 of 3 items passed, 2052 s
   PASS  clocks       16 of 16 items passed, 2053 s
   PASS  constrained  19 of 19 items passed, 2053 s
   PASS  sdc          21 of 21 items passed, 2054 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The lines shown are the verdicts of every check, without their notes. Among the notes: figures that touch the
SRAMs' typical-only timing and power views are estimates; the DRC deck ran on 76 of the die's 378 windows; the
equivalence checks compare with ``scan_en`` and ``test_mode`` at 0 and leave out the scan outputs; mutants 24 and 91
survive, as in signoff 07.

=====================================  ====================  ====================  ======================
Figure (sign-off command)              awa                   awa_eco               release 1.1 (awa / awa_eco)
=====================================  ====================  ====================  ======================
setup slack, SS                        +69.1 ps              +33.6 ps              +51.9 / +31.3 ps
hold slack, FF                         +8.06 ps              +6.50 ps              +7.0 / +5.9 ps
cell area                              13,779.4 um2          14,133.6 um2 (1.026)  13,730.2 / 14,121.5 um2
power at the workload                  217.8 mW              218.6 mW              217.6 / 218.2 mW
static IR drop                         1.86%                 1.86%                 1.86% / 1.86%
mean clock arrival at SS               315.6 ps              322.3 ps              315.7 / 322.9 ps
clock skew / port skew, SS             37.6 / 18.0 ps        39.1 / 18.7 ps        37.2 / 18.1, 39.9 / 19.3 ps
timed / excepted endpoints             90,050 / 664          90,050 / 664          87,785 / 652
wire length                            734,109 um            743,094 um            732,319 / 743,690 um
DRC markers judged / not judged        0 / 66,117            0 / 68,914            0 / 66,104 and 72,025
=====================================  ====================  ====================  ======================

The ECO level reads every corner with the kit update's wires. Against release 1.1 the hold repair by the setup-floor
rule gives 17.2 ps more setup margin and 1.09 ps more hold margin on the frozen design (recorded 6.975 ps against
8.064 ps), and 2.3 ps and 0.57 ps more on the ECO, with 49.2 um2 more cell area on the frozen design and 37.0 um2
less added by the ECO (2.57% against 2.85%). The timed and excepted endpoints rise with the shift constraints of 2fd6dc8, which hold ``scan_en`` at the
scan flops' enable pins and so clock every register in shift.

The two worst setup paths at SS of each level, from the sign-off command's path reports of this run, and the delay
cells of both layouts with their area, are in the records of route 12 and ECO 07.

This is a record run. Its release run, signoff 10, ran on commit 99bdae0, which carries this record, and matched
every figure.
