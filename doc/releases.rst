Release history
===============

Release 1.2 is commit 99bdae0 and is the released design of the arbiter. It holds the frozen database of route 12
and the ECO database of ECO 07, whose layout stages are those of b07d788. Release 1.1 (b01278b) is the previous
release, and release 1.0 (2c9b215) the one before it. The clock insertion of release 1.0 misses the specification's
380 ps by 27 ps.

Changes after release 1.2
-------------------------

Main carries changes that are not yet released. Their record run is signoff 12, and the release run of release 1.3 is
still to come.
Figures in parentheses are those of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 12 38 16

   * - Change
     - Commits
     - Gain
     - Runs
   * - A clock gate in each SRAM wrapper in front of every macro clock pin, enabled by the access that the pin
       serves, and the tree script that hangs these gates at leaf level as ``ICGx8DC``
     - 17d7e3d, c12c992
     - macro clock pins 35.9 mW (107.4 mW) of the power at the workload
     - power-02, route-13
   * - The bank's request, result, pending and bypass fields load only when they are used
     - 7e8739b
     - registers 11.5 mW (14.8 mW), the banks' registers 2.4 mW (5.7 mW)
     - power-02, route-13
   * - Regions of many gates share their branches among sub-taps of their own, and full branches take ``BUFx24``
     - c12c992
     - insertion 366.3 ps at SS, 373.3 ps with the kit update (356.0, 363.0), skew 53.7 ps at SS (43.1), where the
       new netlists without it gave 370.9 ps and 61.2 ps
     - route-13
   * - Reports of the sign-off power by kind and unit and of the SRAM gates, and the equivalence self-test past
       inverters
     - 9091119, daec720, b79bd78, dae078c
     - the breakdown behind each change, and a self-test that works on route 13
     - power-02, signoff-11
   * - The lane issue: the new OPEN first, then untried and retried pool entries, a pool entry held behind a pool
       batch of its port with a meeting index, place-giving and second-PENDING exits to the acquisition queue, and
       the next queue group behind the last full batch of the current one
     - 9e100a2, c3f1a79, d5bb9b8
     - no livelock of overlapping pool groups in the locked case or in 18,000 random bursts, uncontended groups
       granted at the seventh edge behind retries (10 to 14 cycles), 128 KiB groups at 5.536 granules a cycle (3.2)
     - bench-02, route-14, eco-09, signoff-12
   * - The next queue group waits for the current group's GRANT after any failure of it, and a next group older than
       the current group takes its stamp
     - ca6fe72
     - no livelock of large groups of both ports behind an older next group in the locked case or in 7,200 mixed
       bursts (4 stops in 4,200 before), 128 KiB groups at 5.504 granules a cycle (5.536)
     - bench-03, route-15, eco-10, signoff-13
   * - The index of the current group's failed granule stays held against lane-fitting groups of its port until that
       granule commits, through the cycles in which its retry falls due; a clock slew repair stage on the routed
       layout
     - 4d782fd, fcf0cbd
     - the current group granted before the younger group at all 972 points of the retry-hold bench (32 failures
       before), with the bench figures unchanged; tree slew 46.4 ps at SS (64.3 ps before the repair)
     - bench-04, route-16, eco-11, signoff-14

Together they take the power at the workload to 142.6 mW on the frozen design (217.8 mW) and 143.6 mW on the ECO
(218.6 mW), and the static IR drop to 1.07% (1.86%), with every target of the specification still met (signoff
11). The ECO adds 3.57% of cell area (2.57%). With the lane issue change, the layouts of signoff 12 (route 14 and
ECO 09) draw 144.8 mW and 145.9 mW, and the ECO adds 3.54% of cell area. Both levels give SIGNOFF PASS in
signoff 12. With the next-group mend, the layouts of signoff 13 (route 15 and ECO 10) draw 144.6 mW and 145.3 mW,
the ECO adds 2.44% of cell area, and both levels give SIGNOFF PASS. With the retry-hold mend and the clock slew
repair, the layouts of signoff 14 (route 16 and ECO 11) draw 144.7 mW and 145.5 mW, the ECO adds 2.68% of cell area,
and both levels give SIGNOFF PASS.

Status
------

