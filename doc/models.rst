Protocol models
===============

The lock protocol is described by two Murphi models in ``model/``, which are checked by explicit state
enumeration with Rumur. The message model follows every command and message between the two hosts, the ports, the
lock table, the commit log and the back end, without timing. The pipeline model follows the lane pipeline of both
ports and the banks edge by edge. Both are written from the Interface and Units chapters and are run at the
smallest size at which requests of the two ports collide. ``make model`` generates each verifier without state
packing (``--pack-state off``), compiles it with ``-O3 -mcx16``, runs it on four threads (``MODEL_THREADS``) and
fails when a model reports an error. ``make model-old-rules`` checks that the pipeline model still finds the
livelock of the first replay rules, as described under Findings. The products are placed in ``build/model/``.

Message model
-------------

``model/awa_messages.m`` has two ports with two tags each and a space of three granules. Granules 0 and 2 share
an index, so a port that holds one of them has a capacity conflict on the other. With one lane, a group of one
granule fits the lanes and goes to the pool, and a group of two granules goes to the acquisition queue and locks
one granule at a time in ascending order. Every rule is one atomic step: a host command with its effect, a
lock, a release, a back-end transfer, a grant-link load or take, a port reset, one walker visit, the release of
the reset pin and the end of recovery.

==========================  ========================================================================
Item                        Size
==========================  ========================================================================
ports, tags per port        2, 2 (tags are a symmetric type)
granules                    0, 1, 2 (0 and 2 share an index)
group ranges                [0] and [2] in the pool, [0,1] and [1,2] in the acquisition queue
commit log                  2 records, commands held while it is full
grant link                  one output register, then pending GRANT, ERROR and COMPLETE in that order
port resets                 one per round, at any point while the port runs
host commands               3 OPEN or refused ABORT per round, a new round once every unit is idle
==========================  ========================================================================

A host only sends commands that its own view of the tag allows, plus ABORT on a tag that it holds free, which
must be answered by ERROR 4. Every message that a host takes is checked against that view, so an unexpected
GRANT, COMPLETE or ERROR is an error. The model also checks:

- ownership: no granule is locked by both ports, and every granule of a group is locked by that group when the
  host takes its GRANT (unless the host has already aborted the group)
- data: every lock belongs to an open group whose range contains it, and the back end receives each committed
  group exactly once, with the range of its OPEN
- order: the back end receives records in the order in which the COMMITs were logged, and no GRANT follows a
  COMPLETE of the same tag
- progress: from every state, a state can be reached in which no group of either port is acquiring, every
  logged record has reached the back end and both ports run (Rumur liveness)

Pipeline model
--------------

``model/awa_pipeline.m`` has two lanes per port, two banks of two rows and a space of five granules. Granule g
has index g mod 4, bank g mod 2 and row (g mod 4) / 2, so any two consecutive granules fall in different banks
and granules 0 and 4 share an entry. A single clock rule advances every register of both ports and both banks by
one edge, with the timing of the Lane pipeline timing table. Host actions run between edges.

==========================  ========================================================================
Item                        Size
==========================  ========================================================================
lanes, banks, rows          2, 2, 2
granules                    0 to 4 (0 and 4 share an entry)
groups per port             2 slots, at most one large and one pool group at a time
open groups                 at most 3 over both ports (``group_limit``)
large groups                [0..2] and [2..4], two batches each
pool groups                 [0], [4] and [3,4]
pending writes per bank     3 (ages 0 to 2)
release FIFO                2 per port per bank
retry interval              4 cycles (the smallest value of ``RETRY``), current group only
host OPENs                  2 per port per round, a new round once the pipeline and banks are empty
replay rule constants       ``retry_granule_alone`` and ``pool_waits_for_event``, both true
==========================  ========================================================================

Every livelock under Findings needs no more than three open groups, and the limit on open groups takes the model
from 10.2 to 2.9 million states. Ports are a symmetric type. The model contains the split into batches, the request
crossing with the per-bank arbiter (lowest lane within a port, the older group between ports), the read with the
compare of both ways and the pending writes, the result crossing with LOST, the decide stage with squash of younger
batches and rewind of the lock cursor, the replay kinds with the one-granule retry after a conflict, the pool with
its hold rules, the commit write and the release write on one write port per bank, and the release event one edge
after each release write. It checks:

- ownership: no granule is held by both ports, no lock is written over a held way, and a group is granted only
  when every granule of its range is held by it
- data: every locked way is a lock that the model's record of holders contains, and every held lock is either in
  the table or is the committed pending write of the next edge
- order: a large group commits its granules in ascending order, holds only a prefix of its range, and never
  issues a batch while a granule below it is neither held nor in flight
- progress: while some group is acquiring and no granted group waits for its host, a lock must be taken within 12
  decided batches that commit nothing, and a batch must be decided at least every 16 edges

