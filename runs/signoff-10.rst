Signoff 10: release run of release 1.2
======================================

Signoff 10 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 99bdae0, with an empty build folder
and a home folder of its own. The layout stages are those of b07d788 (route 12 and ECO 07); the commits after
signoff 09's 2166ed9 add two report scripts and their make targets, which the build does not run, and change
documents and run records. The make call rebuilt synthesis to GDS and the hand-off views of both levels, ran the
project's checks of both layouts, then ``signoff run signoff/awa.toml --release`` and ``signoff run
signoff/awa_eco.toml --release``, which compare every recorded figure with signoff 09's record. It took 97.3 minutes,
exit 0, of which about 30 overlapped the local CI run of the same commit. The frozen and ECO DEFs it built are
byte-identical to signoff 09's.

A first start of this run, on commit 08f7943, stopped during detailed routing when the disk filled (``ODB-0172``,
no space left on device, writing a DEF); old build folders were removed and the run was started again from an empty
build folder on 99bdae0, which differs from 08f7943 only in the README and the records of route 12 and ECO 07.

The project's checks: 10 passed, 0 failed, 0 listed misses, with the same figures as in signoff 09:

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
   PASS equivalence awa synth: EQUIVALENT, exit 0, 34 s, 2379 MB
   PASS equivalence awa layout: EQUIVALENT, exit 0, 48 s, 489 MB
   PASS equivalence awa eco: EQUIVALENT, exit 0, 51 s, 565 MB
   10 passed, 0 failed, 0 listed misses

The hold-rule lines shown are the frozen layout's; the ECO layout's check printed the same two.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: awa (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  structure    7 of 7 items passed, 86 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  bench        16 of 16 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 226 s
   PASS  rtl          6 of 6 items passed, 414 s
   PASS  electrical   13 of 13 items passed, 477 s
   PASS  parasitics   3 of 3 items passed, 488 s
   PASS  slack        36 of 36 items passed, 495 s
   PASS  corners      11 of 11 items passed, 497 s
   PASS  lvs          7 of 7 items passed, 519 s
   PASS  crossings    10 of 10 items passed, 529 s
   PASS  power        4 of 4 items passed, 1060 s
   PASS  macros       15 of 15 items passed, 1092 s
   PASS  gatesim      24 of 24 items passed, 1177 s
   PASS  drc          3 of 3 items passed, 1191 s
   PASS  ir           2 of 2 items passed, 1222 s
   PASS  routing      6 of 6 items passed, 1255 s
   PASS  mutants      2 of 2 items passed, 1326 s
   PASS  exceptions   3 of 3 items passed, 2041 s
   PASS  clocks       16 of 16 items passed, 2042 s
   PASS  constrained  19 of 19 items passed, 2042 s
   PASS  sdc          21 of 21 items passed, 2042 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS awa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: awa_eco (block, asap7)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  design       14 of 14 items passed, 124 s
   PASS  grid         7 of 7 items passed, 127 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 378 s
   PASS  electrical   13 of 13 items passed, 378 s
   PASS  macros       15 of 15 items passed, 391 s
   PASS  slack        36 of 36 items passed, 395 s
   PASS  frozen       4 of 4 items passed, 398 s
   PASS  crossings    10 of 10 items passed, 404 s
   PASS  corners      14 of 14 items passed, 405 s
   PASS  rtl          6 of 6 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 547 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  gatesim      24 of 24 items passed, 867 s
   PASS  drc          3 of 3 items passed, 897 s
   PASS  power        4 of 4 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 993 s
   PASS  ir           2 of 2 items passed, 1063 s
   PASS  exceptions   3 of 3 items passed, 1665 s
   PASS  clocks       16 of 16 items passed, 1665 s
   PASS  constrained  19 of 19 items passed, 1665 s
   PASS  sdc          21 of 21 items passed, 1666 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS awa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines shown are the verdicts of every check, without their notes; the notes are those of signoff 09. The record
check (21 items on ``awa``, 22 on ``awa_eco``) compared the figures that signoff 09 recorded, and passed. These figures
are the same as signoff 09's to the last digit shown, so the build repeats from a clean checkout: setup +69.1 ps at SS
and hold +8.06 ps at FF on ``awa``, +33.6 ps and +6.50 ps on ``awa_eco`` with the kit update's wires, cell area
13,779.4 um2 and 14,133.6 um2 (ECO ratio 1.026), power 217.8 mW and 218.6 mW, static IR drop 1.86% on both, mean
clock arrival 315.6 ps and 322.3 ps at SS, 90,050 timed and 664 excepted endpoints, and 0 judged DRC markers (66,117
and 68,914 in the 14 stock rules that the command does not judge). ``runs/signoff.csv`` is left as signoff 09 wrote
it, since a release run records nothing.

With this run, commit 99bdae0 is release 1.2.
