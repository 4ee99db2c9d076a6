Units and internal interfaces
=============================

The top module ``awa`` only connects units. Every signal named here is a port of the unit that drives it, and every
timing statement is counted in ``clk`` edges. "Registered" means driven straight from a flip-flop.

Lane pipeline timing
--------------------

A batch is up to ``LANES`` consecutive granules of one group, issued by a port in one cycle. Edges are counted from
the edge ``L`` at which the batch enters the port's lane registers.

=====  ==========================  ================================================================================
Edge   Unit                        Event
=====  ==========================  ================================================================================
L      ``awa_port``                lane registers: ``lane_valid``, ``lane_bank``, ``lane_row``, ``lane_tag``,
                                   ``lane_group``, ``lane_stamp``
L+1    ``awa_bank``                the crossbar's ``req_hit`` selects requests; the bank arbiter takes one; the
                                   SRAM latches the read row; the bank request register holds port, lane, row, tag
                                   and group
L+2    ``awa_bank``                bank result register: ``res_valid``, ``res_port``, ``res_lane``,
                                   ``res_status`` (OK, LOCK, CAPACITY or PENDING); a successful lookup enters the
                                   pending-write buffer
L+3    ``awa_port``                lane result registers, from ``lane_status`` (the crossbar adds LOST for a lane
                                   whose bank served another request)
L+4    ``awa_port``                decision registers: ``dec_commit`` per lane
L+5    ``awa_bank``                the bank picks the decision of the (port, lane) that it served at L+1; a commit
                                   is written to the SRAM; the pending entry is dropped either way; a GRANT that
                                   this batch completes is in the grant register
=====  ==========================  ================================================================================

The pipeline has no stall. A bank sees at most one lookup a cycle, so at most one decision a cycle, always three
edges after its result.

Crossbar (``awa_xbar``)
-----------------------

- ``req_hit_a[b][l]`` = ``lane_valid_a[l]`` and ``lane_bank_a[l] == b``; port B alike. Combinational.
- ``prio_b`` (combinational, from the lane registers): port B wins contested banks when its batch's ``lane_stamp`` is
  older than port A's, by the sign of the 16-bit difference, or when port A has no valid lane.
- ``stamp_now``: a free-running 16-bit cycle counter, reset by ``reset``. A port stamps each accepted OPEN with it.
- Result crossing: the crossbar keeps two registered copies of each lane's valid bit and bank (edges L+1, L+2).
  ``lane_status_x[l]`` is ``res_status`` of that bank when ``res_valid``, ``res_port`` and ``res_lane`` match the
  lane, LOST when the lane was valid and the bank served another request, and OK for an invalid lane.
- Release routing: ``bank_rel_valid_x[b]``, ``bank_rel_row_x[b]`` and ``bank_rel_drain_x[b]`` come from the one lane
  of port x whose ``rel_bank`` is b (a release batch never has two lanes in one bank). Combinational.

Bank (``awa_bank``)
-------------------

- Arbiter: among ``req_hit_a`` and ``req_hit_b``, the lowest lane of each port; between ports, port B when
  ``prio_b``, else port A. The chosen lane's row, tag and the port's ``lane_group`` form the request.
- Read: the SRAM (``awa_regfile_128x64``) latches the row at L+1 and gives the word during the next cycle, in which
  both ways are compared and the result is registered at L+2.
- Lookup result for port p: LOCK if either way is locked with the same tag; else CAPACITY if way p is locked; else
  PENDING if a valid pending entry has the same row and either has the same tag or is in way p; else OK. The SRAM word
  is first merged with the write that the SRAM took on the same edge as the read (bypass), so a read never sees
  stale data.
- Pending-write buffer: three entries, one allocated at each edge that registers an OK result (ages 0, 1 and 2). At
  age 2 the entry takes ``dec_commit_p[lane]``: on 1 it is written to the SRAM (way p, state locked, tag, owner p,
  group) with a masked write of that way. It leaves the buffer on that edge either way.
