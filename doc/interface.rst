Interface
=========

The arbiter is seen through five interfaces: two host ports, the back-end link, the AHB-Lite control slave and the test
pins. Every host and back-end signal is sampled and driven on the rising edge of ``clk``; the AHB-Lite slave runs on
``hclk``. Bit 0 is the least significant bit of every field.

Ports
-----

=======================  ======  =======  =====================================================
Port                     Dir     Clock    Function
=======================  ======  =======  =====================================================
``clk``                  in               core clock, 952 ps
``hclk``                 in               AHB-Lite clock, 2.5 ns, asynchronous to ``clk``
``rst_n``                in      async    core reset, active low
``rst_pa_n``             in      async    port A reset, active low
``rst_pb_n``             in      async    port B reset, active low
``hresetn``              in      async    AHB-Lite reset, active low
``pa_cmd_valid``         in      clk      port A command valid
``pa_cmd_ready``         out     clk      port A command ready
``pa_cmd_data[127:0]``   in      clk      port A command
``pa_gnt_valid``         out     clk      port A grant-link valid
``pa_gnt_ready``         in      clk      port A grant-link ready
``pa_gnt_data[63:0]``    out     clk      port A grant-link message
``pb_*``                 as A    clk      port B, same fields as port A
``be_valid``             out     clk      back-end record valid
``be_ready``             in      clk      back-end record ready
``be_data[95:0]``        out     clk      back-end record
``hsel`` ... ``hresp``   AHB     hclk     AHB-Lite slave (``haddr[31:0]``, ``htrans[1:0]``, ``hwrite``,
                                          ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
                                          ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``)
``test_mode``            in      static   1 in every test mode
``scan_en``              in      static   scan shift enable
``scan_in[15:0]``        in      clk      scan chain inputs
``scan_out[15:0]``       out     clk      scan chain outputs, 0 until the chains are stitched
=======================  ======  =======  =====================================================

Every link is valid/ready. A transfer takes place on a rising edge of ``clk`` at which valid and ready are both high.
Once valid is high it stays high, with its data unchanged, until the transfer. Ready may rise and fall at any time.
The one exception is a reset of the link's side (see Resets), which drops valid without a transfer.

Granules and the lock table
---------------------------

A granule is 4 KiB. Granule number ``g`` is byte address bits 43 to 12, so granule numbers are 32 bits wide. A lock
for ``g`` lives at index ``x = g[10:0]`` of the lock table, with tag ``g[31:11]``. The index selects a bank and a row:

- row ``r = x[10:4]``
- bank ``{x[3], x[2:0] XOR gray(r[2:0])}``, where ``gray(v) = v XOR (v >> 1)``

Any ten or fewer consecutive granules fall in different banks, across row boundaries and from row 127 to row 0.
Granules 2048 apart share an index and therefore compete for the same entry.

Each row of a bank holds one 32-bit way for each port (way 0 for port A, way 1 for port B).

========  =======  ==========================================
Bits      Field    Meaning
========  =======  ==========================================
20:0      tag      granule tag, ``g[31:11]``
21        owner    owning port
29:22     group    owning group's tag
31:30     state    0 free, 1 locked
========  =======  ==========================================

A port holds at most one locked granule per index. A lookup of granule ``g`` by port ``p`` succeeds when neither way holds
a locked entry with tag ``g[31:11]`` and way ``p`` is free. A locked entry with the same tag in either way is a *lock
conflict*. A locked entry with a different tag in way ``p`` is a *capacity conflict*: one of the port's own groups
holds a granule 2048, or a multiple of 2048, granules away.

Commands
--------

A command is a 128-bit word on ``px_cmd_data``.

=========  ===========  ==============================================================
Bits       Field        Meaning
=========  ===========  ==============================================================
1:0        op           1 OPEN, 2 COMMIT, 3 ABORT; 0 is malformed
7:2        reserved     ignored
15:8       tag          group slot, 0 to 255, chosen by the host
59:16      address      first byte of the range (OPEN)
63:60      reserved     ignored
84:64      length       length of the range in bytes, 1 to 1,048,576 (OPEN)
95:85      reserved     ignored
127:96     buffer       buffer pointer, carried to the back end (OPEN)
=========  ===========  ==============================================================

