Specification
=============

The atomic-write arbiter (``awa``) sits in the SSD controller between the two host-port front ends and the
write-buffer back end. It serializes atomic write groups of the two host ports wherever their byte ranges overlap.
A host opens a group with an OPEN command, receives a GRANT once all 4 KiB granules of the range are locked for its
port, and then commits or aborts the group. Committed groups are logged and sent to the back end in commit order, and
their locks are released once the back end has taken them. Control and status are reached over a 32-bit AHB-Lite
slave.

The block is flat, built in ASAP7 for a core clock of 1.05 GHz (952 ps), with about 80,000 cells and 22 SRAM macros.
The external behaviour (commands, messages, registers, reset lengths and figures) is specified in Interface, and the
timing between units in Units and internal interfaces. Neither is repeated here.

Units and data flow
-------------------

=====================  =========  =====================================================================
Module                 Instances  Function
=====================  =========  =====================================================================
``awa_port``           2          command front end and group table, holding the units below
``awa_port_slots``     2          command decode, slot states, group-table reads for releases
``awa_port_issue``     2          pool, acquisition queue, lock cursor, lane issue, decide, replay
``awa_port_release``   2          release queue and release issue
``awa_port_link``      2          grant-link message queues and output register
``awa_recovery``       2          port recovery walker
``awa_xbar``           1          request, result and release crossings between 2 x ``LANES`` lanes and
                                  16 banks, stamp counter, port priority
``awa_bank``           16         bank arbiter, lock-table SRAM, way compare, pending-write buffer,
                                  release FIFOs
``awa_log``            1          commit log ring and back-end sender
``awa_init``           1          lock-table initializer
``awa_ahb``            1          AHB-Lite slave and the ``hclk`` half of the register crossing
``awa_csr``            1          register file and the ``clk`` half of the register crossing
wrappers                          SRAMs, clock gate, synchronizers, reset synchronizers
=====================  =========  =====================================================================

A command enters a port's command register. An OPEN is checked, given a slot and a sequence number, and written to
the port's group table. Its granules then travel on the port's lookup lanes through the crossbar to the banks, where
each granule is looked up and, if free, locked. When the last granule of the group is locked, the port sends GRANT.
A COMMIT appends a record to the commit log. The back-end sender reads the log head, fetches the group's range,
sequence and buffer pointer from the port's group table, and offers the 96-bit record on the back-end link. After
the transfer the group enters the port's release queue, its granules are released bank by bank, and the port sends
COMPLETE when the last release is written.

The number of lookup lanes per port is ``LANES`` in ``awa_pkg`` (planned 8, accepted range 3 to 10). The crossbar and
the banks grow with it, and it is set after the first synthesis to bring the block nearest to 80,000 cells. Above 8,
the two ports together ask for more lookups than the 16 banks can serve, and a port reaches ``LANES`` granules a
cycle only while the other port does not contend.

Lane pipeline
-------------

A batch is up to ``LANES`` consecutive granules of one group, issued by a port in one cycle. Cycles are counted from
the cycle in which the OPEN is accepted.

=====  ================  =========================================================  ==============================
Cycle  Stage             Work                                                       Register at the end
=====  ================  =========================================================  ==============================
0      accept            command handshake                                          command register
1      split             decode, slot check, granule numbers, bank, row and tag     lane registers
                         of each lane
2      request crossing  lane-to-bank crossbar, bank arbiter                        SRAM read address, bank
                                                                                    request register
3      read              SRAM read, compare of both ways and of pending writes      bank result register
4      result crossing   bank-to-lane crossbar, LOST for a lane that lost its bank  lane result registers
5      decide            lane order, squash, rewind, replay, grant                  decision registers
6      commit crossing   decisions to the banks, SRAM lock write                    grant register
=====  ================  =========================================================  ==============================

The pipeline has no stall. Each crossbar crossing, and the bank read with its compare, takes one cycle. A group that
fits the lanes and meets no contention has its GRANT in the grant register at the end of cycle 6. GRANT is then on the
link at the seventh edge after acceptance, one cycle inside the bound of 8.

A bank holds each successful lookup in its pending-write buffer (three entries) from its result register until the
decision arrives three cycles later. A lookup whose row matches a pending entry of the same tag, or of the same way,
sees PENDING and treats it as locked. The SRAM word is merged with the write taken on the same edge as the read, to
avoid returning stale data.

Each bank's arbiter takes one request a cycle. Within a port the lowest lane wins. Between ports, the port whose
batch carries the older acceptance stamp wins at all banks alike. The stamp is a 16-bit cycle count taken when the
OPEN is accepted and compared by the sign of the difference. That order is correct while no group waits more than
32,767 cycles. Beyond that the priority can invert, which delays a group but blocks neither port.

Lane issue
~~~~~~~~~~

Groups that fit the lanes (at most ``LANES`` granules) enter a pool of eight entries of the port, and larger groups
enter the acquisition queue in acceptance order. The head of the acquisition queue is the current group, whose lock
cursor names its next granule. Each cycle the lane issue unit sends the first ready batch of:

1. the lane-fitting OPEN in the command register, in the cycle after its acceptance,
2. the oldest pool entry that has not been issued yet,
3. the oldest pool entry that waits to be issued again after a failure,
4. the current group's next batch from its lock cursor, up to the group's last granule.

An OPEN or a pool entry is issued as one batch that locks all of its granules or none. It is not ready while its range
overlaps the current group's range, or while it needs the index of the current group's failed granule (see Ordering
and replay). A pool entry is also not ready while a batch of it is in flight, while its retry is pending, or while a
pool batch of the same port is in flight whose indexes meet its own. The last rule keeps a retry from meeting the
pending writes of a batch of its own port that may still be dropped. The OPEN in the command register is not held by
it, because that compare would lie in series with the choice of the lane registers' source, and it issues from there
at most once. A pool entry that fails stays in the pool and does not block the entries behind it. A lane cycle is left
unused only when nothing is ready, or when an entry leaves the pool in that cycle.

At most four pool entries are in flight, so a lane-fitting OPEN always finds a place. When the pool is full, an entry
that is not in flight gives its place to the new group and joins the acquisition queue. An entry that has failed, is
held back by the current group or waits for a batch in flight is chosen first. No pool entry is issued in that cycle.
An entry whose batch has met PENDING for the second time also leaves the pool for the acquisition queue, in a cycle in
which the queue takes no other group. It is then acquired as a current group, under the replay rules below.