A slot number is only a name within its port. After every step the two slots of each port are placed in the
order current, pool, granted, releasing, free, and every reference to them is renamed. This gives each port's
slots a symmetry of their own, which a slot type shared by both ports cannot express. In an error trace a group
can therefore change its slot number from one step to the next. The granule of a replay
that does not wait, and the release event of a lane whose lookup is not a conflict, are left undefined because
nothing reads them. The verifier stops on any read of an undefined value, and every run therefore also checks
that these values are unused.

Results
-------

=================  ===========  ===========  =======  =====================================================
Model              States       Rules fired  Time     Result
=================  ===========  ===========  =======  =====================================================
``awa_messages``   4,555,736    19,312,854   180 s    no error
``awa_pipeline``   2,921,604    4,375,709    63 s     no error
=================  ===========  ===========  =======  =====================================================

Times are the verifier's own, on two threads, and include the liveness proof of the message model. Generating
and compiling the verifier adds 22 s for the message model and 75 s for the pipeline model, and ``make model``
took 202 s and 138 s for them. Three builds of the pipeline model took 138 s to 151 s, of which the compiler
takes about half. These times were taken on a machine shared with other jobs. The pipeline model was reduced in
three steps, all measured on two threads:

===================================================  ===========  ===========  =======
Pipeline model                                       States       Rules fired  Time
===================================================  ===========  ===========  =======
slots symmetric across both ports, packed, ``-O2``   22,028,208   33,027,206   745 s
slots in role order per port, packed, ``-O2``        10,232,949   15,387,746   346 s
slots in role order per port, unpacked, ``-O3``      10,232,949   15,387,746   232 s
at most three groups open at once                    2,921,604    4,375,709    63 s
===================================================  ===========  ===========  =======

Run again beside the last step on the same shared machine, the model without the group limit took 245 s in the
verifier and 322 s in ``make``.

The runs that led to the replay rules are listed under Findings.

Decisions
---------

The following points are not settled by the specification and were decided in the models.

- A port reset marks every group of the port that is not free as silent when the front end is cleared, before the
  walk. A group that is already releasing at the reset therefore sends no COMPLETE, even if its slot is freed
  before the walker reaches it.
- The grant link loads a message into an output register and holds it until the host takes it. The order
  GRANT, ERROR, COMPLETE applies when the register is loaded, because a GRANT that arrives later must not replace
  an offered message.
- The check that every granule is held when GRANT is taken applies only to groups that the host has not aborted,
  because a host that aborts a group can still receive its GRANT before the COMPLETE (Interface, section
  "Commands").
- A pool batch that fails waits for a release event when any of its lanes met LOCK or CAPACITY, on the bank of the
  lowest such lane. Otherwise it waits 4 cycles when a lane met PENDING, and is issued again at once when it only
  lost arbitration.
- A release wait counts release events from edge L+2. An event from a release written at edge L+1 is seen both
  by the read (through the write bypass) and by the wait, which only wakes the group early.
- The recovery walker leaves a releasing group alone and ends with every slot free, as in the Resets section.

Findings
--------

The first run of the message model, with COMPLETE suppressed only for groups that the walker visits, found that
a group aborted while acquiring, locked and then released between the port reset and the walker's visit sent its
COMPLETE after recovery to a host that no longer knew the tag. The decision above removes it.
``tests/cases/model_reset_complete.txt`` holds the scenario for the testbench.

The pipeline model finds a livelock with the replay rules as they stand. Two ports open the same large group.
The younger group locks the first batch because its batch reaches the banks one cycle earlier, and the older
group waits for it. Every retry of the older group also issues its later batch, whose lookup of the last granule
succeeds and places a pending write that is then squashed. The younger group, retrying that granule as a
PENDING failure every 8 cycles, meets the squashed entry each time, because with a retry interval of 4 the older
group also retries every 8 cycles. ``tests/cases/model_pending_livelock.txt`` holds the scenario and the trace.
Two further traces of the same kind were found while trying changes to the replay rules:

- a pool batch whose first lane has a lock conflict looks up its second lane on every retry and blocks the other
  port's PENDING retry of that granule in the same way
- when a PENDING failure is retried at once, two pool batches of the two ports on the same two granules each
  meet the other's squashed entry, 4 cycles apart, forever

Neither changes to the retry timing alone nor an age order on PENDING results removed all three, because each
needs only a squashed lookup that recurs in step with the other port's retry. The replay rules now break that step
in two ways, and the specification and the port follow them:

- A current group that fails on LOCK, CAPACITY or PENDING issues the failed granule alone, as a one-lane batch,
  until that granule commits. Full batches resume on the next edge.
- A pool batch with a LOCK or CAPACITY result waits for a release event of that bank, without the retry interval.

A first form of the rule retried the whole failed batch alone, and the model found the same livelock inside that
batch. The younger group's retry of granules 2 and 3 met the older group's lock on granule 2, its lookup of
granule 3 succeeded and was dropped, and the older group's PENDING retry of granule 3 met that entry every 8
cycles. Retrying the failed granule alone removes it. The model then stopped on a finite wait of 29 edges without a
lock, in which the older group's retry of its last granule met PENDING three times, on writes of the younger port's
pool batch and of later batches that its current group had issued before its own conflict. The progress limit
was raised for that wait.