An OPEN covers every granule that its byte range touches: the first granule is ``address[43:12]`` and the last is
``(address + length - 1)[43:12]``. It is malformed if ``length`` is 0 or over 1,048,576, if the range touches more
than 256 granules, or if it runs past byte ``2**44 - 1``. COMMIT and ABORT use only op and tag.

Each port has 256 group slots, named by tag. A slot is free, acquiring, granted, committed or releasing.

=========  ======================  ======================================================  ===================
Command    Slot state              Effect                                                  Grant-link message
=========  ======================  ======================================================  ===================
OPEN       free                    slot acquiring, group queued for its locks              GRANT when locked
OPEN       any other               none                                                    ERROR 2
COMMIT     granted                 slot committed, record appended to the commit log       none
COMMIT     any other               none                                                    ERROR 3
ABORT      acquiring, not aborted  group finishes acquiring, then releases. GRANT is       COMPLETE
                                   still sent if the last granule was locked before the
                                   ABORT.
ABORT      acquiring, aborted      none                                                    none
ABORT      granted                 slot releasing, locks released                          COMPLETE
ABORT      any other               none                                                    ERROR 4
malformed  any                     none                                                    ERROR 1
=========  ======================  ======================================================  ===================

A slot is granted from the cycle in which its last granule is locked, before its GRANT reaches the host.

An OPEN that is accepted on a free slot takes the port's next sequence number (15 bits, from 0 after reset of the
port, wrapping). A malformed or refused command changes nothing and uses no sequence number.

COMMIT and ABORT are acknowledged by their handshake alone. The host may reuse a tag after it has received COMPLETE
for it. The host must commit or abort every granted group without waiting for another grant; the absence of deadlock
rests on this rule.

The port holds ``px_cmd_ready`` low while the port or the core is in reset, initializing or recovering, while its
enable bit in ``CTRL`` is 0, while the commit log has fewer than six free records, and while its queue of error
messages is full. Otherwise it accepts one command each cycle. The command front end never waits for a lock.

Grant link
----------

A grant-link message is a 64-bit word on ``px_gnt_data``.

=========  ==========  =============================================================
Bits       Field       Meaning
=========  ==========  =============================================================
1:0        kind        1 GRANT, 2 COMPLETE, 3 ERROR
7:2        zero
15:8       tag         group slot
23:16      code        ERROR only: 1 malformed, 2 OPEN on a busy tag, 3 COMMIT on a
                       tag that is not granted, 4 ABORT on a tag that is neither
                       acquiring nor granted; 0 otherwise
31:24      zero
46:32      sequence    GRANT only: the group's sequence number; 0 otherwise
63:47      zero
=========  ==========  =============================================================

GRANT means that every granule of the group is locked for this port. COMPLETE means that every lock of the group has
been released and the slot is free. For one tag, GRANT always precedes COMPLETE. When several messages are waiting,
GRANT goes first, then ERROR, then COMPLETE. A malformed command's ERROR carries the command's tag field.

Back-end link
-------------

Each committed group is sent once, as a 96-bit record, in commit order. Commits of both ports in one cycle are
ordered port A first.

=========  ============  ================================================
Bits       Field         Meaning
=========  ============  ================================================
14:0       sequence      the group's sequence number
15         port          0 port A, 1 port B
23:16      tag           group slot
31:24      last_offset   granule count minus one
63:32      first         first granule number
95:64      buffer        buffer pointer from the OPEN
=========  ============  ================================================

After the back end takes a record, the group's locks are released and its port sends COMPLETE.

Ordering where requests meet
----------------------------