The next group of the acquisition queue becomes the current group in the cycle in which the last batch of the
current one issues, if the current group has not failed since it became current, and its first batch issues in the
next cycle. The group before it is held until the decisions of its batches are in, and the last of them grants it. If
one fails, the held group is the current group again with its cursor at the failed granule, and the next group's
batches in flight are squashed with it. After any failure of the current group, the next group issues nothing until
the current group is granted, and then starts from its first granule. Only one group of a port is partly locked at
any time.

An uncontended group that fits the lanes issues in cycle 1 and has its GRANT on the link at the seventh edge after
acceptance. A group of ``n`` granules that reaches an empty acquisition queue issues its first batch in cycle 3, and
on free banks, with no lane-fitting group ready, its GRANT is on the link ``8 + ceil(n / LANES)`` edges after
acceptance. A group that waits in the queue issues its first batch in the cycle after the last batch of the group
before it, but the group after it waits until the decisions of that group are in, which is six cycles after that
group's last batch. On free banks, with no other command, a queue of groups of ``b = ceil(n / LANES)`` batches each
therefore drains at two groups every ``b + max(b, 5)`` cycles: ``b`` cycles a group from five batches up (29 granules
and more at seven lanes), and 3.5, 4 and 4.5 cycles a group for two, three and four batches.

Lock table and hash
-------------------

The lock table has 2,048 entries, one per index ``x = g[10:0]`` of the granule number ``g``, spread over 16 banks of
128 rows. Each row holds one 32-bit way per port. The entry layout and the mapping of an index to bank and row are
given in Interface, section "Granules and the lock table". The bank is ``{x[3], x[2:0] XOR gray(r[2:0])}`` with row
``r = x[10:4]``.

Any ten or fewer consecutive granules fall in different banks, including a run that crosses from row 127 to row 0.
Within one row, ``x[3:0]`` takes 16 distinct values and the bank is that value with its low three bits XORed with a
constant, which is a one-to-one map. A run of ``k`` consecutive granules with ``k`` at most 10 covers at most two
rows, a tail ``x[3:0] = s..15`` of row ``r`` and a head ``x[3:0] = 0..e`` of row ``r + 1`` (modulo 128). Bank bit 3
is ``x[3]``, and the two parts can only meet where both contain values with the same ``x[3]``:

- Both contain ``x[3] = 0`` values only when the tail is at least 9 long. The head is then at most one granule
  (index 0), and with one the tail starts at ``x[3:0] = 7``. The only pair is 7 in row ``r`` against 0 in row
  ``r + 1``.
- Both contain ``x[3] = 1`` values only when the head is at least 9 long. The tail is then at most one granule (15),
  and with one the head ends at ``x[3:0] = 8``. The only pair is 15 against 8.

In either case the two granules share a bank only if ``gray(r[2:0]) XOR gray((r + 1)[2:0])`` is 7. They
differ in one bit, because successive Gray code values do, and ``gray(7) = 4`` and ``gray(0) = 0`` also differ in one
bit. A batch of ``LANES`` granules therefore meets no bank conflict of its own for any ``LANES`` in the accepted
range. Granules 2,048 apart share an index and compete for one entry, which is a capacity conflict if both belong to
one port.

A release of port ``p`` is a masked write of way ``p`` to zero without a read, because only port ``p`` writes way
``p`` and a locked granule is the only entry that port ``p`` can hold in its row. Releases reach the banks over the
crossbar's release routing and use a bank's write port in cycles without a committed lock write. They take no lookup
lane and no read port.

Ordering and replay
-------------------

Granules of a large group lock in ascending address order. At decide, the current group's lanes commit in order up
to the first lane that is not OK. That lane, the younger lanes of the batch and the younger batches in flight of the
group and of the next group are squashed, their pending writes are dropped, and the lock cursor is rewound to the
failed granule. No later granule of the group issues while an earlier one waits, and no granule of the next group
commits before the group is granted.

A group's batches carry its acceptance stamp, with one exception. A queue group that becomes the next group while its
stamp is older than the current group's takes the current group's stamp and keeps it until it is granted. Such a group
left the pool for the acquisition queue behind younger groups. A next group's stamp is therefore never older than
the current group's, and the lookups of a next group, which a failure of the group before it would squash, never win
a bank that the group before it would lose.

A pool batch is decided on its own lanes only. It commits when all its lanes are OK, and is dropped as a whole
otherwise. A pool batch does not squash a batch of the current group, nor is it squashed by one.

A current group that has failed on LOCK, CAPACITY or PENDING issues the failed granule alone until that granule
commits, and a pool batch with a LOCK or CAPACITY result is issued again only at a release event of that bank. Retries
of either kind would otherwise send lookups whose pending writes are squashed, and a PENDING retry of the other port
could meet such a write on every attempt.

=================================  ===================================================================
Outcome of the failing lane        Issued again
=================================  ===================================================================
LOST (bank served another lane)    in the next lane cycle
squashed behind an older failure   in the next lane cycle
PENDING (pending-write buffer)     after 4 cycles
LOCK or CAPACITY (from the SRAM)   at the next release event of its bank, counted from the cycle of
                                   the read, or, for the current group, ``RETRY`` + 4 cycles after the
                                   failed issue (8 for values below 4)
=================================  ===================================================================

From a failure of the current group on LOCK, CAPACITY or PENDING until its failed granule commits, an OPEN or a pool
entry of its port that needs the same index (equal ``g[10:0]``) is held back, in the cycles in which the retry falls
due as well as while it waits. When the group that holds the entry releases it, the current group takes it before any
lane-fitting group of its port can. In the cycle after such a failure no pool entry issues, because an entry's hold
is a register.

Commit, back end and release
----------------------------

A COMMIT on a granted slot appends a record to the commit log. The record holds the port and the tag only. The log is
four 256 x 64 banks holding 1,024 records in a ring, record ``k`` in bank ``k mod 4``, so two commits in one cycle
(port A first) go to different banks. The sender reads the head in a cycle in which its bank is not written, then
reads the group's first granule, granule count, sequence and buffer pointer from the port's group table. The sequence
number is 15 bits, because the 96-bit back-end record has no room for more. Each port holds at most 256 committed
groups. The log therefore holds at most 512 records, and the rule that stops commands while fewer than six records
are free is a safeguard.