The release run of release 1.2 is signoff 10, ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout, which took
97.3 minutes. All 10 of the project's checks passed with none listed, and the sign-off command gave **SIGNOFF PASS**
on ``awa`` (29 checks) and on ``awa_eco`` (30 checks). Every figure matched the record of signoff 09, and
``signoff/pending`` is empty.

Release 1.2 meets every target of the specification that release 1.1 meets. The frozen design has +69.1 ps of setup
at SS and +8.06 ps of hold at FF. The ECO, timed with the kit update's wires, has +33.6 ps and +6.50 ps. No delay
cell lies on a path with less than 60 ps of setup at SS, in either mode and at either level. The clock insertion
delay is 356.0 ps at SS (363.0 ps with the kit update) against 380 ps, the skew is 43.1, 32.3 and 27.4 ps at SS, TT
and FF, and the ECO adds 2.57% of cell area.

Changes from release 1.1
------------------------

The table gives each change of release 1.2 and what it gained. Figures in parentheses are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 12 38 16

   * - Change
     - Commits
     - Gain
     - Runs
   * - Hold repair by the specification's setup-floor rule. Delay cells are barred outside hold repair. After the
       tree and on the global routes, setup is repaired first, and the flow then removes the delay cells that lie
       under the floor or are spare and places new ones by the rule. On extracted wires, up to three such passes
       follow the router's repair. The margins are 25 ps for setup, 8 ps for hold when routed and 7 ps for hold at
       the ECO. The hold-rule check of both layouts runs in CI and in ``make signoff``.
     - 253093e, b07d788, 2500862
     - No delay cell on a path under 60 ps of setup at SS at either level (1 on the frozen design, 332 on the ECO).
       Delay cells are 1,087 and 77.4 um2 on the frozen design (3,281 and 198.6 um2) and 1,629 and 123.9 um2 on the
       ECO (5,575 and 342.4 um2). Setup at SS is +69.1 ps on the frozen design (+51.9 ps) and +33.6 ps on the ECO
       (+31.3 ps). The ECO adds 2.57% of cell area (2.85%).
     - hold-01, route-12, eco-07, signoff-09, signoff-10
   * - The hold passes on extracted wires time the clock checks' parasitics, because the router's own extraction
       read hold at FF 6 to 8 ps better than sign-off.
     - b07d788
     - Hold at FF is +8.06 ps on the frozen design (+7.0 ps) and +6.50 ps on the ECO (+5.9 ps). Route 11, on the
       router's extraction, had +3.85 ps.
     - hold-02, route-12, signoff-09, signoff-10
   * - The hand-off views are written from the clock checks' parasitics.
     - 98b8849
     - The input hold of the FF Liberty view, up to 28 ps short in the views of release 1.1, is at or above the
       block's own by at least 1.74 ps.
     - Integration, section "Hold at the chip", on the build of signoff 09
   * - The shift constraints hold ``scan_en`` at the enable pins of the scan flops.
     - 2fd6dc8
     - Each of the 19,546 clock sinks has a clock in shift in the project's timing, as in the handed-off shift
       constraints. Sign-off times 90,050 endpoints (87,785) and excepts 664 (652).
     - signoff-09, signoff-10

Figures of release 1.1 and release 1.2
--------------------------------------