- Overlapping groups of different ports are serialized: no granule is locked by both ports at once, and a GRANT is
  sent only while all of its group's granules are held by the group. Which of the two is granted first is free. At a
  bank that both ports ask for in one cycle, the port whose current group was accepted earlier wins. A group that fits
  the lanes and left its port's pool for the acquisition queue behind a younger group of its port can count as
  accepted with that group until it is granted.
- Groups of one port that fit the lanes (at most ``LANES`` granules) are acquired as one batch each and may be granted
  ahead of the port's larger groups and of each other. Larger groups of one port are acquired in acceptance order.
  The order of grants between two overlapping groups of one port is free, but never both are granted at once.
- An uncontended group that fits the lanes is granted within 8 cycles of its acceptance, including behind a larger or
  waiting group of the same port.
- A group that meets contention is granted in the end, with no bound on its wait.
- Commands of one port take effect in acceptance order. Commands of the two ports in one cycle take effect
  independently, apart from the commit log (port A first).
- The ordering of COMPLETE messages between groups is free.

Control and status registers
----------------------------

The AHB-Lite slave decodes ``haddr[7:2]``; ``haddr[31:8]`` is ignored. Only 32-bit accesses (``hsize`` = 2) are
supported. An access of another size, to an unmapped address, or while the core is in reset or initializing gets an
ERROR response (two cycles, ``hresp`` high, ``hreadyout`` low then high). A write to a read-only register is
ignored with an OKAY response. IDLE and BUSY transfers get a zero-wait OKAY response. Other accesses take several
``hclk`` cycles, during which ``hreadyout`` is low.

=======  ==========  ====================  ===================================================  ==========
Offset   Name        Access                Fields                                               Reset
=======  ==========  ====================  ===================================================  ==========
0x00     CTRL        RW                    [0] port A enable, [1] port B enable,                0x00000003
                                           [4] port A link reset, [5] port B link reset
0x04     RETRY       RW                    [15:0] retry interval in cycles (values below 4      0x00000040
                                           act as 4)
0x08     STATUS      RO                    [0] initialized, [1] port A recovering, [2] port B   0
                                           recovering, [26:16] records not yet taken by the
                                           back end
0x0C     ERROR_A     RW, any write clears  [31] valid, [15:8] tag, [7:0] code of port A's       0
                                           first ERROR since the register was cleared
0x10     ERROR_B     RW, any write clears  as ERROR_A, port B                                   0
0x14     ID          RO                    [7:0] lanes, [15:8] banks, [23:16] scan chains       constant
0x20     LOCKS_A     RO                    granules locked by port A since ``rst_n``            0
0x24     LOCKS_B     RO                    granules locked by port B since ``rst_n``            0
0x28     CONFL_A     RO                    lookups of port A that met a lock conflict           0
0x2C     CONFL_B     RO                    lookups of port B that met a lock conflict           0
0x30     CAPAC_A     RO                    lookups of port A that met a capacity conflict       0
0x34     CAPAC_B     RO                    lookups of port B that met a capacity conflict       0
0x38     REPLAY_A    RO                    batches of port A issued again after a failure       0
0x3C     REPLAY_B    RO                    batches of port B issued again after a failure       0
0x40     COMMITS     RO                    records appended to the commit log                   0
=======  ==========  ====================  ===================================================  ==========

Bits not listed read 0 and ignore writes. ``RETRY`` reads back as written. Counters are 32 bits, wrap, and are cleared
by ``rst_n``.

A link reset bit that is written with 1 starts a reset of that port's link, which behaves as a reset through the
port's reset pin. The bit reads 1 from the write until the port's recovery has ended. Writing 0 has no effect, and
neither has writing 1 while the bit reads 1. A 1 written while the port is already recovering from its reset pin
starts no reset of its own, and the bit then reads 1 until that recovery ends.

Resets
------

Each reset pin is synchronized in every clock domain that it resets, on both edges, by two flip-flops, and every
register resets synchronously. A reset pin must stay low for at least four cycles of each clock that it reaches.