Each group uses its group table twice: one write at OPEN and one read by the sender, or by ABORT and the recovery
walker. GRANT, ERROR and COMPLETE share the grant link in that order of priority, and COMMIT and ABORT are
acknowledged by their handshake alone.

After the back end takes a record, the group enters its port's release queue. Release issue sends up to ``LANES``
consecutive granules of the head group a cycle, as far as each bank has a free release credit (two per bank for each
port), and up to four groups may have releases outstanding. A port starts the release of at most one group every two
cycles. When the last release of a group is written, its slot is freed and COMPLETE is queued unless the group was
silenced by a port reset. The time from ABORT or from the back-end transfer to COMPLETE is not bounded.

ABORT of a granted group releases its locks in the same way without logging. ABORT of an acquiring group lets it
finish acquiring, then releases it instead of sending GRANT. An aborted slot stays releasing until its last release is
written. A new group on the same tag is thus not disturbed by releases of the old one.

Memories
--------

=================================  ========================  =====  ===========  ========================
Instance                           Macro                     Count  Size (um)    Wrapper
=================================  ========================  =====  ===========  ========================
``u_bank[0..15].u_ram``            ``fakeregfile_128x64``    16     8.36 x 33.6  ``awa_regfile_128x64``
``u_port_a.u_group_ram``,          ``fakeram_256x128``       2      16.72 x 84   ``awa_ram_256x128``
``u_port_b.u_group_ram``
``u_log.u_ram[0..3]``              ``fakeram_256x64``        4      16.72 x 42   ``awa_ram_256x64``
=================================  ========================  =====  ===========  ========================

The macros take 10,112 um2. The lock-table banks read one row and write one masked row a cycle. The group tables
and the log use single-port macros. Each macro clock pin is driven by a clock gate in its wrapper, enabled by the
access that the pin serves: ``ren`` for a bank's read clock, ``wen`` for its write clock and ``ce`` for a
single-port macro. In functional mode a macro therefore sees a clock edge only in a cycle that reads or writes it. The macros' views
charge 1.345 pJ on every edge of a clock pin whatever the enables, which took 107.4 mW of release 1.2's 217.8 mW at
the workload (see Power plan). The gate's test enable is ``scan_en``, as for the other gates. The wrappers carry models of the
project's own, because the kit's models do not match the macros' pins. The macros have a typical view only. Their
timing carries a 10% derate, and the figures that rest on them are estimates.

Clocks and modes
----------------

``clk`` (952 ps) clocks the core. ``hclk`` (2.5 ns) clocks the AHB-Lite slave and is asynchronous to ``clk``. The
register crossing between them is a four-phase request and acknowledge, each through a two-stage synchronizer, with
address and data held stable until the acknowledge returns. Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind
``awa_clock_gate``, which the tree script retypes to LVT (``ICGx5``, and ``ICGx8DC`` for the SRAM gates), inferred by synthesis for register enables and placed by hand in the log's record buffer and
in front of each of the 38 macro clock pins. Every gate passes the clock while ``scan_en`` is 1.

=======  ===========  ===========  =============  ============
Mode     ``clk``      ``hclk``     ``test_mode``  ``scan_en``
=======  ===========  ===========  =============  ============
func     952 ps       2.5 ns       0              0
shift    10 ns        10 ns        1              1
=======  ===========  ===========  =============  ============

Floorplan
---------

The outline is 2:1, wide, and sized at 62% utilization at the first synthesis, counting the synthesized cells and
the macros over the core area. It is then frozen. With cell area ``A`` the core area is ``(A + 10,112) / 0.62`` um2
and the core is ``sqrt(2 x area)`` wide. For ``A`` = 13,000 um2 (an estimate for 80,000 cells) the core is about
273 x 137 um, and the cells alone fill 48% of the area left beside the macros.

==================  =======================  ==============================================================
Region              Place (example size)     Contents
==================  =======================  ==============================================================
port A              west fifth, x 0 to 55    pins, command and lane registers, port A logic, group table A
banks               middle three fifths      16 banks in two rows of eight, four facing pairs per row
crossbar channel    between the bank rows    crossbar, stamp counter, release routing
commit log          north edge centre        four log macros, back-end sender, back-end pins
control             strip along the south    AHB slave, register file, reset synchronizers, scan ports
                    edge, centre
port B              east fifth               mirror image of port A
==================  =======================  ==============================================================

The signal pins of all three macros are on the west long side in R0, on M4, and the macros obstruct M1 to M4.
The macros are oriented so that their pins face their logic:

- Banks stand upright in facing pairs, MY on the left and R0 on the right, around a column of bank logic that holds
  the arbiter, the compare, the pending-write buffer and the bank's registers.
- Group table A stands upright against the north edge, inset from the west edge, in MY with its pins facing east.
  Group table B mirrors it in R0 with its pins facing west. The whole west and east edges stay free for the port
  pins, and port logic lies below and beside each table.
- The four log macros stand upright against the north edge in two facing pairs (MY and R0) around the log logic, with
  the sender between the pairs. The north bank row lies below them.

The bank pairs stand at a pitch of one quarter of the middle three fifths, back to back, which leaves no row between
pairs too short for a tap. With the example size the vertical stack from the north edge is the log (42 um), a gap of
about 1 um, the north bank row (33.6 um), a crossbar channel of about 12 um, the south bank row (33.6 um), and a
strip of 14 um along the south edge for the control logic. Each bank pair is then about 41 um wide, with a logic
column of about 24 um. The log pairs each enclose a column of about 16 um. Macros keep a halo of about 1 um, and a
soft keep-out of 3 um on the pin side is left for hold buffers, because the macros' inputs need about 50 ps of hold
at each corner (about five buffers an input). Each macro clock pin has its clock gate beside it, in the rows
in front of the pin edge.

Crossings run over the macros on M5 to M7. The longest lane-to-bank route, from a port's lane registers to the
far end of the bank rows, is under 200 um at the example size, and the timing plan allows 250 um.

