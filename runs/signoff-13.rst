Signoff 13: the record runs of the next-group mend, route 15 and ECO 10
======================================================================

Signoff 13 is ``make all`` on a clean clone of commit ca6fe72, with an empty build folder and a home folder of its
own (40.3 minutes), followed on the same build by ``signoff run --record`` on each level, one after the other and
with nothing else running beside the first. Before the runs the clone was brought to 5790a57, which changes only
documents and the ECO area goal (retyped from route 15), and ``make -n all`` then found nothing to rebuild. Both runs
wrote ``runs/signoff.csv`` in that checkout, in turn.

.. code-block:: text

   signoff 1.6d: awa (block, asap7)
   PASS  bench        16 of 16 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 289 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  slack        36 of 36 items passed, 543 s
   PASS  lvs          7 of 7 items passed, 591 s
   PASS  power        4 of 4 items passed, 994 s
   PASS  gatesim      24 of 24 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 1230 s
   PASS  ir           2 of 2 items passed, 1270 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  clocks       16 of 16 items passed, 3080 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: power_mw=144.65 setup_slack_ns=0.058981 hold_slack_ns=0.004995 timed_endpoints=94380
            excepted_endpoints=666 wire_length_um=7.5844e+05 synth_cells=83387

.. code-block:: text

   signoff 1.6d: awa_eco (block, asap7)
   PASS  bench        16 of 16 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  coverage     3 of 3 items passed, 420 s
   PASS  frozen       4 of 4 items passed, 508 s
   PASS  slack        36 of 36 items passed, 558 s
   PASS  lvs          7 of 7 items passed, 785 s
   PASS  power        4 of 4 items passed, 1220 s
   PASS  gatesim      24 of 24 items passed, 1394 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  mutants      2 of 2 items passed, 1576 s
   PASS  clocks       16 of 16 items passed, 3014 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: power_mw=145.33 setup_slack_ns=0.038768 hold_slack_ns=0.002491 wire_length_um=7.6528e+05
            eco_cell_area_ratio=1.0244

The frozen level took 52 minutes and the ECO level 51. The ECO level's setup at SS (+38.8 ps) and hold at FF
(+2.49 ps) are read with the kit update's wires. The static IR drop is 1.37% on VDD at the frozen level and 1.38% at
the ECO level (route 14: 1.08%), both at the clock branch buffer ``clk_branch_5_2_2``, and 1.09% on VSS. Why VDD rose was not traced.

The worst setup path at SS of the frozen level (+59.0 ps) runs from port B's ``cur_wait_index`` through the index
compare into ``pool_index_hit[5]``; that of the ECO level (+38.8 ps) from port A's ``done_seen_drain`` to the drain
count. Neither carries a delay cell (``make signoff-paths``). The worst hold path at FF of both levels is an input of
port B's command register from ``pb_cmd_data`` (+5.0 ps frozen, +2.49 ps ECO), timed against the port's budgeted
input delay.

The mutant check caught 27 of 30 (85% needed) and 17 of 20 in control logic (70% needed). The survivors are bit 31
of port B's ``held_last``, bit 4 of port A's ``pool_near`` reduction, the constant of port B's ``abort`` clear in the
slot table, the bank's ``~init_we`` term of ``release_slot``, bit 23 of port B's ``held_first`` into ``next_first``
(new with this RTL), and lane 1 of port B's ``pending_any``. The coverage check reached 100% of lines and 99.8% of
branches.

The project's checks were not run as a set on this build. On it, by hand: ``make clock-report clock-slew`` (beside
the ECO level's sign-off run), then ``make check-hold-rule eco-hold-rule design-figures``. All passed:

.. code-block:: text

   PASS extracted/SS: insertion 364.6 ps (at most 380), skew 52.6 ps (at most 60) over 19867 pins
   PASS extracted/TT: insertion 283.2 ps (at most 380), skew 42.3 ps (at most 60) over 19867 pins
   PASS extracted/FF: insertion 233.7 ps (at most 380), skew 35.6 ps (at most 60) over 19867 pins
   PASS kit_update/SS: insertion 371.8 ps (at most 380), skew 54.0 ps (at most 60) over 19867 pins
   PASS func/SS/tree: worst 47.8 ps (at most 60) at clk_htree_0_0/A, 0 of 28420 pins over, 0 without a slew
   PASS func/SS/sink: worst 35.4 ps (at most 60) at u_bank[15].u_bank.u_ram.u_ram/rclk, 0 of 19936 pins over, 0 without a slew
   PASS hold_rule/func: no delay cell on a path under 60 ps of setup at SS
   PASS hold_rule/shift: no delay cell on a path under 60 ps of setup at SS
   PASS slvt_share: 10970 of 96428 cells SLVT (11.4%, at most 35.0%)
   PASS clock_gate_vt: 3199 clock gates, 0 not LVT

The frozen layout carries 1,083 delay cells and the ECO layout 1,545, none on a path under 60 ps of setup at SS. The
whole set of checks ran in CI on a clean clone of 87ffc05 with an empty home folder (ci-23 in ``runs/runs.csv``): 20
passed, 0 failed, 0 listed, in 36 minutes, and its routed and ECO layouts have the same 96,428 and 99,242 cells and
the same cell areas. Not run: the release run (``--release``).
