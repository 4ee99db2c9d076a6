Design review
=============

Findings DR-1 to DR-13 come from the first review of the plan, R2-1 to R2-6 from the second, R3-1 to R3-8 from
the review of the regional clock structure, made before it was built on the frozen design, and R4-1 to R4-11 from
the review of the equal-depth clock structure of release 1.1, worked through on trials D and E of CTS 05 before the
frozen design was rebuilt with it. Each gives the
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
