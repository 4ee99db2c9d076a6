Design review
=============

Findings DR-1 to DR-13 come from the first review of the plan, R2-1 to R2-6 from the second, R3-1 to R3-8 from
the review of the regional clock structure, made before it was built on the frozen design, and R4-1 to R4-11 from
the review of the equal-depth clock structure of release 1.1, worked through on trials D and E of CTS 05 before the
frozen design was rebuilt with it. R5-1 to R5-15 come from the review of the SRAM clock gates, made on the
specification and the change alone, and R5-16 to R5-31 from the review of the bank's register enables and the tree
script's change that followed, made in the same way. Each gives the
failing case, its severity, the fix that the specification now carries, and the test or run that covers it. A
``test=NAME`` entry is a run of the testbench, and the pipeline model is the protocol model ``awa_pipeline``. Runs
marked as still to come need a database that does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 8 lanes, port A opens granules 0 to 39 while port B holds granule 0, so up to 40 failed granules meet an
       8-entry replay queue while later granules go on locking, and a second group of port B deadlocks with port A.
     - serious
     - No granule queue. The group's lock cursor is rewound to the failed granule, younger batches are squashed, and
       no later granule issues while an earlier one waits.
     - ``test=replay``, pipeline model
   * - DR-2
     - Disjoint ranges 2,048 granules apart share banks, and with a priority that flips every cycle both ports lose a
       batch, wait the 64-cycle retry interval and collide again, at about 0.12 granules per port per cycle.
     - serious
     - A lost arbitration and a lane squashed only behind an older failure issue again in the next lane cycle. Only
       lock and capacity conflicts wait, and the older group's port wins at every bank.
     - ``test=workload`` (``lock_rate_both``), ``test=replay``, pipeline model
   * - DR-3
     - With the fold ``r[3:0] XOR r[6:4]``, granules 124 to 131 map to banks 11, 10, 9, 8, 8, 9, 10, 11, so lane 4
       loses to lane 3 and the grant comes near cycle 70.
     - serious
     - Bank bit 3 is ``g[3]`` and the low bits are XORed with the Gray code of ``r[2:0]``, so any ten or fewer
       consecutive granules fall in different banks, also from row 127 to row 0.
     - ``test=hash``, ``test=bypass``
   * - DR-4
     - One port locking 128 KiB groups that are committed at grant shares its lanes between locks and releases and
       settles at 4 granules a cycle.
     - serious
     - A release is a masked write of the port's way without a read, in a bank write cycle free of lock writes, so
       lanes and read ports carry locks only. The sustained rate is bounded and derived in the specification.
     - ``test=workload`` (``lock_rate``, ``sustained_rate``)
   * - DR-5
     - With OPEN and COMMIT alternating on 8-granule groups, GRANT, a COMMIT acknowledgement and COMPLETE need 1.5
       grant-link transfers a cycle, and three group-table accesses per group exceed its one port.
     - serious
     - COMMIT and ABORT are acknowledged by their handshake, GRANT goes first on the grant link, and the group table
       sees one write and one read per group.
     - ``test=bypass``
   * - DR-6
     - A 1-granule OPEN on free banks, accepted behind a 1 MiB OPEN of the same port, is granted 37 cycles after
       acceptance when groups are acquired in order.
     - serious
     - Groups that fit the lanes issue ahead of the current group as batches that lock all of their granules or none,
       so they are never partly locked.
     - ``test=bypass``, pipeline model
   * - DR-7
     - A port reset falling 200 ps before an edge at which a command and a grant both transfer lets the host count
       both transfers while the port's registers clear on that edge.
     - serious
     - Ready and valid fall from a register one cycle before the registers reset, also for the link reset bit, and a
       port reset aborts every group whose COMMIT was not accepted.
     - ``test=port_reset``
   * - DR-8
     - A toggle crossing reset by ``rst_n`` alone after an odd number of accesses repeats the last access,
       ``hresetn`` alone invents one with reset values, and ``hreadyout`` stays low through the core reset.
     - serious
     - Four-phase request and acknowledge, each half held in reset by both domains' resets, and an ERROR response
       while the core is in reset or initializing.
     - ``test=ahb``
   * - DR-9
     - Eighteen of the thirty xp33 types exist in no other size, and swapping the rest grows their area, so a few
       thousand swaps can use up the ECO's 4% of cell area.
     - serious
     - Single-size types are remapped by resynthesizing their cones, proved by equivalence. The ECO's ``[frozen]``
       table keeps pins, outline and macro placement but not logic, and the floorplan keeps room. Keeping xp33 cells
       out of the frozen design is not done, because the ban comes after freeze and the frozen design is closed on the
       kit as it stands.
     - ECO trial on the first routed database (still to come)
   * - DR-10
     - With ``be_ready`` low and ten committed groups of port A, a port reset ends recovery with those slots busy, and
       the host later gets COMPLETE for groups that it did not open after the reset.
     - minor
     - Recovery ends when every slot is free, and groups logged before the reset send no COMPLETE.
     - ``test=port_reset``
   * - DR-11
     - A lock of granule G that reads its row 1 to 4 cycles after a release of G was read sees the pending release,
       waits for a release event that has already passed, and sits out the retry interval.
     - minor
     - A conflict found only in the pending-write buffer is retried after four cycles.
     - ``test=replay``, pipeline model
   * - DR-12
     - A clock budget of 130 + 100 + 130 = 360 ps at SS reaches 378 ps with the 5% late derate and about 384 ps with
       the kit update's wire capacitance, over the 380 ps bound.
     - minor
     - The tree is budgeted at 340 ps at SS before derate, which leaves at most 374 ps after both.
     - clock latency script (still to come, with the clock tree)
   * - DR-13
     - ``fakeram_256x128`` (16.72 x 84 um, pins on a long side) is taller than the 69 um north half and, flush with
       the west edge, blocks 84 of its 138 um for port A's 196 pins.
     - minor
     - Each group table stands upright against the north edge, inset from its port's edge, with its pins facing the
       centre.
     - floorplan check
   * - R2-1
     - A reset synchronizer whose output asserts asynchronously reaches the synchronously reset registers and the
       link outputs at any point in a cycle, so part of a unit resets on an edge and part does not, and ready or valid
       can fall just before an edge at which a transfer is counted.
     - serious
     - Reset synchronizers act synchronously on both edges of the pin. Stage 2 drops ready and valid from a register,
       and stage 3 resets the registers one cycle later.
     - ``test=port_reset``, ``test=core_reset``
   * - R2-2
     - A COMMIT accepted in the cycle before a port reset is cleared from the front end before it is logged, so the
       host counts a commit that never reaches the back end.
     - serious
     - Commands accepted before the reset finish before the port reset clears the front end, so the COMMIT is
       logged.
     - ``test=port_reset``
   * - R2-3
     - A partly locked current group that waits on an index held by a granted group of its own port loses the entry
       to a lane-fitting group each time it is released, and starves while its locked prefix blocks the other port.
     - serious
     - A lane-fitting group is held back while it needs the index on which the current group waits.
     - ``test=replay``
   * - R2-4
     - Recovery frees an aborted group's slot as soon as it queues the releases, so a group opened on that tag after
       recovery is disturbed by the old group's late releases.
     - serious
     - Aborted slots stay releasing until their last release, and recovery ends when every slot is free.
     - ``test=port_reset``
   * - R2-5
     - With one bypass position, a lane-fitting group that arrives behind more than one group, one of them a failing
       lane-fitting group, is granted later than 8 cycles after acceptance.
     - serious
     - Lane-fitting groups form a pool that issues with priority in every lane cycle, and an entry that fails does
       not block those behind it.
     - ``test=bypass``
   * - R2-6
     - A failed retry of the current group squashes every younger batch of its port in flight, including the batch of
       an unrelated lane-fitting group, which then misses the 8-cycle grant bound.
     - serious
     - A pool batch is decided on its own lanes only. It never squashes a batch of the current group, and is never
       squashed by one.
     - ``test=replay``
   * - R3-1
     - The densest region at full load: median cuts by sink count leave 281 to 1,141 fF of pin load per region,
       because a gate's clock pin counts once but loads 2.13 fF against 0.46 fF for a register.
     - minor
     - Regions are cut by the registers that each sink clocks, a gate counting for those behind it.
     - route 05 (1,149 to 1,266 registers a region)
   * - R3-2
     - A gate copied by count alone can still span 72 um, and gates of six registers span up to 151 um. One of them
       gave route 04's worst register pin, 73.3 ps at TT, and an LVT gate on that net gives 80 to 95 ps.
     - serious
     - Gates are copied by location until each copy drives at most 16 registers within 20 um.
     - CTS 04 trial 2, route 05 (25.5 ps at TT)
   * - R3-3
     - The farthest region meets 380 ps only if the trunk keeps its wide rule. As routed at default width the
       quadrant input slew is 61.7 ps at SS and the path about 341 ps at the median builder depth.
     - serious
     - The rule's width is taken from the layers' width tables (0.16 um on M6 and M7), which the router keeps.
     - CTS 04 trial 7, route 06
   * - R3-4
     - Without delay buffers the regions' latest registers lie 52 ps apart, which misses the 60 ps skew bound.
     - serious
     - The tap evening stays, at most four buffers a tap.
     - route 05 to route 07 (skew 52.2 to 60.2 ps at SS)
   * - R3-5
     - The SRAM clock buffers, sized for arrival, are ``BUFx3`` and ``BUFx4f`` and leave 108.6 ps of slew at SS.
     - serious
     - SRAM clock buffers are ``BUFx8`` or larger.
     - route 05 (SRAM pins 36.8 ps at SS)
   * - R3-6
     - Two centre buffers legalized 10 um east of the die centre make the west half 9.3 ps late.
     - minor
     - The pair is made legal first, and the trunk's corner and the H-tree are laid out from where it stands.
     - route 05
   * - R3-7
     - Scan neighbours that cross a region or leaf boundary see up to 42 ps of clock difference, a hold risk.
     - serious
     - The chains are ordered by leaf after the tree is built, keeping their flops and ends.
     - CTS 04 trial 3, route 05 (836 scan hold buffers in place of 7,738)
   * - R3-8
     - Gates copied outside the RTL are proved only if equivalence treats gates as enables.
     - minor
     - The routed netlist is proved against the synthesized netlist, which is proved against the RTL. Against the
       RTL directly the copies left the registers with no relation, and the proof had no answer.
     - ``make equiv`` on route 08 (99 s)
   * - R4-1
     - The densest region at full load (sub-tap 7_1 of trial E, 688 registers): slews at SS are 37.0 ps at the tap,
       22.9 at the sub-tap, 28.9 to 30.1 at the eight branch inputs, up to 37.9 at leaf-level inputs and 20.0 at
       the registers. Gated registers arrive about 9 ps after the ungated ones under the same branch, because an
       ``ICGx5`` takes 32.9 ps against 25.8 for a ``BUFx12f`` leaf.
     - minor
     - None; the difference is inside the skew bound.
     - route 09 (skew 42.1 ps at SS)
   * - R4-2
     - The region farthest from the pin (north-east, sub-tap 7_7) arrives at 345.0 ps in trial E; the latest region
       is in the west, behind the slow west quadrant arms of R4-3.
     - minor
     - None beyond R4-3.
     - route 09 (sub-tap 7_7 at 342.8 ps, latest register 356.0 ps)
   * - R4-3
     - Each centre buffer drives two quadrant buffers over about 100 um each, and ``clk_htree_0_1/A`` reaches 65.8 ps
       of slew at SS, 62.0 at TT and 60.1 at FF (69.6 ps at SS with the kit update); ``clk_htree_0_0/A`` 61.0 ps.
     - serious
     - Four centre buffers, one for each quadrant buffer.
     - CTS 05 trial G, route 09 (quadrant inputs about 40 ps; worst tree pin 52.4 ps at SS, 52.8 ps with the kit
       update)
   * - R4-4
     - An SRAM among registers: the SRAM clock pins arrive 5.8 ps before to 17.6 ps after the mean of the registers
       within 20 um (``u_bank[12]``), since the ``BUFx16f`` beside the 25 fF pin takes 36.5 ps against about 26 for a
       leaf buffer. Hold into the SRAMs is thin (6.9 ps at ``u_port_a.u_group_ram``, 8.1 at ``u_bank[5]``); setup
       has 87.7 ps in and 116.5 ps out.
     - minor
     - None; hold repair keeps its 5 ps margin at every SRAM input.
     - route 09, signoff 07 (hold at FF)
   * - R4-5
     - The clock report counts 19,461 clock pins of ``clk``, but the tree reaches 19,477: the 16 ``wclk`` pins of
       the bank register files are not among the pins it reads.
     - serious
     - The clock report walks the tree from the pin and reads every register and macro clock pin that it reaches
       (19,477), in place of the tool's register list.
     - route 09 (every figure unchanged with the 16 pins counted)
   * - R4-6
     - With the kit update, trial E reads 372.2 ps of insertion at SS (8 ps under the bound) and 69.6 ps of slew at
       ``clk_htree_0_1/A``.
     - serious
     - R4-3.
     - route 09 (362.9 ps and 52.8 ps with the kit update)
   * - R4-7
     - The extraction reads the trunk's resistance at default width (1,533 ohm over 111 um, about 13.8 ohm/um), so
       the 0.16 um rule counts for nothing in the figures, in either direction.
     - minor
     - The budget and the figures count the trunk at default width; the rule stays, as it only lowers real delay.
     - route 09
   * - R4-8
     - Shift mode: with ``scan_en`` at 1 the flow's timing disables the clock gates' ``CLK`` to ``GCLK`` arc, so 10,009
       of the 19,477 clock pins get no rising clock in the project's own shift timing, and their scan hold is not
       checked there. 3,648 of 19,411 chain links join flops under different leaves. Tree slews in shift equal
       functional mode's.
     - serious
     - Repaired in 2fd6dc8: the shift constraints hold ``scan_en`` at the scan flops' enable pins, not at the port,
       so the clock gates' test enables stay free and every clock pin gets the clock in the project's timing and in
       the handed-off shift SDC.
     - route 10 with the new constraints (all 19,546 sinks clocked, 19,489 scan inputs hold-checked)
   * - R4-9
     - The gate with the most copies (``u_log.g_record[1].u_gate.u_icg``, 29 cells over x = 105 to 185 um) has 14
       copies that drive one register each; 73 gates in the design drive one register. Enable setup slack is 71.9 ps
       or more.
     - minor
     - None in release 1.1.
     - route 09
   * - R4-10
     - Small regions set the skew: sub-taps 3_3, 6_3, 4_3, 5_3 and 7_3 hold 5 to 23 registers and arrive at 321 to
       343 ps, against 364.3 for the latest, and sub-taps drive 1 to 16 branches.
     - minor
     - None; skew stays inside 60 ps.
     - route 09 (skew 42.1 ps at SS)
   * - R4-11
     - The clock report's skew is the spread of all late arrivals, without pairs or common path, so it says nothing
       of the local skew that hold sees.
     - minor
     - The spread bounds every pair from above; hold is judged path by path by sign-off.
     - signoff 07
   * - R5-1
     - The change edits the RTL and the tree script after the freeze, while Kit update and ECO said that they stay
       unchanged so that the frozen database can be rebuilt; no figure of route 12 or ECO 07 describes the gated
       design.
     - serious
     - Each release's own commit rebuilds its frozen database. The change is listed in Changes after the freeze, the
       frozen design is rebuilt (route 13) and the ECO runs again on it (ECO 08), and every figure is measured anew.
     - route 13, ECO 08, signoff 11
   * - R5-2
     - An access that loses its clock edge: the gate's enable must cover every read and write, the initializer's 128
       writes, the recovery walker's reads and the sender's reads included.
     - none
     - None needed: each gate's enable is the very net on the macro's own enable pin (``ren``, ``wen`` with
       ``init_we`` in it, ``ce``).
     - ``test=workload`` and the rest of the testbench, unchanged, with the same figures; equivalence of the netlists
       to the RTL
   * - R5-3
     - The design relies on a macro holding its output when it gets no edge.
     - none
     - None needed: the project's macro models change their outputs only on an enabled edge, so a missing edge is the
       same as a disabled one.
     - the testbench on the project's models; sign-off's gate-level simulation
   * - R5-4
     - A gate model that delays the gated clock by a scheduling step would let the macro sample next-cycle inputs in
       simulation, and a same-edge lock or release write against a lookup of the same row would hide or make a fault.
     - moderate
     - None in the design. The gate is the kit's cell model, as for the log's record gates, and the bench's bypass
       and replay tests run on the RTL and on the netlist.
     - ``test=bypass``, ``test=replay``, sign-off's gate-level simulation (signoff 11)
   * - R5-5
     - Enables are unknown before reset, so the gated clocks are unknown, and a wrapper left without its test enable
       would float.
     - minor
     - Every wrapper instance connects ``test_enable``; the four-state runs check that no control output is unknown
       after reset on the RTL and the netlist.
     - ``make four-state`` (signoff 11, project checks)
   * - R5-6
     - Shift and capture: in shift every gate is open and the macros take scan data on their enables, as before;
       capture is timed in no mode, and the document said that ``test_mode`` lets ``scan_en`` open the gates.
     - minor
     - The gates' test enable is ``scan_en``, as for every gate, and Test now says so. Capture stays untimed, as
       listed in the open items.
     - ``make scan-shift``, shift timing in sign-off (signoff 11)
   * - R5-7
     - The gate's clock pin sits one cell earlier than the macro pin, so the enable's setup at the gate is tighter
       than at the macro pin, on the crossing into the banks (``ren``), the decision crossing (``wen``) and the log
       and group-table enables.
     - moderate
     - None needed if the enables keep their room. The SRAM gate report gives both slacks for every gate.
     - ``make sram-gate-report`` on route 13: enable setup at SS 81.8 ps at the least (group table A, whose macro pin
       has 102.4 ps), 171.5 ps at the banks' read gates
   * - R5-8
     - The bank read stage now starts from a gated clock through another cell.
     - none
     - None needed; the read path is timed from the macro's own clock pin.
     - sign-off slack check (signoff 11)
   * - R5-9
     - Hold at the macros' 50 ps input pins with a gate in place of the SRAM buffer, and hold at the gate's enable.
     - moderate
     - Hold repair follows the specification's rule, and the hold-rule check reads every delay cell. The gate's
       enable hold is wide, because its clock is earlier.
     - hold-rule check of both layouts; ``make sram-gate-report`` (enable hold at FF 103.2 ps at the least); sign-off
       hold (signoff 11)
   * - R5-10
     - Skew and insertion: the macro pins sit behind a gate that drives a 25 fF pin, and the latency script might
       judge only registers.
     - moderate
     - The clock report walks the tree through gates to every register and macro pin (19,477 pins). With ``ICGx5``
       the bank read clocks were the latest sinks (374.7 ps, skew 66.8 ps at SS), so the SRAM gates are ``ICGx8DC``.
       Heavy west regions then set 370.9 ps and 61.2 ps of skew, so a sub-tap drives at most 8 branches and full
       branches take ``BUFx24``.
     - route 13: insertion 366.3 ps at SS (373.3 ps with the kit update), skew 53.7 / 44.2 / 36.5 ps at SS / TT / FF
   * - R5-11
     - Slew at every tree pin, the gates' outputs included, in both modes.
     - moderate
     - ``ICGx8DC`` for the SRAM gates (an ``ICGx5`` left 70.7 ps at SS on 38 pins).
     - clock slew check on route 13: 49.1 ps worst at SS in both modes, macro pins 35.2 ps
   * - R5-12
     - Glitches on the crossbar-driven enable reaching a macro clock pin.
     - none
     - None needed: the gate's latch is closed while ``clk`` is high.
     - clock gating checks of sign-off timing (signoff 11)
   * - R5-13
     - Gate placement: the only load is a block pin inside the macro's blockage, and a gate pushed away would add
       wire and slew.
     - moderate
     - The gate stands at its pin and is made legal in the rows in front of the pin edge.
     - ``make sram-gate-report`` on route 13: every gate within 6.0 um of its pin
   * - R5-14
     - A wrapper that loses its gate would silently put its pin back on ``clk``.
     - minor
     - The tree script stops unless every macro clock pin is behind a clock gate.
     - tree script (route 13: 38 SRAM clock gates)
   * - R5-15
     - The enable is the access itself, so a pin that is accessed nearly every cycle saves little and pays the gate's
       own power.
     - moderate
     - None; the power check's instance table judges the saving pin by pin.
     - power-02 (macro clock pins 107.4 mW before, measured after on route 13 and ECO 08)
   * - R5-16
     - The request register loads only with ``read_enable``; if that could be 0 while a lane requests, the lane would
       see a stale result.
     - none
     - None needed: ``read_enable`` is the OR of both ports' requests at the bank, which is also what sets
       ``req_valid``.
     - the testbench with the same figures; equivalence of the netlists to the RTL (signoff 11)
   * - R5-17
     - The result fields keep their value without a valid request; a reader that does not check ``res_valid`` would
       see it.
     - none
     - None needed: the crossbar takes a bank's status for a lane only when that bank served the lane, which needs
       ``res_valid``.
     - the testbench; ``test=bypass``
   * - R5-18
     - An older pending entry loads with the younger entry's valid bit; a lock write, pending match or decision that
       is not qualified by the entry's own valid bit would use a stale row.
     - none
     - None needed: the pending match and the decision use the entry's own valid bit, and the lock write of entry 2
       follows the decision taken on entry 1's valid bit. The specification's wording is corrected.
     - ``test=replay``, ``test=bypass``
   * - R5-19
     - Bypass fields across a core reset: a lock taken before ``rst_n`` could be merged into a row that the
       initializer has freed.
     - moderate as raised, none as built
     - None needed: ``bypass_valid`` is reset and loaded on every edge, and the initializer's writes are in
       ``write_enable``, so they reload the fields.
     - ``test=core_reset``
   * - R5-20
     - No proof compares the old bank with the new one; the testbench, coverage and mutants only show that nothing
       they reach changed.
     - moderate
     - Not done. A sequential equivalence check of the two banks from reset is listed as open.
     - open
   * - R5-21
     - Setup of the new enables at their gates, one cell earlier than the flops, on ``read_enable`` and
       ``write_enable``.
     - minor
     - None needed: every gate enable is a timed end in sign-off.
     - sign-off slack check (signoff 11); ``make sram-gate-report`` for the SRAM gates
   * - R5-22
     - Hold between the bank's pipeline registers, now under different gates, and at the SRAM inputs behind
       ``ICGx8DC``.
     - minor
     - Hold repair by the rule, as for every end.
     - hold-rule check of both layouts, sign-off hold (signoff 11)
   * - R5-23
     - Scan: every inferred gate, copy and SRAM gate must take ``scan_en`` as its test enable, and gated flops load
       only with their enable in capture.
     - minor
     - The scan swap joins every gate's test enable to ``scan_en`` (2,607 inferred gates on route 13, the 44 gates of
       the RTL already joined). Capture coverage is not measured, as before.
     - ``make scan-shift``; scan swap report of route 13
   * - R5-24
     - The tree script's check of the SRAM gates reads the driver before it tests for a pin left on ``clk``, which
       stops the script with a Tcl error instead of its message, and it does not check that each gate drives only its
       pin or that there are 38.
     - minor
     - Since 970af1c a clock net without a driving cell fails the check like any driver that is not a gate, so a
       pin left on ``clk`` stops the script with the check's message. The count of gates and their loads are not
       checked.
     - route 13's placement with one read clock put back on ``clk`` by hand; count and loads open
   * - R5-25
     - An SRAM gate placed at the pin coordinate lands on the macro and must be moved by legalization.
     - minor
     - None needed as built.
     - ``make sram-gate-report`` on route 13: every gate within 6.0 um of its pin
   * - R5-26
     - The sub-tap split gives 8 branches to the first sub-tap and the rest to the next, in list order, at the first
       sub-tap's place, so a second sub-tap can be light and early and the tap's arms are loaded unevenly.
     - moderate
     - Not changed: route 13 meets skew with 53.7 ps at SS. An even split at the centre of each sub-tap's branches is
       listed as open.
     - route 13 (clock report and breakdown)
   * - R5-27
     - Other scripts may expect one sub-tap per region or the removed ``clk_sram_*`` names.
     - minor
     - None needed: the breakdown charges stages by name pattern, and scan ordering keys on leaf nets.
     - clock breakdown on route 13
   * - R5-28
     - Branch and sub-tap stages run over their budgets with ``BUFx24`` branches.
     - minor
     - The budget table gives route 13's figures stage by stage.
     - route 13
   * - R5-29
     - With the kit update route 13 reads 373.3 ps, 6.7 ps under the bound, 0.3 ps less than the 7 ps that the budget
       keeps for sign-off's own extraction and timing.
     - moderate
     - The bound is met, and the specification states the short reserve. Recovering it is listed as open.
     - route 13, signoff 11
   * - R5-30
     - ``cts_max_skew`` is 40 while the specification holds skew to 60 ps.
     - none
     - None needed: the setting steers only the builder-made ``hclk`` tree.
     - flow settings
   * - R5-31
     - Neither the new frozen design nor its ECO had figures in the specification.
     - moderate
     - Route 13 and ECO 08 were built and signed off, and the tables carry their figures.
     - route 13, ECO 08, signoff 11
