Signoff 14: the record runs of the retry-hold mend, route 16 and ECO 11
=======================================================================

Signoff 14 is ``make signoff SIGNOFF_ARGS=--record`` at commit 6fdce19 on the build of route 16 and ECO 11. That build
is ``make all`` at 4d782fd, from a build folder that held no synthesis or layout, followed by ``make all`` at fcf0cbd,
which ran the clock slew repair stage, the final stage, the ECO and the views again. 6fdce19 changes only the ECO area
goal (retyped from route 16). ``make signoff`` ran the project's checks of both layouts, all of which passed, then
``signoff run --record`` on each level, one after the other, with nothing else running beside the first and only
single-threaded self-tests beside the second.

.. code-block:: text

   signoff 1.6d: awa (block, asap7)
   PASS  bench        16 of 16 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 401 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  slack        36 of 36 items passed, 841 s
   PASS  lvs          7 of 7 items passed, 933 s
   PASS  power        4 of 4 items passed, 1515 s
   PASS  gatesim      24 of 24 items passed, 1684 s
   PASS  drc          3 of 3 items passed, 1816 s
   PASS  mutants      2 of 2 items passed, 1944 s
   PASS  ir           2 of 2 items passed, 1955 s
   PASS  clocks       16 of 16 items passed, 5560 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=144.74 setup_slack_ns=0.06785 hold_slack_ns=0.004819 timed_endpoints=94524
            excepted_endpoints=662 wire_length_um=7.6114e+05 synth_cells=83428

.. code-block:: text

   signoff 1.6d: awa_eco (block, asap7)
   PASS  bench        16 of 16 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 470 s
   PASS  equiv        6 of 6 items passed, 739 s
   PASS  slack        36 of 36 items passed, 983 s
   PASS  frozen       4 of 4 items passed, 1015 s
   PASS  lvs          7 of 7 items passed, 1313 s
   PASS  gatesim      24 of 24 items passed, 1629 s
   PASS  power        4 of 4 items passed, 2017 s
   PASS  drc          3 of 3 items passed, 2302 s
   PASS  ir           2 of 2 items passed, 2345 s
   PASS  mutants      2 of 2 items passed, 2368 s
   PASS  clocks       16 of 16 items passed, 5484 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: power_mw=145.48 setup_slack_ns=0.040496 hold_slack_ns=0.004999 wire_length_um=7.7176e+05
            eco_cell_area_ratio=1.0268

The frozen level took 93 minutes and the ECO level 91, against 52 and 51 in signoff 13; most of the difference lies
in the timing audits that end with the exceptions, constrained, clocks and sdc checks (5,560 s here, against the
clocks check's 3,080 s in signoff 13). This machine is a new one, and the cause was not traced further.

The ECO level's setup at SS (+40.5 ps) and hold at FF (+5.00 ps) are read with the kit update's wires. The static IR
drop is 1.08% on both rails at both levels, at the bank 10 SRAM (signoff 13: 1.37% on VDD at a clock branch buffer).

The worst setup path at SS of the frozen level (+67.9 ps) runs from port A's ``done_seen_drain`` to the drain count;
that of the ECO level (+40.5 ps) from port B's ``ev_conflict`` to its conflict counter in the register block. The worst
hold path at FF of the frozen level is the scan input of port A's ``rel_row[31]`` from ``done_seen_drain[8]``
(+4.82 ps), and that of the ECO level an input of port A's command register from ``pa_cmd_data[24]`` (+5.00 ps),
timed against the port's budgeted input delay.

The mutant check caught 27 of 30 (85% needed) and 17 of 20 in control logic (70% needed), with the same six
survivors as signoff 13. The coverage check reached 100% of lines (1,255) and 487 of 488 branches.

The project's checks that ``make signoff`` ran, all passed: layout check, hold rule, clocks (insertion 370.1 ps at
SS, 376.6 ps with the kit update, skew 56.8 / 43.9 / 37.3 ps, tree slew at most 46.4 ps in both modes), equivalence,
design figures (SLVT 9.1% of cells, utilization 71.5%), scan shift, four-state, open-hold, retry-hold, and the ECO's
banned cells, macros, pins and area (384.2 um2, 2.68%), hold rule and equivalence.