The progress check then counted edges, and a limit of 32 edges found no error in 21,619,943 states, but took 348 s.
It now counts failed decisions instead, with a separate bound on edges between decisions, so that the length of a
wait does not multiply the states. With that check the model was run once more with the retry interval kept for
pool batches, and found a livelock of period 8. Port A's current group held granules 0 and 1 and waited for
granule 2, which port B's current group held. Port A's pool group [3,4] met a capacity conflict on granule 4,
whose entry port A's own current group held, and on every retry at the interval its lookup of granule 3 left a
pending write. Port B's PENDING retry of granule 3 met that write each time. The pool rule above removes it.

=============================================  ============  ============  ======  ==============================
Replay rules                                   States        Rules fired   Time    Result
=============================================  ============  ============  ======  ==============================
as in the first run                            7,016,916     9,812,034     87 s    livelock (24 edges)
failed batch alone                             8,445,059     11,459,772    114 s   livelock (24 edges)
failed granule alone                           27,079,205    37,866,317    360 s   finite wait of 29 edges
failed granule alone, pool with interval       8,813,855     11,977,077    117 s   livelock (12 failures)
failed granule alone, pool on events only      22,028,208    33,027,206    342 s   no error
=============================================  ============  ============  ======  ==============================

The first three runs had neither symmetric ports nor the pool rule of the Decisions section. All of these runs
were on four threads, before the slots were placed in role order.

The model keeps the first forms of the two rules behind the constants ``retry_granule_alone`` and
``pool_waits_for_event``. ``make model-old-rules`` builds one copy of the model with each constant set to false and
passes only when both copies stop on the progress check with "no lock taken for too long". With
``retry_granule_alone`` false, a current group retries with full batches and no granule alone. With
``pool_waits_for_event`` false, a pool batch with a LOCK or CAPACITY result waits for a release event or the retry
interval, whichever comes first.

===============================  ===========  ===========  ======  ================================
Copy                             States       Rules fired  Time    Result
===============================  ===========  ===========  ======  ================================
``retry_granule_alone`` false    2,366,865    3,537,972    51 s    livelock, trace of 49 edges
``pool_waits_for_event`` false   3,160,096    4,719,059    81 s    livelock, trace of 39 edges
===============================  ===========  ===========  ======  ================================

In the first copy both ports open the same large group and one of them a pool group, and the group that holds the
first batch retries its last granule as a PENDING failure every 8 cycles against the squashed lookup that the
other group's full retry leaves. This is the first livelock above. The second copy ends in the livelock of period
8 described above, with port A's current group [0..2], its pool group [3,4] and port B's current group [2..4].
The trace, and the point at which it is found, can differ between runs. In another run the first copy stopped
after 1,816,054 states with a trace of 38 edges. Times are on two threads, and ``make`` took 110 s and 157 s
for the two copies.

What the models leave out
-------------------------

The message model has no timing, no sequence numbers, no malformed commands, no OPEN on a busy tag and no COMMIT
on a tag that is not granted. It holds one command per port in flight, so a command accepted before a reset is
carried out before the reset. It has a single release queue head per port instead of several drains, one reset
per round, and no reset during recovery. The commit log has two records and a COMMIT needs one free record,
where the port needs four.

The pipeline model has no ABORT, no port reset, no commit log or back end (a granted group is committed by its
host at any edge and goes straight to the release queue), no initialization, no grant link and no counters. Its
release crossing takes no cycle, and a slot is freed on the edge of its last release write instead of the edge
after. Its retry interval is fixed at 4, and the pool holds one group. A LOST batch is issued again on the edge of its
decision, one cycle before the port issues it. Groups of more than one batch have three granules, so at most two
batches of a group are in flight.

At most three groups are open at once, so the two ports never both hold two groups. The pipeline model therefore
has no state in which both ports run a large and a pool group together, and none in which both ports acquire a
group while an earlier group of each waits for its commit or is being released. A port can still open a second
group beside its first, or after it, while the other port has one group or none.

The pool's issue rules are not in the pipeline model: it holds one pool group per port, and its large groups are
acquired one at a time. The model therefore has no hold of a pool entry while a pool batch of its port with a meeting
index is in flight, no order between new, untried and retried entries, no entry that leaves the pool after a second
PENDING or to make a place, no next group that starts behind the last batch of the current one, no hold of the next
group after a failure of the current group, and no stamp that a next group takes from the current group. The faults
that these rules mend need more groups than the model's limit (the livelock of overlapping pool groups needs five
groups of one port open at once, and the livelock of large groups behind an older next group needs two large groups of
each port, a queue group that has left the pool, and the groups that hold them back), and each stands as a case of the
testbench instead: ``pool_pending_case`` and ``next_group_case`` in the replay test, and ``bypass_after_contention``
and ``large_group_stream`` in the bypass test. Pool groups of the two ports that meet each other's pending writes are
reached only by the random tests of the testbench and by the burst runs recorded in bench-02 and bench-03, which are
not part of the testbench.