==================  ======  ==============================================  =====
Side                Layers  Signals                                         Count
==================  ======  ==============================================  =====
west                M4, M6  ``pa_*``                                        196
east                M4, M6  ``pb_*``                                        196
north               M5, M7  ``be_*``, over the middle two fifths            98
south               M5, M7  AHB-Lite, ``hclk``, resets, ``test_mode``,      152
                            ``scan_en``, ``scan_in``, ``scan_out``, over
                            the middle half
south-west corner   M7      ``clk``, 2 um from the corner                   1
==================  ======  ==============================================  =====

Pins follow the bit order of each bus along their side, alternating between the side's two layers. The pin order file
written by the flow records it. Signals route on M1 to M7. M8 and M9 carry power only.

Area margin
~~~~~~~~~~~

The cell area grows after synthesis. The estimate below, for the example size, is what the 62% start leaves room for.

===================================  ============  ==================================================
Addition                             um2           Basis
===================================  ============  ==================================================
scan flops in place of plain flops   about 1,200   0.073 um2 more for each of about 16,000 flops
hold buffers                         about 120     about 1,800 delay cells: scan inputs, SRAM inputs, ports
clock tree, taps and timing repair   about 1,600   12% of the cell area
kit-update ECO                       at most 520   4% of the frozen cell area
===================================  ============  ==================================================

The cells then fill about 64% of the area beside the macros, or about 70% of what the halos leave, and the core
reaches about 74% utilization. The 62% start is a requirement, so routability is judged at placement, before the
outline is frozen. These figures are estimates until placement reports them.

Hold buffers were first estimated at the SRAM inputs alone. The first routed layouts took 8,574, nine in ten of them
on scan inputs between chain neighbours under different leaves of the clock tree. With the chains ordered by leaf
after the tree (see Clock plan), route 05 took 1,781: 836 at scan inputs, 459 at SRAM inputs, whose pins all have
a hold time of 50 ps, 344 at port inputs and 142 between registers.

Hold repair follows one rule for where a delay cell belongs: on the branch of the end that needs it, after the last
fork, or on the input of the gate where the short path joins the long one, and never on a net through which a path
with less than 60 ps of setup at SS passes. A cell that a later, more exact stage no longer needs is taken out.
Setup and electrical repair never use the delay cells (``HB*``), so every delay cell is the hold repair's. After the
tree, on the global routes, on the extracted wires after detailed routing and, at the ECO, on the kit update's wires,
the flow repairs setup first and then hold in three steps:

1. Every delay cell through which a path has less than 60 ps of setup at SS is taken out, and so is every one whose
   hold slack at FF, less its own delay there, keeps the stage's hold margin. Of a chain, only the first such cell
   goes in one pass.
2. For each end that misses the hold margin at FF, the shortest path is read back from the end, and one delay cell,
   sized for the missing hold, goes before the first input pin through which setup at SS keeps 70 ps with the cell's
   delay added (the floor and 10 ps for the wires that the cell will get). The end's own pin is after the last fork,
   and a pin further back is the input of the gate where the short path joins the long one. Rounds repeat with the
   timing updated until no end misses.
3. On extracted wires, the router's own repair runs first. The two steps then run in passes, each of which routes what
   it changed, until a pass changes nothing (three at most). Each pass times the layout on the clock checks'
   extraction, made in a session of its own and read back, because the router's own extraction read hold at FF 6 to
   8 ps better than sign-off on route 11 and ECO 06, most of it on the clock nets (hold 02).

The hold margin is 5 ps after the tree and on the global routes, 8 ps on the frozen design's extracted wires and 7 ps
at the ECO, 1 ps above release 1.1's sign-off hold at each level. Setup is repaired to 25 ps at every stage and at
the ECO, so that the delay cells find room under the floor. An end whose path has no pin with room gets its cell on
the pin with the most setup, and the flow's log counts such ends. The project's hold-rule check reads every delay
cell of both final layouts in both modes, on the clock checks' extraction.