The figures come from the sign-off command unless the first column names another source.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.1 (signoff 08)
     - Release 1.2 (signoff 10)
   * - Setup at SS, frozen / ECO
     - +51.9 / +31.3 ps
     - +69.1 / +33.6 ps
   * - Hold at FF, frozen / ECO
     - +7.0 / +5.9 ps
     - +8.06 / +6.50 ps
   * - Cells and cell area of the frozen design
     - 94,014, 13,730.2 um2
     - 93,849, 13,779.4 um2
   * - Cell area added by the ECO
     - 391.3 um2, 2.85%
     - 354.3 um2, 2.57%
   * - Delay cells under the setup floor, frozen / ECO (project check)
     - 1 / 332 (hold 01, on the router's extraction)
     - 0 / 0
   * - Clock insertion at SS, and with the kit update (project clock report)
     - 355.6, 362.6 ps
     - 356.0, 363.0 ps
   * - Clock skew at SS / TT / FF (project clock report)
     - 42.5 / 31.6 / 27.0 ps
     - 43.1 / 32.3 / 27.4 ps
   * - Power at the workload, frozen / ECO
     - 217.6 / 218.2 mW
     - 217.8 / 218.6 mW
   * - Static IR drop
     - 1.86%
     - 1.86%
   * - DRC markers judged, LVS
     - 0, clean
     - 0, clean
   * - Sign-off checks passed, ``awa`` / ``awa_eco``
     - 29 / 30
     - 29 / 30

Releases
--------

Every release is rebuilt by ``make`` at its commit. The build writes the hand-off views of both databases: GDS, LEF,
Liberty at SS, TT and FF, the netlist, SPEF, the SDC of each mode and the pin order file (Integration, section
"Hand-off views").

Release 1.2
~~~~~~~~~~~

Release 1.2 is commit 99bdae0. It rebuilds the frozen database of route 12 and the ECO database of ECO 07, whose
layout stages are those of b07d788. Its record run (signoff 09, on 2166ed9, 115.4 minutes) and its release run
(signoff 10, 97.3 minutes) each started from an empty build folder. Both gave SIGNOFF PASS at both levels, with 10 of
the project's checks passed, 0 failed and none listed.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit b01278b. It rebuilds the frozen database of route 10 and the ECO database of ECO 05, whose
layout stages are those of db3d06f. Its release run (signoff 08) took 89.8 minutes from an empty build folder and
gave SIGNOFF PASS at both levels, with 8 of the project's checks passed, 0 failed and none listed.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 2c9b215. It rebuilds the frozen database of route 08, whose layout stages are unchanged since
c91b29e, and the ECO database of ECO 03. Its release run (signoff 05) took 107.5 minutes from an empty build folder
and gave SIGNOFF PASS at both levels. Of the project's checks, 7 passed and 0 failed, and the clock miss was listed.
The clock insertion delay is 407.2 ps at SS (414.9 ps with the kit update) against 380 ps. Release 1.1 repairs it.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 146e0f2 together with the outline, which the flow settings hold as ``core_size``.

=====  ======================  ==========
Area   Size (um)               Area (um2)
=====  ======================  ==========
core   261.36 x 130.68         34,154.5
die    263.52 x 132.84         35,006.0
=====  ======================  ==========

One change followed the freeze, at d9ad749, prompted by a report. The crossing search found the first stage of the
AHB reset synchronizer feeding the slave's response state, which now resets from the last stage (Specification,
section "Resets").

Targets and results
-------------------

The tables give the targets of the specification with the figures measured for release 1.2, and those of earlier
releases where they were recorded. Figures that rest on the typical-only timing views of the SRAMs are estimates.

Rows with commit 2166ed9 were measured by signoff 09, the record run of that commit from an empty build folder. Its
layout stages are those of b07d788, and it rebuilt route 12 and ECO 07 byte for byte. Signoff 10, the release run of
99bdae0 (release 1.2), rebuilt the same layouts byte for byte and matched every recorded figure. Rows that name a
project check come from the project's checks in the same run, and the others from the sign-off command.