==============  =================================================  =======================================================
Reset           Minimum low time                                   Effect
==============  =================================================  =======================================================
``rst_n``       4 ``clk`` and 4 ``hclk`` cycles (10 ns)            Every ``clk`` register, both halves of the register
                                                                   crossing. Both ports and the back-end link drop
                                                                   ready and valid one cycle before the registers
                                                                   reset. An AHB access in progress ends with an
                                                                   ERROR response. After release the
                                                                   lock table is written free (128 cycles); until then
                                                                   both ports hold ready low and the AHB slave answers
                                                                   ERROR.
``rst_pa_n``    4 ``clk`` cycles                                   Port A's command front end and grant link, then port
``rst_pb_n``                                                       A's recovery. The other port keeps running.
``hresetn``     4 ``hclk`` and 4 ``clk`` cycles (10 ns)            The AHB slave and both halves of the register
                                                                   crossing. A pending register access is dropped: a
                                                                   write that had reached the core half takes effect
                                                                   once or not at all, never twice. Within four
                                                                   ``hclk`` cycles after ``hresetn`` falls,
                                                                   ``hreadyout`` is high and ``hresp`` low, and they
                                                                   stay so until release. The core keeps running. An
                                                                   access that starts in the three ``hclk`` cycles
                                                                   after ``hresetn`` rises is held with wait states
                                                                   until the slave has left reset.
link reset bit  one register write                                 As the port's reset pin.
==============  =================================================  =======================================================

A port reset runs in this order:

1. The port drops ``px_cmd_ready`` and ``px_gnt_valid`` from a register, so no transfer completes on a later edge. A
   command accepted before that edge is carried out in full: a COMMIT is logged, and an OPEN is written to its slot.
2. The lane pipeline drains.
3. The command front end and the grant link are cleared. Waiting grant-link messages are dropped.
4. The recovery walker visits each of the 256 slots. A committed group is left to the back-end sender, reaches the
   back end as usual, and is released without a COMPLETE. Every other open group is aborted: its locked granules are
   released, and its slot stays releasing until the last of them is released; no COMPLETE is sent.
5. The port leaves recovery, and raises ``px_cmd_ready`` again, once the reset is gone and every slot is free.

The first command after recovery sees every slot free and sequence numbers from 0.

Figures
-------

The workload run of the testbench prints these figures.

==================  ==========================================================================================
Figure              Definition
==================  ==========================================================================================
``lanes``           ``LANES`` from the design's package
``lock_rate``       granules of the GRANTs that appear in a window of 128 cycles, starting at the first GRANT of a
                    stream in which one port receives an OPEN every cycle for a group of ``LANES`` granules on
                    free banks, while releases of earlier groups run; the lower of the two ports, each alone
``grant_latency``   the most cycles, over groups that fit the lanes and meet no bank contention, from the edge that
                    accepts the OPEN to the first edge at which its GRANT is on the link; includes groups behind a
                    larger or waiting group of the same port
``lock_rate_both``  as ``lock_rate`` with both ports streaming at once, ranges 8 granules apart (information)
``sustained_rate``  granules locked per port per cycle over the first 4,096 cycles of this workload, started on an
                    idle block, with the back end ready and both ports active. Each port opens groups of ``LANES``
                    consecutive granules, one after another, and port B's range starts 2048 x 64 + 8 granules above
                    port A's. After each OPEN the port sends COMMIT for its oldest granted group, if it has one
                    (information)
==================  ==========================================================================================

Each bank writes once a cycle, for a lock or a release. A granule that is locked and later released costs two writes,
so with both ports active the table sustains at most 16 / 2 = 8 granules a cycle, 4 per port. An OPEN and its COMMIT
take two command cycles, so a port opens at most one group every two cycles. In the long run the records of one port
also leave the back end at most every other cycle, because the port starts the release of at most one group every two
cycles. They leave on consecutive cycles only while its release queue of four groups has room. With groups of
``LANES`` granules a port therefore sustains at most ``LANES`` / 2 granules a cycle, and never more than 4.
