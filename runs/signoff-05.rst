Signoff 05: release runs of both levels from one clean make
===========================================================

Signoff 05 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 2c9b215, with an empty build folder
and a home folder of its own: synthesis to GDS and the hand-off views of the frozen database (route 08) and of the
ECO database (ECO 03), the project's checks of both layouts, then ``signoff run signoff/awa.toml --release`` and
``signoff run signoff/awa_eco.toml --release``. The make call started at 12:53 and ended at 14:40 (107.5 minutes,
exit 0): the build of both databases and their views took 6 minutes on this machine, the project's checks 13, the
sign-off of ``awa`` 38 and that of ``awa_eco`` 50. Nothing else ran on the machine but one local CI run (below) during
the first 16 minutes.

Sign-off
--------

Both release runs pass every check that has something to judge, and their record checks compare every figure with
``runs/signoff.csv`` (from signoff 04 and signoff-eco-02) and find it unchanged.

.. code-block:: text

   signoff 1.6d: awa (block, asap7)
   PASS  crossings    10 of 10 items passed, 222 s
   PASS  slack        36 of 36 items passed, 366 s
   PASS  corners      11 of 11 items passed, 375 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  gatesim      24 of 24 items passed, 802 s
   PASS  drc          3 of 3 items passed, 869 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  mutants      2 of 2 items passed, 953 s
   PASS  clocks       16 of 16 items passed, 2253 s
   PASS  sdc          21 of 21 items passed, 2254 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS awa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: awa_eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 478 s
   PASS  slack        36 of 36 items passed, 619 s
   PASS  corners      14 of 14 items passed, 624 s
   PASS  lvs          7 of 7 items passed, 658 s
   PASS  drc          3 of 3 items passed, 1190 s
   PASS  ir           2 of 2 items passed, 1450 s
   PASS  clocks       16 of 16 items passed, 3014 s
   PASS  sdc          21 of 21 items passed, 3015 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS awa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

=====================================  ====================  ====================
Figure (sign-off command)              awa                   awa_eco
=====================================  ====================  ====================
verdict                                PASS, 29 checks       PASS, 30 checks
setup, SS (ps)                         35.9                  21.7
hold, worst corner (ps)                8.4 (FF)              3.9 (FF)
cell area (um2)                        14,619.2              14,988.7 (1.025 of frozen)
wire length (um)                       738,080               749,503
power (mW, workload, TT)               223.5                 224.2
DRC markers not judged (18 rules)      69,737                74,795
=====================================  ====================  ====================

The figures equal those of signoff 04 and signoff-eco-02, as the record checks say. The antenna, rebuilt, levels and
faults checks have nothing to judge in these configurations (the kit has no antenna rules, no rebuilt view or
hardened macro is listed, no fault is listed), nor has the frozen check at the frozen level. The DRC deck ran on 76 of
the die's 378 windows at each level. The command's notes stand as before: paths through the SRAMs are estimates on
typical-only views, power and IR drop take the SRAMs' power as given, the equivalence checks hold ``scan_en`` and
``test_mode`` low, and the two mutant survivors are the ones of mutants-02.

Project checks
--------------

``scripts/signoff.sh --release`` ran before the sign-off in the same make call: 7 passed, 0 failed, 1 listed miss.

.. code-block:: text

   pass layout-check (15 s): make check-layout
   PASS slack/setup/func/SS: 24.1 ps
   PASS slack/hold/func/FF: 8.9 ps
   pass equivalence (67 s): make equiv
   MISS clocks (687 s), listed: insertion delay of clk at SS over 380 ps after four attempts ...
   FAIL extracted/SS: insertion 407.2 ps (at most 380), skew 52.2 ps (at most 60) over 19461 pins
   FAIL kit_update/SS: insertion 414.9 ps (at most 380), skew 52.5 ps (at most 60) over 19461 pins
   FAIL func/SS/tree: worst 72.8 ps (at most 60) at clk_trunk_1/A, 117 of 26580 pins over, 0 without a slew
   PASS func/TT/sink: worst 35.7 ps (at most 60) at u_port_b.command[64]$_DFFE_PP_/CLK, 0 of 19546 pins over
   pass design-figures (2 s): make design-figures
   pass scan-shift (4 s): make scan-shift
   pass eco (5 s): make eco-check
   PASS area: 369.5 um2 added to 14619.2 um2, 2.53% (at most 4%)
   pass four-state (5 s): make four-state
   pass eco-equivalence (40 s): make eco-equiv
   7 passed, 0 failed, 1 listed misses

The layout check reads the router's extraction (setup +24.1 ps at SS, hold +8.9 ps at FF, as in route 08). The
equivalence check proves the synthesized netlist equal to the RTL (31 s) and the routed netlist equal to the
synthesized one (35 s), and the ECO netlist equal to the synthesized one (39 s). The only miss is the clock check's,
listed in ``signoff/pending``: insertion delay 407.2 ps at SS (414.9 ps with the kit update) against 380 ps, and tree
pin slew over 60 ps at 117 pins at SS. The sign-off command does not measure insertion delay, and its own clock
checks pass at both levels.

Local CI
--------

``.ci/run`` on another clean clone of 2c9b215, with an empty ``HOME``, beside the first 16 minutes of this make call:
exit 0, 17 passed, 0 failed, 1 listed miss (the same clock check), 16 minutes 17 seconds.

What was not run or not judged
------------------------------

- Insertion delay and tree pin slew miss the specification (listed above and in the README's open items).
- The DRC deck judged 76 of 378 windows; the 18 rules that stock blocks break are not judged.
- The LVS check traces metal and vias to the cells' pins; the kit has no LVS deck and no device was extracted.