=============================================  ==================  ==================  ==================
Figure (sign-off's slack check)                release 1.1         route 13 / ECO 08   route 15 / ECO 10
=============================================  ==================  ==================  ==================
frozen setup SS / hold FF                      +51.9 / +7.0 ps     +59.6 / +7.57 ps    +59.0 / +5.00 ps
frozen delay cells, under the floor            3,281, 1            1,212, 0            1,083, 0
frozen cell area                               13,730.2 um2        13,916.6 um2        14,282.0 um2
ECO setup SS / hold FF, kit update's wires     +31.3 / +5.9 ps     +35.9 / +6.51 ps    +38.8 / +2.49 ps
ECO delay cells, under the floor               5,575, 332          1,603, 0            1,545, 0
ECO added area                                 391.3 um2, 2.85%    497.3 um2, 3.57%    348.9 um2, 2.44%
=============================================  ==================  ==================  ==================

The delay-cell counts are read on the router's extraction for release 1.1 (hold 01) and on the clock checks'
extraction for the later layouts. Release 1.1's delay cells include 1,617 that setup repair used as small buffers (hold 01). In release 1.0 (route 08),
16 of the 2,251 hold buffers sat on paths with less than 60 ps of setup at SS on sign-off's extraction, the two worst
setup paths among them.

Clock plan
----------

The ``clk`` pin is at the south-west corner, next to the controller's clock generator. The tree is built by the
flow's own script, not by a tree builder, so that every register, clock gate and SRAM clock pin sits the same number
of cells from the pin, and every level of the H-tree has arms of one length. All its cells are LVT, and no repair
resizes them after the tree is built.

1. The first trunk buffer stands 28 um east of the pin, at x = 30 um on y = 4.32 um, where the trunk runs on M6
   between two of the supply pairs (at y = 2 um it lay on the pair at 1.6 and 2.0 um and ran its first 38 um on M4).
   It drives about 112 um east to the trunk's corner buffer below the die centre.
2. The corner buffer drives 64 um north to four centre buffers, one for each quadrant, made legal first in the free
   rows east of the die centre between two bank SRAMs. The H-tree is laid out from where they stand.
3. Each centre buffer drives its quadrant buffer, 66 um across and 33 um up or down. One buffer for all four
   quadrants left 84 ps of slew at TT, and one for each half left 65.8 ps at SS.
4. Each quadrant buffer drives four taps at the centres of its sub-quadrants (arms of 33 um and 16 um), and each tap
   four sub-taps at the centres of its quarters (16 um and 8 um). A sink belongs to the sub-tap of the eighth of the
   die width and height that it lies in, and a sub-tap stands only where its eighth holds sinks (64 in route 13,
   where two regions also have a second sub-tap, see item 5).
5. Below each sub-tap there are exactly two levels. Branch buffers (``BUFx12f`` up to 8 loads, ``BUFx16f`` up to
   12, ``BUFx24`` up to 16) each drive at most 16 leaf-level cells within 32 um, and a sub-tap drives at most 8 of
   them. A region that needs more branches gets further sub-taps beside the first, on the same tap (two in route
   13), because one sub-tap with 16 branches carried 51 fF and took 45 ps. The leaf-level cells are leaf buffers
   (``BUFx8`` up to 10 registers, ``BUFx12f`` up to 16) over at most 16 ungated registers within 14 um, the clock
   gates over their own registers, and the SRAM clock gates (``ICGx8DC``), each beside its macro clock pin (25 fF).
   An ``ICGx5`` there left 70.7 ps of slew at SS. Each level groups the pins below it by halving across the wider
   side until a group meets the level's fanout and span, and its buffer stands at the group's centre. Up to release
   1.2 the SRAM clock pins were on ``clk`` itself, each with a ``BUFx16f`` of its own at the leaf level.

A clock gate with more than 16 registers, or with registers more than 12 um apart, is copied until each copy meets
both bounds, and each copy, and the gate itself, stands at the centre of its registers with the gate's enable and test
enable. A gate's clock pin therefore sits one cell earlier than the registers' pins, like a leaf buffer's input. The
trunk, centre and quadrant nets carry a rule of 0.16 um width and 0.072 um spacing on M6 and M7, a width of the
layers' tables; the extraction reads their resistance at default width, so the figures below do not count on it.
``hclk`` has a small builder-made tree in the control region. No stage balances arrivals: the tree has no delay
buffers, and the skew that remains comes from the loads and wires of equal-depth paths.

The tree's groups are sized on placement estimates. Once the layout is routed, a clock slew repair stage extracts the
wires and splits each tree net driven by a buffer whose input pins read over 56 ps at SS: its loads are halved across
the wider side of their spread, and the half farther from the driver moves to a copy of the driver at that half's
centre, on the driver's input net, so that every sink keeps its depth. On route 16 it split one branch net, whose 15
loads spread over 30 um left 64.3 ps at the two bank 1 SRAM gates at its west end (63.6 ps on the stage's own
extraction, 45.8 ps after the split).

The scan chains are ordered again once the tree exists. Each chain keeps its flops and its two ends and takes the
flops of one leaf one after another, because chain neighbours under different leaves needed nine in ten of the hold
buffers of the first routed layouts.

The budget below runs stage by stage from the pin to the latest register, at SS with the 5% late derate, and each
stage counts its cell and the wire into the next. Each stage's budget is the delay that route 09's extraction gave
its wire length, layer and driver on the latest register's path (``u_port_b.u_slots.state[250]``, 356.0 ps), rounded
up by 1 to 2 ps, and the total keeps 8 ps for the kit update and 7 ps for sign-off's own extraction and timing. The
placement estimate reads route 09's tree 57 ps later (413.2 ps), mostly in the trunk and the H-tree, so a tree that
meets the budget on estimates meets it once routed.

===========================================================  =========  ===========  ========
Stage at SS, 5% late derate                                  Driver     Budget (ps)  Route 13
===========================================================  =========  ===========  ========
pin to the first trunk buffer, 28 um (port drive model)      BUFx4      14           13.0
first trunk buffer, 112 um of M6 to the corner               BUFx24     49           46.7
corner buffer, 64 um of M7 to the four centre buffers        BUFx24     50           48.2
centre buffer, 99 um of M6 and M7 to its quadrant buffer     BUFx24     48           49.3
quadrant buffer, arms of 33 and 16 um to four taps           BUFx24     46           48.6
tap, arms of 16 and 8 um to its sub-taps                     BUFx24     41           42.0
sub-tap, to up to 8 branch buffers within its eighth         BUFx24     39           40.9
branch buffer, to up to 16 leaf-level cells within 32 um     BUFx24     40           42.1
leaf buffer or gate, to its pins within 14 um                BUFx8      38           35.3
total on the kit's wires                                                365          366.3
kit update's wire capacitance                                           8            7.0
room for sign-off's own extraction and timing                           7
bound from the corner pin                                               380          373.3
===========================================================  =========  ===========  ========

The last column is route 13, the frozen design with the macro clock gates and the bank's register enables, on its
latest register (``u_port_a.u_issue.pool_timer[21]``, 366.3 ps), each stage being its cell and the wire into the next.
Route 13 runs 1.3 to 2.6 ps over the budgets of five stages from the centre buffers down, and 1.3 ps over the total on
the kit's wires, because its west regions hold more registers and gates than route 10's. It meets the bound with the
kit update's wires with 6.7 ps to spare, against 7 ps kept for sign-off's own timing. Route 10 read 355.6 ps on the
kit's wires and 362.6 ps with the kit update. Route 16, the layout of the retry-hold mend, reads 370.1 ps on the kit's
wires and 376.6 ps with the kit update, 3.4 ps inside the bound, and its stages were not read against the budgets.
Skew over all register and macro clock pins of ``clk`` is held to 60 ps at each corner (route 16: 56.8, 43.9 and 37.3
ps at SS, TT and FF, 57.5 ps at SS with the kit update), and slew to 60 ps at every pin of the tree in both modes
(route 16: at most 46.4 ps at SS, at bank 13's SRAM read gate output). The latency script reports the routed tree's
latency at SS with the derate and with the updated capacitance, and fails above 380 ps; the breakdown script charges
each region's latest path to the stages above.

Power plan
----------

=====  ==========  ===========  ============  ==========================================
Layer  Direction   Width (um)   Pitch (um)    Use
=====  ==========  ===========  ============  ==========================================
M1     horizontal  0.018        0.54          cell rails
M2     horizontal  0.018        0.54          followpins over the rails
M5     vertical    0.12         5.4           straps, also the macro grid over M4 pins
M6     horizontal  0.288        5.4           straps
M7     vertical    0.544        10.8          straps joining M6 to M8
M8     horizontal  1.6          10.8          straps
M9     vertical    1.6          21.6          straps, the block's supply pins
=====  ==========  ===========  ============  ==========================================

Via arrays between M6 and M7 and between M8 and M9 are spaced to meet the kit's cut spacing. Static IR drop is held
to 3% of the 0.7 V supply (21 mV) on each rail at the workload's power, with 3 mW for each ``fakeregfile_128x64`` and
``fakeram_256x64`` and 5 mW for each ``fakeram_256x128`` (70 mW in all). The workload run measures the rest. On
route 13 the block draws 142.6 mW (143.6 mW on the ECO): 109.0 mW in the macros, of which 72.8 mW is their leakage
with the 70 mW above and 35.9 mW their gated clock pins, and 33.7 mW in the logic, of which 14.6 mW is the tree's
buffers, 2.8 mW its gates, 11.5 mW the registers and 4.8 mW the rest (power 02). That is about 204 mA per rail.
Route 15, with the lane issue changes, draws 144.6 mW (145.3 mW on the ECO, signoff 13), and its breakdown was not
read.
Release 1.2, with every macro clock pin on ``clk``, drew 217.8 mW, and the plan had taken the logic as 40 mW.

========================  ==========  ==========================================================
Part of the grid          Drop (mV)   Basis
========================  ==========  ==========================================================
M1 and M2 rails           0.3         5.4 um between M5 straps
M5 straps                 0.4         5.4 um between M6 straps
M6 straps                 1.1         10.8 um between M7 straps
M7 straps                 1.3         10.8 um between M8 straps
M8 straps                 2.8         21.6 um between M9 pins
vias                      about 2.5
total                     about 9     1.3% of the supply
========================  ==========  ==========================================================

The figures take twice the average current density as a local peak at 204 mA per rail, scaled from the plan's
figures for 160 mA, and are estimates, since the macros' power is given rather than modelled. Sign-off feeds each
net at its M9 pins and measures the drop below them. Release 1.2's workload run gave a bank SRAM about 9 mW, three
times its estimate, and with M7 and M8 at 21.6 um the drop over bank 13 read 4.3% (signoff-01). At 10.8 um it read
1.86% (power-01 and release 1.2). With the macro clock gates a bank SRAM takes about 5 mW, and route 13 reads 1.07%
(7.5 mV) on both rails, at both levels (power 02). Route 16 reads 1.08% (7.56 mV) on both rails at both levels, at
the bank 10 SRAM (signoff 14).

Test
----

Every functional register is a scan flop (``SDFH*``). The first stage of each synchronizer and the stages of the
reset synchronizers are left out of the chains. Sixteen chains of about 1,000 flops each are stitched by location
after the first global placement. The ``hclk`` flops form a chain of their own, and no chain ends on the first stage
of a synchronizer. ``SDFH*`` has only an inverting output, and a chain may invert between flops.

``test_mode`` is held at 1 in every test mode. It replaces each synchronized reset by its pin, which gives the tester
direct control of the resets. ``scan_en`` selects shift and is the test enable of every clock gate, so all gates
pass the clock in shift. ``scan_out``
is 0 until the chains are stitched.

Timing plan
-----------

Setup is met at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, and hold at SS and FF with 10 ps. The SRAM
figures below rest on typical-only models and are estimates.

==================================================  ======  ======
Read stage (cycle 3)                                ps      ps
==================================================  ======  ======
SRAM clock to data, 218 ps with 10% derate            240
wire to the bank logic column                          20
bypass merge, way and pending compare, encode         150
setup of the result register                           50
uncertainty and skew                                   90
total                                                         550
margin in 952 ps                                              402
==================================================  ======  ======

==================================================  ======  ======
Crossing stage (cycles 2, 4 and 6)                  ps      ps
==================================================  ======  ======
clock to output of the launching register              50
buffered wire, up to 250 um                           250
arbitration and multiplexing                          150
SRAM address setup, 50 ps with 10% derate              55
uncertainty and skew                                   90
total                                                         595
margin in 952 ps                                              357
==================================================  ======  ======

A clock gate's enable is checked at the gate's clock pin, one cell earlier than the registers or the macro pin
behind it, so an enable that arrives with a crossing has less room than the data beside it. On route 13 the SRAM
gates' enables keep at least 81.8 ps at SS (``make sram-gate-report``).

Port budgets count from the mean clock arrival at the registers, and the insertion delay does not consume them. The
link registers lie next to their pins.

=====================  ============  ================================================
Interface              Delay (ps)    Left inside the block, after 30 ps uncertainty
=====================  ============  ================================================
host ports             380           542
back end               475           447
AHB-Lite (``hclk``)    1,250         1,220
=====================  ============  ================================================

The register crossing is bounded to one core period with ``set_max_delay -ignore_clock_latency`` and has no hold
check. This is safe because the bus is held stable from the request until the acknowledge has passed two
synchronizer stages, which takes longer than one core period. The reset pins are bounded in the same way. At most 35%
of the cells are SLVT, and flops and clock buffers are LVT.

Kit update and ECO
------------------

After freeze the kit bans every xp33 cell in all three Vt flavours and the SLVT scan flops, and raises unit wire
capacitance 12% on M1 to M3 and 8% on M4 to M7. The ECO's setup script derives those views from the installed kit at
build time. The frozen design is closed on the kit as it stands, and the ECO starts from its routed database. Each
release's RTL and scripts rebuild its own frozen database, so a change after the freeze (see Changes after the
freeze) gives a new frozen database, on which the ECO runs again.

The ECO runs on the frozen routed database under the same limits:

- all banned instances are replaced, and twelve of the thirty xp33 types have another size of the same function
- the eighteen xp33 types with no other size are remapped by resynthesizing their cones, which equivalence then
  proves
- SLVT scan flops are swapped for the LVT scan flop of the same drive
- timing is repaired with the new wire capacitance
- no macro, pin or outline moves, and the cell area added is at most 4% of the frozen design's

The ECO's sign-off configuration keeps pins, outline and macro placement in its ``[frozen]`` table, and not logic. A
trial of the ECO on the first routed database counts the banned instances by type and measures the area they add,
and the floorplan keeps room for it.

The frozen design of route 13 leaves the ECO 35.8 ps of setup at SS and 8.5 ps of hold at FF on the router's
extraction with the kit update's wires. Its clock tree meets the insertion bound with the kit update's wires (373.3
ps at SS), and the ECO keeps it as it is. The ECO stage on that database (ECO 08) swapped 23,030 banned instances,
rebuilt 13,230 cells by remapping and added 497.3 um2 (3.57% of the frozen cell area, 151.7 um2 in swaps, 186.3 um2
in remaps and 159.3 um2 in repair), and ended at 30.0 ps of setup at SS and 7.8 ps of hold at FF on the router's
extraction. Route 12 with ECO 07 added 354.3 um2 (2.57%), and route 10 with ECO 05 391.3 um2 (2.85%).

The lane issue changes brought a new frozen database, route 15 of ca6fe72, which leaves the ECO 41.5 ps of setup at
SS and 8.4 ps of hold at FF, and meets the insertion bound with the kit update's wires at 371.8 ps. ECO 10 on it
swapped 24,601 banned instances, rebuilt 14,185 cells and added 348.9 um2 (2.44%: 172.4 um2 in swaps, 172.7 um2 in
remaps and 45.5 um2 in repair, less 41.7 um2 that area recovery gave back), and ended at 27.4 ps of setup at SS and
5.3 ps of hold at FF on the router's extraction.

Changes after the freeze
------------------------

The RTL was frozen at commit 146e0f2 with the outline. Each later change carries its reason from a report, and the
outline, pins and macro places stay as frozen.

==========  ==========================================  ==========================================================
Commit      Change                                      Reason
==========  ==========================================  ==========================================================
d9ad749     The AHB slave's response state resets       The crossing search found the first stage of the AHB reset
            from the last stage of its reset            synchronizer feeding the slave's response state (see
            synchronizer                                Resets).
