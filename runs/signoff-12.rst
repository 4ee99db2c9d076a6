Signoff 12: the record runs of the mended lane issue, route 14 and ECO 09
=========================================================================

Signoff 12 is ``make all`` on a clean clone of commit d5bb9b8, with an empty build folder and a home folder of its
own (46.5 minutes), followed on the same build by the project's ten checks and by ``signoff run --record`` on each
level. Before the checks the clone was brought to 092a440, which changes only documents, records and the ECO area
goal, and ``make -n all`` then found nothing to rebuild. The frozen level's sign-off ran first (67 minutes), with
the ECO stage of ``make all`` and the project's checks beside it. The ECO level's run started once the frozen one
had reached its clock checks, from a copy of the checkout that shares the build folder, so that the two runs would
not write ``runs/signoff.csv`` at once. Each level's rows in that file come from its own run.

The project's checks: 10 passed, 0 failed, 0 listed misses.

.. code-block:: text

   PASS hold_rule/func: no delay cell on a path under 60 ps of setup at SS
   PASS hold_rule/shift: no delay cell on a path under 60 ps of setup at SS
   PASS extracted/SS: insertion 367.2 ps (at most 380), skew 52.0 ps (at most 60) over 19865 pins
   PASS extracted/TT: insertion 285.3 ps (at most 380), skew 41.0 ps (at most 60) over 19865 pins
   PASS extracted/FF: insertion 234.9 ps (at most 380), skew 33.3 ps (at most 60) over 19865 pins
   PASS kit_update/SS: insertion 374.4 ps (at most 380), skew 53.0 ps (at most 60) over 19865 pins
   PASS func/SS/tree: worst 47.4 ps (at most 60) at clk_trunk_1/A, 0 of 28466 pins over, 0 without a slew
   PASS func/SS/sink: worst 35.9 ps (at most 60) at u_bank[9].u_bank.u_ram.u_ram/rclk, 0 of 19934 pins over, 0 without a slew
   PASS slvt_share: 9858 of 97965 cells SLVT (10.1%, at most 35.0%)
   PASS clock_gate_vt: 3209 clock gates, 0 not LVT
   PASS banned: 0 banned instances
   PASS area: 508.4 um2 added to 14370.2 um2, 3.54% (at most 4%)
   PASS equivalence awa synth: EQUIVALENT, exit 0, 42 s, 2602 MB
   PASS equivalence awa layout: EQUIVALENT, exit 0, 91 s, 612 MB
   PASS equivalence awa eco: EQUIVALENT, exit 0, 110 s, 562 MB
   10 passed, 0 failed, 0 listed misses

The frozen layout carries 1,050 delay cells and the ECO layout 1,560, none on a path under 60 ps of setup at SS.

Sign-off
--------

.. code-block:: text

   signoff 1.6d: awa (block, asap7)
   PASS  bench        16 of 16 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 303 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  slack        36 of 36 items passed, 725 s
   PASS  lvs          7 of 7 items passed, 793 s
   PASS  gatesim      24 of 24 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 1576 s
   PASS  power        4 of 4 items passed, 1665 s
   PASS  mutants      2 of 2 items passed, 1666 s
   PASS  ir           2 of 2 items passed, 1860 s
   PASS  clocks       16 of 16 items passed, 3988 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=144.77 setup_slack_ns=0.046921 hold_slack_ns=0.006591 timed_endpoints=94402
            excepted_endpoints=662 wire_length_um=7.8655e+05 synth_cells=84404

.. code-block:: text

   signoff 1.6d: awa_eco (block, asap7)
   PASS  bench        16 of 16 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 514 s
   PASS  frozen       4 of 4 items passed, 663 s
   PASS  slack        36 of 36 items passed, 807 s
   PASS  lvs          7 of 7 items passed, 876 s
   PASS  gatesim      24 of 24 items passed, 1402 s
   PASS  power        4 of 4 items passed, 1508 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  ir           2 of 2 items passed, 1706 s
   PASS  clocks       16 of 16 items passed, 3747 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: power_mw=145.88 setup_slack_ns=0.034106 hold_slack_ns=0.005412 wire_length_um=8.0211e+05
            eco_cell_area_ratio=1.0354

The ECO level took 63 minutes. Its setup at SS (+34.1 ps) and hold at FF (+5.41 ps) are read with the kit update's
wires, and its static IR drop is 1.08% on each rail.

The clock checks took 66 minutes of the frozen run, against 32 in signoff 11, with the ECO stage and the project's
checks running beside them for the first half. The mutant check caught 27 of 30 (85% needed) and 18 of 20 in
control logic (70% needed). Three of the five survivors lie in the lane issue change and are open (see the README).
The coverage check's one branch not reached is the choice of any entry not in flight when a full pool holds no
contended entry.

The parts of CI beyond these checks were run by hand on the same build, with none failing: the self-tests of the
equivalence, ECO, four-state, scan-shift, design-figure, hold-rule, layout and clock checks, the floorplan check and
its self-test, the early run on the placement (``--early``, SIGNOFF PARTIAL with its 5 checks passed), and the
protocol models with their old-rule copies (``rumur`` was installed for them, as CI does).

CI as a whole then ran on a clean clone of d4acfe8 with an empty home folder (ci-22 in ``runs/runs.csv``): 20 passed,
0 failed, 0 listed, in 39 minutes, and its routed layout has the same 97,965 cells. Not run: the release run
(``--release``).