- Releases: a two-entry FIFO per port takes ``rel_valid_x``. In a cycle without a committed lock write, the SRAM
  writes the oldest release (ports alternate when both wait): way x of the row, all 32 bits zero. On the edge after the
  write the bank pulses ``rel_done_x`` with the release's ``rel_drain_x`` on ``rel_done_drain_x``, and pulses
  ``rel_event``. A port may have at most two releases outstanding at a bank; it counts them itself.
- Initialization: while ``init_we`` is high the bank writes row ``init_row`` to zero, both ways.
- Register loads: the request register loads only in a cycle with a request, the result fields and the first pending
  entry only with a valid request, each older pending entry only when the younger one is valid, and the bypass
  fields only with a write. Every use of these fields is qualified by the same valid bit, so the fields of an idle
  bank keep their last value. The SRAM's read clock runs only with a request and its write clock only with a write.

Port (``awa_port``)
-------------------

Parameter ``PORT`` is 0 for A and 1 for B. The port contains the command front end, the slot table (state of the
256 slots in registers, plus a "silent" bit that suppresses COMPLETE), the group table (``awa_ram_256x128``), the
acquisition queue for groups larger than ``LANES`` granules, the pool of lane-fitting groups, the lane issue unit
with the current group's lock cursor, the lane registers, the decide stage, the replay state, the release queue and
release issue, the grant link, and the recovery walker (``awa_recovery``).

Lane issue each cycle, in priority order:

1. The lane-fitting OPEN in the command register, in the cycle after its acceptance, so that an uncontended group is
   granted within 8 cycles.
2. The oldest pool entry that has not been issued yet.
3. The oldest pool entry that waits to be issued again after a failure.
4. The current group's next batch from the lock cursor: at most ``LANES`` granules, never past the group's end.
   Batches of the current group issue every cycle until the group is fully issued or waits.

An OPEN or pool entry is one batch that locks all of its granules or none. It is not ready while its range overlaps
the current group's range or while it needs (equal ``g[10:0]``) the index of the current group's failed granule:
``index_held`` (``cur_single``) holds it from the failure until that granule commits, the retry's due cycles included,
and ``wait_fresh`` keeps pool entries back in the cycle after the failure. A pool entry is also not ready while it is
in flight, while its retry is pending, or while a pool batch of the port whose indexes meet its own is in flight
(``pool_meets``, set when an entry is written). The OPEN in the command register is not held by batches in flight. The
pool has eight entries, at most four in flight. When it is full, the lowest entry that is not in flight and has
failed, is held back by the current group or waits for a batch in flight gives its place to the new group, else the
lowest entry not in flight. The leaving entry's tag joins the acquisition queue through its overflow FIFO
(``evict_valid``, ``evict_tag``), and no pool entry issues in that cycle. An entry whose batch meets PENDING for the
second time (``pool_pended``) is marked to leave (``pool_leaving``), is not issued again, and leaves by the same path
in a cycle in which the queue takes neither the OPEN nor a place-giving entry.

The head of the acquisition queue becomes the current group when there is none, or in the cycle in which the current
group issues its last batch, unless the current group has failed since it became current (``cur_rewound``). After a
failure the next group therefore waits for the current group's GRANT. A head group whose stamp is older than the
current group's takes the current group's stamp as it becomes current (``next_older``). The group before it then
waits in the held registers until its batches are decided.
Batches carry the epoch of the port's queue groups, and the decide stage gives a live batch to the held group while
there is one, else to the current group. A failure of the held group makes it the current group again and puts the
current group back into the held registers as the next group, which starts from its first granule once the held
group is granted.

Decide (edge L+4):