17d7e3d     A clock gate in each SRAM wrapper in        The power check at the workload gave release 1.2 217.8 mW,
            front of every macro clock pin, enabled     of which 107.4 mW were the 38 macro clock pins, charged
            by the access that the pin serves           1.345 pJ on every edge whatever the enables, while a bank is
                                                        read in 23.5% of cycles and written in 44.5% (power-02).
7e8739b     The bank's request, result, pending and     After the macro gates, the bank registers were the largest
            bypass fields load only when they are       part of the logic's power that the design controls: 5.73 mW
            used: the request with a request, the       of the 14.84 mW of registers, 4.9 mW of it in fields loaded
            result and first pending entry with a       on every edge (power-02).
            valid request, an older pending entry
            with the younger entry's valid bit, the
            bypass with a write
9e100a2     The lane issue takes the new OPEN first,    Three faults seen at the ports with legal input. Twelve
            then untried pool entries, then retries.    overlapping pool groups of one port stopped for good, each
            An entry waits while a pool batch of its    failing on pending writes of the others' dropped batches.
            port with a meeting index is in flight. A   An uncontended group waited 10 to 14 cycles behind retries
            full pool passes an entry to the            of its port. 128 KiB groups locked 3.2 granules a cycle,
            acquisition queue. The next queue group     because the next group waited for the decisions of the
            starts behind the last batch of the         last batch of the one before (bench-02).
            current one
