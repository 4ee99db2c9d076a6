Signoff 11: the macro clock gates and the bank's register enables, from a clean checkout
========================================================================================

Signoff 11 is ``make signoff`` on a clean clone of commit 34b11a8, with an empty build folder and a home folder of
its own. Its layouts are route 13 and ECO 08, whose stages are those of c12c992. The make call rebuilt synthesis to
GDS and the hand-off views of both levels in about 50 minutes and passed all 10 of the project's checks. Its two
sign-off runs were then killed by the kernel's out-of-memory handler, because a local CI run had been started on
the same machine beside them. The sign-off command was run again on the same build, one level after the other and
with nothing else running: ``signoff run signoff/awa.toml`` (32 minutes) and ``signoff run signoff/awa_eco.toml``
(31 minutes), without ``--record`` or ``--release``. The frozen and ECO DEFs are byte-identical to those of
the cache build of b79bd78 that power 02 and route 13 read.

The project's checks: 10 passed, 0 failed, 0 listed misses.

.. code-block:: text

   PASS hold_rule/func: no delay cell on a path under 60 ps of setup at SS
   PASS hold_rule/shift: no delay cell on a path under 60 ps of setup at SS
   PASS extracted/SS: insertion 366.3 ps (at most 380), skew 53.7 ps (at most 60) over 19477 pins
   PASS extracted/TT: insertion 285.1 ps (at most 380), skew 44.2 ps (at most 60) over 19477 pins
   PASS extracted/FF: insertion 233.5 ps (at most 380), skew 36.5 ps (at most 60) over 19477 pins
   PASS kit_update/SS: insertion 373.3 ps (at most 380), skew 54.9 ps (at most 60) over 19477 pins
   PASS func/SS/tree: worst 49.1 ps (at most 60) at clk_leaf_5_1_0/A, 0 of 27648 pins over, 0 without a slew
   PASS shift/SS/tree: worst 49.1 ps (at most 60) at clk_leaf_5_1_0/A, 0 of 27648 pins over, 0 without a slew
   PASS slvt_share: 5569 of 93704 cells SLVT (5.9%, at most 35.0%)
   PASS clock_gate_vt: 3061 clock gates, 0 not LVT
   PASS area: 497.3 um2 added to 13916.6 um2, 3.57% (at most 4%)
   PASS equivalence awa synth: EQUIVALENT, exit 0, 39 s, 2358 MB
   PASS equivalence awa layout: EQUIVALENT, exit 0, 56 s, 511 MB
   PASS equivalence awa eco: EQUIVALENT, exit 0, 91 s, 665 MB
   10 passed, 0 failed, 0 listed misses

The hold-rule lines shown are the frozen layout's; the ECO layout's check printed the same two.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: awa (block, asap7)
   PASS  bench        16 of 16 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  slack        36 of 36 items passed, 475 s
   PASS  gatesim      24 of 24 items passed, 835 s
   PASS  power        4 of 4 items passed, 860 s
   PASS  ir           2 of 2 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1028 s
   PASS  clocks       16 of 16 items passed, 1944 s
   FAIL  record       17 of 21 items passed, 0 s
   SIGNOFF FAIL awa (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   signoff 1.6d: awa_eco (block, asap7)
   PASS  bench        16 of 16 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  frozen       4 of 4 items passed, 381 s
   PASS  slack        36 of 36 items passed, 382 s
   PASS  power        4 of 4 items passed, 914 s
   PASS  gatesim      24 of 24 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  clocks       16 of 16 items passed, 1798 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       18 of 22 items passed, 0 s
   SIGNOFF FAIL awa_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check passed at both levels but ``record``, which compares a run's figures with those recorded in
``runs/signoff.csv`` by signoff 09, the record run of release 1.2, within 2%. The figures that moved are the ones
that the changes were made to move, or follow from the new netlist:

.. code-block:: text

   power_mw            142.65, recorded as 217.78 (within 4.36)
   timed_endpoints     92438, recorded as 90050 (within 1.8e+03)
   excepted_endpoints  662, recorded as 664 (within 0.02)
   wire_length_um      7.74e+05, recorded as 7.3411e+05 (within 1.47e+04)

On ``awa_eco`` the same four moved (power 143.62 against 218.57 mW, wire length 7.8807e+05 against 7.4309e+05 um),
and the area goal, retyped from route 13's cell area, reads 1.0357 (at most 1.04).

A new record is the record run of release 1.3, which this run is not, so both verdicts are SIGNOFF FAIL on
``record`` alone. ``signoff/pending`` is empty, as the locked list of pending rows allows no row for it.

=====================================  ==================  ==================
Figure (sign-off)                      awa                 awa_eco
=====================================  ==================  ==================
setup at SS, worst of both modes       +59.6 ps                +35.9 ps, kit update's wires
hold at FF / at SS                     +7.57 / +25.1 ps                +6.51 / +27.5 ps
power at the workload                  142.6 mW            143.6 mW
static IR drop                         1.07% (7.5 mV)      1.07% (7.5 mV)
cells, cell area                       93,704, 13,916.6    97,754, 14,413.9 um2
                                       um2
utilization with taps                  70.9%               72.4%
DRC (judged rules), LVS                0 markers, clean    0 markers, clean (7 of 7)
                                       (7 of 7)
timed / excepted endpoints             92,438 / 662        92,438 / 662
coverage, mutants                      100% / 100%, 29 of  same RTL
                                       30 and 19 of 20
=====================================  ==================  ==================

The worst setup path of the frozen design at SS (``make signoff-paths`` on this build) runs 59.6 ps from
``u_port_a.u_issue.status[7]`` to ``u_port_a.u_issue.cur_wait[1]`` through 21 cells and carries no delay cell; in
release 1.2 it ended at an SRAM address pin behind one. The mutant survivors are release 1.2's two (the reset value
of a slot's ``abort`` flag in port B, and ``~init_we`` stuck at 1 in a bank's release slot), answered by argument in
mutants 02.
