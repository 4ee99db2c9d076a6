Signoff 08: release run of release 1.1
======================================

Signoff 08 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit b01278b, with an empty build folder and
a home folder of its own. The layout stages are those of db3d06f (route 10 and ECO 05); the commits after it change
documents and take out three procedures that nothing called. The make call rebuilt synthesis to GDS and the hand-off
views of both levels, ran the project's checks of both layouts, then ``signoff run signoff/awa.toml --release`` and
``signoff run signoff/awa_eco.toml --release``, which compare every recorded figure with signoff 07's record. It took
89.8 minutes, exit 0.

The project's checks: 8 passed, 0 failed, 0 listed misses, with the same figures as in signoff 07:

.. code-block:: text

   PASS extracted/SS: insertion 355.6 ps (at most 380), skew 42.5 ps (at most 60) over 19477 pins
   PASS extracted/TT: insertion 274.3 ps (at most 380), skew 31.6 ps (at most 60) over 19477 pins
   PASS extracted/FF: insertion 226.0 ps (at most 380), skew 27.0 ps (at most 60) over 19477 pins
   PASS kit_update/SS: insertion 362.6 ps (at most 380), skew 43.3 ps (at most 60) over 19477 pins
   PASS func/SS/tree: worst 53.6 ps (at most 60) at clk_leaf_3_2_7/A, 0 of 26602 pins over, 0 without a slew
   PASS shift/SS/tree: worst 53.6 ps (at most 60) at clk_leaf_3_2_7/A, 0 of 26602 pins over, 0 without a slew
   PASS area: 391.3 um2 added to 13730.2 um2, 2.85% (at most 4%)
   8 passed, 0 failed, 0 listed misses

Sign-off
--------

.. code-block:: text

   signoff 1.6d: awa (block, asap7)
   PASS  electrical   13 of 13 items passed, 321 s
   PASS  slack        36 of 36 items passed, 336 s
   PASS  lvs          7 of 7 items passed, 408 s
   PASS  drc          3 of 3 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  clocks       16 of 16 items passed, 2115 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS awa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: awa_eco (block, asap7)
   PASS  electrical   13 of 13 items passed, 418 s
   PASS  slack        36 of 36 items passed, 436 s
   PASS  frozen       4 of 4 items passed, 458 s
   PASS  drc          3 of 3 items passed, 1154 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  clocks       16 of 16 items passed, 2239 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS awa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared every figure that signoff 07 recorded and passed. These figures are the same as signoff
07's to the last digit shown, so the build repeats from a clean checkout: setup +51.9 ps at
SS and hold +7.0 ps at FF on ``awa``, +31.3 ps and +5.9 ps on ``awa_eco`` with the kit update's wires, cell area
13,730.2 um2 and 14,121.5 um2 (ECO ratio 1.028), power 217.6 mW and 218.2 mW, static IR drop 1.86% on both, mean
clock arrival 315.7 ps and 322.9 ps at SS, and 0 judged DRC markers (66,104 and 72,025 in the 14 stock rules that the
command does not judge). ``runs/signoff.csv`` is left as signoff 07 wrote it, since a release run records nothing.

With this run, commit b01278b is release 1.1.