c3f1a79     An entry that meets PENDING twice leaves    After 9e100a2, random bursts from both ports still stopped
            the pool for the acquisition queue, and     in 20 of 3,000, on pending writes of the other port's pool
            the next queue group starts only behind a   groups and of the next group's squashed batches behind a
            full batch                                  one-granule retry (bench-02).
d5bb9b8     The OPEN in the command register is no      The ECO on the layout of c3f1a79 missed setup by 30.4 ps
            longer held by pool batches in flight       at SS on a path through that hold into the issue choice.
ca6fe72     After any failure of the current group the  Large groups of both ports stopped for good behind a next
            next queue group waits for its GRANT, and   group that had left the pool and was older than the other
            a next group older than the current group   port's current group: its squashed lookups kept winning
            takes the current group's stamp             banks from that group (bench-03).
4d782fd     The index of the current group's failed     An OPEN that took the lanes in the cycle in which the
            granule stays held until that granule       current group's retry fell due, or a pool entry in the
            commits, through the cycles in which its    cycle after it, could lock that index first and delay the
            retry falls due                             current group behind a younger group of its port (bench-04).
==========  ==========================================  ==========================================================

The clock tree script changed with the macro gates (commit c12c992, see Clock plan). Each lane issue change needs a
new frozen database and the ECO on it again; the present ones are route 16 of 4d782fd, with the clock slew repair
stage of fcf0cbd (see Clock plan), and ECO 11. The testbench gains the four cases of the lane issue faults, and the
netlists are proved equal to the RTL as before.

Resets
------

Each reset pin is synchronized by ``awa_reset_sync`` in each clock domain that it resets. Its two stages act on both
the falling and the rising edge of the pin. Stage 2 drives ``quiet``, which drops the link's ready and valid outputs
from a register, and stage 3 drives ``reset``, which resets the registers synchronously one cycle later. No
transfer completes on the edge at which a unit resets. Every register resets synchronously, because the scan flops
have no asynchronous reset.

=================  ===========================================================================================
Reset alone        Effect
=================  ===========================================================================================
``rst_n``          Resets all ``clk`` registers and the ``clk`` half of the register crossing, and holds the
                   ``hclk`` half in reset through its synchronized copy. Both host ports drop ready and valid,
                   and the back-end link drops valid, without a transfer. Pending grant-link messages and unsent
                   log records are lost. After release the initializer writes all lock-table rows free (128
                   cycles). Until then both ports hold ready low, and the AHB slave answers ERROR, which also ends
                   an access that was pending when the reset came. The group tables and the log are not cleared,
                   because all slots are free after the reset and no word is read before it is written again.
``rst_pa_n``,      Resets that port's command front end and grant link, then runs its recovery. The other port,
``rst_pb_n``       the banks, the log and the back-end link keep running. The other port sees only the release of
                   the reset port's locks.
link reset bit     As the port's reset pin. The bit drops ready and valid one cycle before it resets the front end,
                   and reads 1 until recovery ends.
``hresetn``        Resets the AHB slave and holds both halves of the register crossing in reset. A pending access
                   is dropped. A write whose request had reached the core half may have taken effect once, but
                   never twice. Registers and counters keep their values, and the core keeps running.
=================  ===========================================================================================

