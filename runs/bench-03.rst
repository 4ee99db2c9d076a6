Bench 03: large groups behind an older next group, and their mend
=================================================================

The locked testbench gained ``next_group_case``, run twice at the end of the replay test (port B's COMMIT of the
third holding group in the same cycle as port A's COMMIT of the second, and one cycle later). Its copy was taken into
``tb/`` unchanged. The runs below were built with the simulator outside the sign-off command (``--binary --timing``,
the files of ``design.json`` and the kit's sequential and AO cell models), as in bench-02.

==============================  ==================================  ==================================
Run                             RTL of 9fe6d58 (route 14)           RTL of ca6fe72
==============================  ==================================  ==================================
``+test=replay``                BENCH FAIL with 6 failures          BENCH PASS
other eleven runs               not run                             BENCH PASS
``+test=random``, seeds 4-23    not run                             20 of 20 BENCH PASS
128 KiB stream, each port       5.536 granules a cycle              5.504 (bound 5.333)
``sustained_rate``              2.734                               2.734
``lock_rate_both``              4.812                               4.812
``lock_rate``, latency          7, 7                                7, 7
==============================  ==================================  ==================================

On 9fe6d58 the replay test left port A's large group and the group behind it, and port B's large group, acquiring
for good::

   BENCH FAIL t=16264000 cycle=17084 port 0 tag 126 not granted within 3000 cycles
   BENCH FAIL t=19121000 cycle=20085 port 0 tag 125 not granted within 3000 cycles
   BENCH FAIL t=21978000 cycle=23086 port 1 tag 13 not granted within 3000 cycles
   BENCH FAIL t=41018000 cycle=43087 drain did not finish
     port 0 tag 125 HOST_ACQUIRING first 3d760bd6 count 7 accepted 14004
     port 0 tag 126 HOST_ACQUIRING first 3d7613de count 28 accepted 14010

Port A's next group (7 granules, left the pool to make a place) was older than port B's current group and started
behind port A's current group after each failure of it. Its lookups won banks from port B's current group and were
squashed with port A's next failure, so neither current group locked again. ca6fe72 holds the next group after any
failure of the current group until that group's GRANT (``cur_rewound``), and gives a next group that is older than the
current group the current group's stamp (``next_older``).

The 128 KiB stream falls by 0.6%. A scratch copy of the testbench, not committed, counted the current group's failures
in port A's stream: 23 CAPACITY failures, where the stream's index wraps onto groups not yet released, and 115 cycles
in which a fully issued current group that had failed held the next group back. Before ca6fe72 the next group started
behind such a group once its one-granule probe had committed.

Pace of a queue that drains
---------------------------

The same scratch copy opened one granule on port A and waited for its GRANT, then sent 30 OPENs of ``n`` consecutive
granules each, the first meeting the held granule, and committed the holding group. The groups were then granted with
no other command. The gaps between successive GRANTs on ca6fe72 were:

=========  ==========  ====================  ===============
``n``      batches     gaps (cycles)          mean of 28 gaps
=========  ==========  ====================  ===============
8, 9, 14   2           2 and 5 alternately   3.50
15, 21     3           3 and 5               4.00
22, 28     4           4 and 5               4.50
29, 32     5           5                     5.00
64         10          10                    10.00
=========  ==========  ====================  ===============

Two groups therefore take ``b + max(b, 5)`` cycles for ``b`` batches each, which the specification's Lane issue now
states.

Burst runs
----------

The ``burst`` test of bench-02's scratch bench (20 OPENs of 1 to 3 granules within 6 granules, from port A, port B or
both, committed at their GRANT) ran 3,000 bursts on each of six seeds on ca6fe72: 18,000 bursts, all finished.

A second test of the scratch bench, ``mix``, sent bursts from both ports over a small range, as in the random stop
that the fault was first seen in: 24 OPENs per port and burst, each 70% likely to be 1 to 3 granules and otherwise 8
to 28, at a random offset of 0 to 40 granules from a base that is a multiple of 0x8000 plus a random part, committed
at their GRANT, then a drain of at most 20,000 cycles. ``RETRY`` was set to 4, 8, 16 or 64 every 50 bursts.

=========  ========================  ==========================================================
RTL        seeds and bursts          result
=========  ========================  ==========================================================
9fe6d58    1-3 (400 each), 4-6       4 drains did not finish in 4,200 bursts (seeds 3, 5 and 6),
           (1,000 each)              each with 8 to 24 groups of both ports left acquiring
ca6fe72    1-3 (400 each), 4-9       7,200 bursts, all finished
           (1,000 each)
=========  ========================  ==========================================================

Not run: the sign-off command's bench, coverage and mutant checks on this commit, which signoff 13 runs, and a
proof of progress for the lane issue's rules, which the pipeline model does not reach (see Protocol models).