- Current or held group: lanes commit in order up to the first lane that is not OK. That lane, every younger lane
  of the batch, and every younger batch of the port's queue groups in flight are squashed (their decisions are 0),
  and the cursor is rewound to the failed granule. A LOST or squash-only failure is issued again at once. A PENDING failure
  is retried after 4 cycles. A LOCK or CAPACITY failure waits for ``rel_event`` of that bank, counting events from
  edge L+2 onward, or for the retry interval. The group is granted when its last granule commits.
- After a LOCK, CAPACITY or PENDING failure the current group issues the failed granule alone, as a one-lane batch
  with nothing behind it, until that granule commits. Full batches resume in the cycle after that decision.
- Pool group: all lanes OK commits the whole batch and grants the group; any other outcome drops the whole batch and
  leaves the entry in the pool. A LOCK or CAPACITY result on any lane makes the entry wait for ``rel_event`` of the
  lowest such lane's bank, counted as above but with no retry interval. Otherwise a PENDING result retries it after 4
  cycles, and a batch that was only LOST is issued again at once. A pool batch never squashes a current-group batch,
  nor the reverse.
- A group's granules are counted into ``ev_locked`` when they commit.

Release:

- The release queue takes groups from the back-end sender (``relq_push``, committed groups), from ABORT, and from the
  recovery walker, each with its first granule, count and whether COMPLETE is owed.
- Release issue sends up to ``LANES`` consecutive granules of the head group each cycle, as a prefix whose banks all
  have a free release credit (two per bank). Up to ``DRAINS`` groups may have releases outstanding, each with a
  drain index carried on ``rel_drain`` and returned on ``rel_done_drain``. A group whose last release is done frees
  its slot and, unless silent, queues COMPLETE.

Back-end sender and log (``awa_log``)
-------------------------------------

- ``log_req_x`` with ``log_tag_x`` appends the record (port, tag) in the cycle of the request; port A's first when
  both ask. ``log_room`` is registered and high while at least six records are free, counting appends a cycle late.
- The log is four ``awa_ram_256x64`` banks, record ``k`` in bank ``k mod 4`` at row ``k / 4``. Writes take their banks
  first; the sender's read of the head waits for a cycle in which its bank is not written.
- The sender reads the head record, asks the record's port for the group-table word (``gt_req``, ``gt_tag``; the
  port answers ``gt_ack`` in the cycle that it reads, and ``gt_data`` holds the word on the next cycle), and offers the
  96-bit record on the back-end link. On the transfer it pushes the group into the port's release queue
  (``relq_push`` and the range) when ``relq_ready``, and advances the head.

Control (``awa_ahb``, ``awa_csr``)
----------------------------------

The AHB half keeps the access (``xwrite``, ``xaddr`` = ``haddr[7:2]``, ``xwdata``) stable and raises ``xreq``; the
core half synchronizes it, performs the access, and raises ``xack`` with ``xrdata`` and ``xerr`` stable; the AHB half
synchronizes ``xack``, ends the AHB transfer and drops ``xreq``; the core half then drops ``xack``. The crossing
registers of each half are held in reset by their own domain's reset and by the other domain's reset, synchronized.
The AHB response logic is reset by ``hresetn`` alone, and answers ERROR at once while the core is in reset or
initializing (``core_reset`` or ``core_busy``, synchronized into ``hclk``), which also ends an access in flight.

Wrappers
--------

======================  ============================================================================
Module                  Function
======================  ============================================================================
``awa_reset_sync``      reset synchronizer: two stages on both edges, then ``quiet`` (stage 2) and
                        ``reset`` (stage 3); in ``test_mode`` both follow the pin
``awa_sync``            two-stage synchronizer for one level signal
``awa_clock_gate``      ``ICGx1_ASAP7_75t_R``, enabled by ``enable`` or ``test_enable``
``awa_regfile_128x64``  ``fakeregfile_128x64``, read clock gated by ``ren`` and write clock by ``wen``
``awa_ram_256x128``     ``fakeram_256x128``, clock gated by ``ce``
``awa_ram_256x64``      ``fakeram_256x64``, clock gated by ``ce``
======================  ============================================================================