The AHB slave's response state (``hreadyout``, ``hresp``) resets from stage 3 like every other register. An access
that a master opens while stage 3 is still high after release is held with wait states and carried out once stage 3
falls. That takes at most two more edges, because a master opens an access only while ``hresetn`` is high. The slave
therefore keeps such an access for two edges. A reset that outlasts them means that ``hresetn`` is low again, and it
ends the access.

Minimum lengths
~~~~~~~~~~~~~~~

Interface, section "Resets", gives each reset's minimum low time: four cycles of each clock that the reset reaches. A
pin low for four cycles of a clock is sampled low at three or more successive edges of that clock, even when the first
and last samples are lost to metastability. The synchronizer delays both edges of the pin alike. ``quiet`` and then
``reset`` are therefore each high for at least three cycles. One edge of ``reset`` clears the domain's registers,
because they all reset in the same cycle and the pipeline has no stall. The other cycles cover the quiet cycle and the
crossing.

Each half of the register crossing is held in reset by its own reset and by the other domain's reset, synchronized.
Both halves are therefore in reset together for at least one edge of each clock, and both leave reset with request
and acknowledge low. No access is then repeated or invented. ``rst_n`` and ``hresetn`` reach both clocks, and four
``hclk`` cycles (10 ns) also cover four ``clk`` cycles. A port reset reaches only ``clk``. The drain and the walk that
follow it run by themselves, whatever the pin's length beyond the minimum.

Port reset and recovery
~~~~~~~~~~~~~~~~~~~~~~~

A port reset runs in the order given in Interface, section "Resets". The design carries it out as follows:

1. The port stops accepting commands. Its ready and valid outputs fall at ``quiet``.
2. Commands already accepted finish. A COMMIT accepted before the reset is logged and reaches the back end, and an
   OPEN is written to its slot.
3. The lane pipeline drains.
4. The command front end and the grant link are cleared, and waiting grant-link messages are dropped.
5. The recovery walker visits the 256 slots, one a cycle. A committed group is marked silent and left to the sender.
   Every other open group is aborted. Its locked granules enter the release queue and its slot stays releasing until
   the last of them is released. An acquiring group is stopped at its lock cursor.
6. The port leaves recovery when the reset is gone and every slot is free. The first command afterwards sees all
   slots free and sequence numbers from 0.

Recovery waits for the port's committed groups to reach the back end, and it lasts as long as the back end holds
``be_ready`` low. With a ready back end the walk alone takes 256 cycles, and the releases of 256 groups of 256
granules take at least 65,536 / ``LANES`` cycles.

Deadlock freedom and progress
-----------------------------

The lock table cannot deadlock, for these reasons:

- At most two groups are partly locked, one per port. A lane-fitting group locks all of its granules or none. Only a
  port's current group, or the group held before it until its last decisions, can hold locks while it is not fully
  granted, and the current group commits nothing while a held group waits.
- Both current groups lock in ascending address order, and waits between them on lock conflicts form no cycle. The
  bank arbiter favours the older of the two, which therefore makes progress. A next group issues only behind a
  current group that has not failed, and its stamp is never older than that group's, so the squashed lookups of a
  next group cannot keep taking banks from the older current group of the other port.
- Every other wait is on a granted group. The host must commit or abort each granted group without waiting for
  another grant, and each granted group is therefore released in the end. Interface states this rule for the host.
- A lane-fitting group is held back while it needs the index on which the current group waits. An entry that a
  granted group releases cannot be taken again ahead of the current group, and lane-fitting groups cannot starve it.
- A pool entry's batch never meets a pending write of a pool batch of its own port, because the entry waits while
  such a batch with an index of its own is in flight. Only an OPEN's one direct issue can meet one. Pool groups of one
  port therefore cannot keep failing each other.
  Pool groups of the two ports can meet each other's pending writes, and an entry that meets PENDING twice leaves the
  pool. A pool entry that leaves is acquired as a current group in its turn, under the replay rules of the current
  group.
- Aborted groups keep their slot until released. A tag that the host reuses is not disturbed by releases of the
  group that held it before.

The current group issues in each lane cycle that the new OPEN and the pool do not use. Each lane-fitting group needs a command cycle
for its OPEN and another for its COMMIT or ABORT, and a port has 256 slots. The pool therefore cannot take all lane
cycles for long. A waiting current group retries at the latest when the retry interval runs out, and a pool
entry with a conflict waits for a release in that bank, which the group holding the entry makes in the end.

Figures
-------

The workload run of the testbench prints the figures defined in Interface, section "Figures": ``lanes``,
``lock_rate``, ``grant_latency``, ``lock_rate_both`` and ``sustained_rate``. The goals are a ``lock_rate`` of at least
``LANES`` granules per port per cycle and a ``grant_latency`` of at most 8 cycles. ``lock_rate_both`` and
``sustained_rate`` are for information.

One port alone, receiving an OPEN every cycle for ``LANES`` granules on free banks, issues one pool batch a cycle,
and the hash puts each batch in distinct banks. Lock writes take a bank's write port ahead of releases, so releases of
earlier groups do not slow the locks. ``lock_rate`` therefore equals ``LANES``.

The sustained rate, with each granule locked and later released, is bounded as follows:

- Each bank writes once a cycle, and a granule that is locked and released costs two writes. The 16 banks sustain at
  most 8 granules a cycle, 4 per port with both ports active.
- An OPEN and its COMMIT take two command cycles. A port opens at most one group in two cycles, or
  ``LANES`` / 2 granules a cycle.
- A port starts the release of at most one group every two cycles, so in the long run its records also leave the
  back end at most every other cycle, which again gives ``LANES`` / 2 granules per port per cycle. They leave on
  consecutive cycles only while the port's release queue of four groups has room.

With ``LANES`` = 7 the bound is 3.5 granules per port per cycle, and the testbench gives a ``sustained_rate`` of 2.734.
The back-end sender holds the figure down, because it loses each cycle in which an OPEN writes the group table of the
record's port (Integration, section "Back end").

Groups of five batches or more follow one another in the lanes without an idle cycle between them (see Lane issue). The
bypass test streams groups of 32 granules (128 KiB) from one port on free banks, committed at their GRANT, and
requires at least 32 / (ceil(32 / ``LANES``) + 1) granules a cycle, 5.33 at seven lanes. The design locks 5.50.

