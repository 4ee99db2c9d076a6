Signoff 06: record run of the first build with the tree of release 1.1 (failed)
================================================================================

Signoff 06 is a clean clone of commit 9049c13 (the tree of CTS 05, route 09) with an empty build folder and a home
folder of its own. ``make signoff SIGNOFF_ARGS="--record --release"`` built both databases and their views and ran the
project's checks, and the sign-off command then refused the pair of options (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``) at both levels. The build and the checks took 18.6
minutes. ``signoff run signoff/awa.toml --record`` and then ``signoff/awa_eco.toml --record`` ran in the same clone
on the same build.

The project's checks, on the new tree: 8 passed, 0 failed, 0 listed misses. The clock report read 356.0 ps at SS
(362.9 ps with the kit update), skew 42.1 / 31.3 / 25.4 ps, and the clock slew check no tree pin over 60 ps in either
mode (worst 52.4 ps at SS); equivalence, layout check in both modes, design figures (8.0% SLVT, 1,263 clock buffers
and 2,265 gates LVT), scan structure, four-state, the ECO's check (398.5 um2 added, 2.91%) and the ECO netlist's
equivalence all passed.

``awa`` failed sign-off on two checks, each a fault of the layout that the project's checks do not read:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 429 s
           fail slew/func/SS: 103 pins over; worst rebuffer690/A 0.4307 ns (at most 0.32), u_csr.capacity_b[22]$_SDFF_PP0_/SE 0.4307 ns (at most 0.32)
           fail slew/shift/SS: 103 pins over; worst rebuffer690/A 0.4307 ns (at most 0.32), u_csr.capacity_b[22]$_SDFF_PP0_/SE 0.4307 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed, 907 s
           fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (198.98, 47.66) in awa; stock blocks have none
   PASS  slack        36 of 36 items passed, 441 s
   PASS  clocks       16 of 16 items passed, 2213 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL awa (not signed off): 26 passed; failed: drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 103 pins are one net: ``rebuffer679``, a ``BUFx2`` that the tree stage's setup repair put into the scan enable's
tree, drives 40 loads (55 fF) over 53 x 16 um, with 430 ps of slew at its loads. In functional mode the scan enable is
held by case analysis, and the repair's own view did not see the net's slew. The DRC marker is a pin-access patch of
the router on M1 over a cell's V0 cut, the rule that ECO 03 had met on the ECO's incremental route.

The run figures of ``awa``, which stayed in the clone and were not kept: setup +47.9 ps at SS, hold +7.0 ps at FF,
13,704.4 um2, 217.5 mW, 731,102 um of wire.

``awa_eco`` passed every group up to IR drop (frozen, slack, corners, LVS, DRC, power, IR among them) and failed
``electrical`` on the same 103 pins (0.4197 ns); the run was stopped by hand after 19 minutes, once the fault was
known, before its clock, SDC and goal groups.

Commit db3d06f repairs both faults (route 10): electrical repair with the test ports freed after the timing repairs of
the tree stage and of global route, and detailed routing from M2.