Frozen design
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 44 12 14

   * - Target
     - Specification
     - Measured
     - Commit
     - Run
   * - Cells at synthesis
     - about 80,000
     - 80,134 standard cells by the sign-off count (80,156 with the 22 macros in the synthesis summary)
     - 2166ed9
     - signoff-09
   * - Cells after layout
     - at most 160,000
     - 93,849 (13,779.4 um2), without taps or fill. Release 1.1 had 94,014 (13,730.2 um2) and release 1.0 94,520
       (14,619.2 um2).
     - 2166ed9
     - route-12, signoff-09
   * - Lookup lanes
     - 3 to 10
     - 7
     - 2166ed9
     - signoff-09 (bench)
   * - Setup, SS, OCV, routed
     - no violation
     - +69.1 ps (sign-off slack check, 36 of 36 items). Release 1.1 had +51.9 ps and release 1.0 +35.9 ps.
     - 2166ed9
     - signoff-09, signoff-07, signoff-04
   * - Hold, SS and FF, routed
     - no violation
     - +8.06 ps at FF and +28.6 ps at SS, both modes. Release 1.1 had +7.0 ps at FF and release 1.0 +8.4 ps.
     - 2166ed9
     - signoff-09, signoff-07, signoff-04
   * - Hold buffers
     - estimate corrected to about 1,800
     - 1,087 delay cells of 77.4 um2 (HB masters and the router's buffers named ``hold``), none on a path with less
       than 60 ps of setup at SS in either mode (project hold-rule check). Release 1.1 had 3,281 of 198.6 um2, one
       of them under the floor.
     - 2166ed9
     - route-12, signoff-09, hold-01
   * - Global-route overflow, router markers
     - none
     - 0, 0
     - b07d788
     - route-12
   * - Clock skew over every ``clk`` register and macro pin
     - 60 ps at each corner
     - 43.1, 32.3 and 27.4 ps at SS, TT and FF over 19,477 pins (43.9 ps at SS with the kit update). Port skew
       18.0 ps at SS (sign-off).
     - 2166ed9
     - signoff-09
   * - Clock insertion delay from the pin
     - 380 ps at SS, also with the kit update
     - 356.0 ps at SS and 363.0 ps with the kit update (274.8 and 226.5 ps at TT and FF). Release 1.1 had 355.6 and
       362.6 ps, release 1.0 407.2 and 414.9 ps.
     - 2166ed9
     - signoff-09, signoff-07, cts-05
   * - Clock slew
     - 60 ps
     - Every tree pin within 60 ps at every corner in both modes. The worst is 52.5 ps at SS (the input of a leaf
       buffer), and 44.0 and 42.4 ps at TT and FF. Register and SRAM pins 32.0 ps at SS. Sign-off clocks check
       passed.
     - 2166ed9
     - signoff-09
   * - SLVT share, clock cells
     - at most 35%, no SLVT clock cell
     - 11.4% of cells. The 19,508 flops, 1,263 clock buffers and 2,265 clock gates are LVT.
     - 2166ed9
     - signoff-09
   * - Utilization
     - 62% at the start
     - 70.0% final with macros (70.5% with the taps, as sign-off counts it, and 57.3% beside the macros)
     - 2166ed9
     - signoff-09
   * - Outline
     - 2:1, frozen
     - core 261.36 x 130.68 um, die 263.52 x 132.84 um
     - 2166ed9
     - signoff-09
   * - Static IR drop
     - 3% per rail
     - 1.86% on ``VDD`` and ``VSS``
     - 2166ed9
     - signoff-09
   * - DRC, LVS
     - clean
     - clean (DRC 3 of 3, LVS 7 of 7 items). Signoff 06 had one V0.M1.AUX.3 marker.
     - 2166ed9
     - signoff-09, signoff-06
   * - Lock rate per lane
     - at least 1.0
     - 7 / 7 = 1.0
     - 2166ed9
     - signoff-09
   * - Grant latency
     - at most 8 cycles
     - 7
     - 2166ed9
     - signoff-09
   * - Clock-domain crossings
     - every crossing synchronized or qualified
     - pass, 10 of 10 items (671 crossings)
     - 2166ed9
     - signoff-09
   * - Coverage
     - 90% of lines and branches
     - 100% of 1,155 lines and 440 branches
     - 2166ed9
     - signoff-09
   * - Mutants caught
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 19 of 20
     - 2166ed9
     - signoff-09
   * - Scan shift through every chain
     - pass
     - pass, 16 chains (2,656 shifts)
     - 2166ed9
     - signoff-09 (project check)
   * - Four-state control outputs after reset
     - none unknown
     - none, on the RTL and on the synthesized netlist
     - 2166ed9
     - signoff-09 (project check)
   * - Equivalence
     - equal
     - The synthesized netlist is equal to the RTL (41 s), and the routed netlist to the synthesized netlist (58 s).
     - 2166ed9
     - signoff-09 (project check)
   * - Protocol models
     - no error, under 5 minutes
     - Both pass. The pipeline model visits 2.9 million states in about 2.5 minutes at 2 threads.
     - 52f83e9
     - Protocol models
   * - Whole sign-off
     - SIGNOFF PASS
     - Release run **SIGNOFF PASS**, 29 checks. Record run **SIGNOFF PASS**, 28 checks. The release runs of
       release 1.1 and release 1.0 gave **SIGNOFF PASS** with 29 checks each.
     - 99bdae0, 2166ed9, b01278b, 2c9b215
     - signoff-10, signoff-09, signoff-08, signoff-05

Kit-update ECO
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 44 12 14

   * - Target
     - Specification
     - Measured
     - Commit
     - Run
   * - Banned instances left
     - none
     - 0 of 35,868 (every xp33 cell, and no SLVT scan flop is in the design)
     - 2166ed9
     - eco-07, signoff-09 (project check)
   * - Cell area added
     - at most 4%
     - 354.3 um2, 2.57% (swaps 150.7, remaps 155.9, recovery 0.0 and repair 47.7 um2). Sign-off goal 1.026.
       Release 1.1 added 391.3 um2, 2.85%.
     - 2166ed9
     - eco-07, signoff-eco-07
   * - Macros, pins, outline
     - unmoved
     - Unmoved by the ECO's own check. Pins, pin order, outline and clock tree unchanged by the sign-off frozen
       check.
     - 2166ed9
     - signoff-09, signoff-eco-07
   * - Setup and hold, SS and FF, raised capacitance
     - no violation
     - +33.6 ps setup at SS and +6.50 ps hold at FF, both modes (sign-off slack check, 36 of 36 items). Release 1.1
       had +31.3 and +5.9 ps, release 1.0 +21.7 and +3.9 ps.
     - 2166ed9
     - signoff-eco-07, signoff-eco-05, signoff-eco-02
   * - Delay cells on setup-critical paths
     - none under 60 ps of setup at SS
     - 1,629 delay cells of 123.9 um2, none under the floor in either mode (project hold-rule check). Release 1.1
       had 5,575 of 342.4 um2, 332 of them under the floor.
     - 2166ed9
     - eco-07, signoff-09, hold-01
   * - Clock skew, slew and insertion with the raised capacitance
     - as the frozen design
     - Tree unchanged (frozen check). Insertion 363.0 ps at SS and skew 43.9 ps with the kit update's wires
       (project clock report on the frozen tree). Register slew 22.9 ps at TT and port skew 18.7 ps at SS
       (sign-off).
     - 2166ed9
     - signoff-09, signoff-eco-07
   * - Static IR drop
     - 3% per rail
     - 1.86%
     - 2166ed9
     - signoff-eco-07
   * - DRC, LVS
     - clean
     - clean (DRC 3 of 3, LVS 7 of 7 items)
     - 2166ed9
     - signoff-eco-07
   * - Equivalence of the ECO netlist
     - equal
     - equal to the synthesized netlist (63 s)
     - 2166ed9
     - signoff-09 (project check)
   * - Whole sign-off of ``awa_eco``
     - SIGNOFF PASS
     - Release run **SIGNOFF PASS**, 30 checks. Record run **SIGNOFF PASS**, 29 checks. The release runs of
       release 1.1 and release 1.0 gave **SIGNOFF PASS** with 30 checks each.
     - 99bdae0, 2166ed9, b01278b, 2c9b215
     - signoff-eco-08, signoff-eco-07, signoff-eco-06, signoff-05

Open items
----------

Each item for which a check reports a figure is listed in ``signoff/pending`` with that figure. The list is empty at
release 1.1 and at release 1.2.

Clock insertion of release 1.0
   The clock tree of release 1.0 (route 08) misses the insertion delay, with 407.2 ps at SS and 414.9 ps with the
   kit update. A chip that still uses release 1.0 must allow for the 27 ps over the specification. Integration,
   section "Clocking", gives the figures of release 1.2, with those of release 1.1 beside them.

Delay cells on setup-critical paths (closed in release 1.2)
   Release 1.1 has one delay cell on a path with less than 60 ps of setup at SS on the frozen design, put in by
   setup repair, and 332 on the ECO, on the router's extraction (hold 01). Route 12 has 1,087 delay cells
   (77.4 um2, against 3,281 and 198.6 um2) and ECO 07 has 1,629 (123.9 um2, against 5,575 and 342.4 um2). By the
   project's hold-rule check, which runs in CI and in ``make signoff``, none of them lies on a path under the floor
   in either mode (signoff 09 and 10). The worst setup path of route 12 (+69.1 ps) still carries one delay cell of
   82.3 ps ahead of an SRAM address pin, and the two worst paths of ECO 07 carry none (records of route 12 and
   ECO 07).

Scan enable in the shift constraints
   Since 2fd6dc8 the shift constraints hold ``scan_en`` at the enable pins of the scan flops, so the project's own
   shift timing clocks all 19,477 clock pins (Design review, finding R4-8). The case analysis finds those pins by the
   names of the scan flops (``SDF*`` masters). A scan flop of another master would be left unheld, and no check
   looks for one. Signoff 09 recorded the figures that moved, 90,050 timed and 664 excepted endpoints against
   87,785 and 652.

Clock tree details
   The extraction reads the trunk and H-tree at default width, so the 0.16 um rule does not show in the figures
   (R4-7). The single-register gate copies (73) and the small sub-tap regions that set the skew are left as they are
   (R4-9, R4-10).

Mutant survivors
   The survivors are answered by argument, not by proof. The reset value of the slot ``abort`` flag of port B is
   never read, and the ``~init_we`` term of bank 14 in the release pop cannot act while every release queue is empty
   (mutants-02).

Limits of the equivalence proofs
   The proofs hold the registers free and keep ``test_mode`` and ``scan_en`` low. The scan logic is therefore proved
   only by the shift simulation, which covers shift but not capture, and not the order of the flops inside a chain.
   A read of ``status`` past its end in the port issue unit gives an unknown value in simulation and is never used.
   The routed netlists are proved against the synthesized netlist, not against the RTL directly, which gave no
   answer.

Hand-off views
   The Liberty views leave out the ``set_max_delay`` bounds of the register crossing, and the LEF blocks every layer
   over the whole outline. No top-level trial has used them.

Bank SRAM power
   The specification estimates 3 mW for each bank SRAM, while the workload gives about 9 mW (power-01). The pitch of
   the grid's M7 and M8 straps was halved for it.

Open groups in the pipeline model
   The pipeline model allows at most three open groups, so the two ports never both hold two groups at once
   (Protocol models).

Resets in shift mode
   In shift mode the resets are held deasserted by case analysis. A tester that pulses a reset during capture is
   timed in no mode, because the project has no capture mode.

Hold margin at the chip
   The ECO leaves 6.50 ps of hold at FF in sign-off and the frozen design 8.06 ps (signoff 09), against 5.9 and
   7.0 ps in release 1.1. The chip needs no hold margin inside the block. The Liberty views of release 1.1, however,
   read the hold of the input ports up to 28 ps short at FF, and a chip that uses them must keep that margin at the
   input ports. The views of route 12 and ECO 07 take the clock checks' parasitics and read the hold of every input
   at or above the block's own (Integration, section "Hold at the chip").

Router buffers on extracted wires
   The router's repair on extracted wires puts in about 1,700 buffers on the frozen layout, which the first pass of
   the hold rule then removes as spare. The extractions of the passes take the layout stage from about 4 to about
   10 minutes.

SRAM hold
   Every SRAM pin carries a hold time of 50 ps in the macro views. These set 459 of the 1,781 hold buffers of
   route 05, which have not been counted since. The worst setup path of route 12 ends at an SRAM address pin behind a
   delay cell of 82.3 ps.

DRC and LVS coverage
   The DRC deck judges 76 of the 378 windows of the die at each level. The sign-off command does not judge the
   markers of 14 rules that stock blocks also break, which are 66,117 on the frozen design and 68,914 on the ECO in
   signoff 09, 66,104 and 72,025 in signoff 07, and 69,737 and 74,795 at the two levels of release 1.0, in 18
   rules. The LVS check traces metal and vias to the pins of the cells, because the kit has no LVS deck.

Continuous integration runs
---------------------------

The test command ``make ci`` has been run on clean clones at the commits below. The layout stage takes about
10 minutes of each run.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 56

   * - Commit
     - Checks
     - Time (min)
     - Conditions
   * - 99bdae0
     - 20 passed, none failed or listed
     - 32
     - release 1.2, with an empty ``HOME``, beside the sign-off phase of signoff 10
   * - 8395c8f
     - 20 passed
     - 25
     - alone, on release 1.2 with documents and records added
   * - 2500862
     - passed
     - 30
     - alone. It rebuilt route 12 and ECO 07 exactly, and the layout pictures of the documentation were scaled from
       its build, whose route 12 is byte-identical to that of b07d788.
   * - b00087a
     - passed
     - 33
     -
   * - 253093e
     - 20 passed
     - 19
     -
   * - ac36e22
     - 18 passed
     - 17
     - the new clock tree
   * - 2c9b215
     - 17 passed, the clock miss listed
     - 16
     - release 1.0, beside the start of its release run (signoff 05)
   * - 60ae2c4
     - not recorded
     - 30
     - alone on the earlier machine, of which the clock checks took 23 minutes. Beside a sign-off run it took
       47 minutes.
