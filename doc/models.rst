Protocol models
===============

The lock protocol is described by two Murphi models in ``model/``, which are checked by explicit state
enumeration with Rumur. The message model follows every command and message between the two hosts, the ports, the
lock table, the commit log and the back end, without timing. The pipeline model follows the lane pipeline of both
ports and the banks edge by edge. Both are written from the Interface and Units chapters and are run at the
smallest size at which requests of the two ports collide. ``make model`` generates each verifier, compiles it with
``-O2 -mcx16``, runs it on four threads and fails when a model reports an error. The products are placed in
``build/model/``.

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
large groups                [0..2] and [2..4], two batches each
pool groups                 [0], [4] and [3,4]
pending writes per bank     3 (ages 0 to 2)
release FIFO                2 per port per bank
retry interval              4 cycles (the smallest value of ``RETRY``)
host OPENs                  2 per port per round, a new round once the pipeline and banks are empty
==========================  ========================================================================

The model contains the split into batches, the request crossing with the per-bank arbiter (lowest lane within a
port, the older group between ports), the read with the compare of both ways and the pending writes, the result
crossing with LOST, the decide stage with squash of younger batches and rewind of the lock cursor, the replay
kinds, the pool with its hold rules, the commit write and the release write on one write port per bank, and the
release event one edge after each release write. It checks:

- ownership: no granule is held by both ports, no lock is written over a held way, and a group is granted only
  when every granule of its range is held by it
- data: every locked way is a lock that the model's record of holders contains, and every held lock is either in
  the table or is the committed pending write of the next edge
- order: a large group commits its granules in ascending order, holds only a prefix of its range, and never
  issues a batch while a granule below it is neither held nor in flight
- progress: while some group is acquiring and no granted group waits for its host, a lock must be taken at least
  every 24 edges

Results
-------

=================  ===========  ===========  =======  =====================================================
Model              States       Rules fired  Time     Result
=================  ===========  ===========  =======  =====================================================
``awa_messages``   4,555,736    19,312,854   166 s    no error
``awa_pipeline``   7,016,916    9,812,034    87 s     livelock found (progress check), search stopped
=================  ===========  ===========  =======  =====================================================

Times are on four threads, including the liveness proof of the message model. The pipeline model stops at its
first error, so its ownership, data and order checks hold only over the states explored up to that point, and
that count changes from run to run with the order in which the threads meet the error.

The pipeline model was also run once with the retry interval at 5 and at 12. At 5 the progress check fails on a
similar trace, which has not been analysed further and may be a long but finite wait. At 12 no error was found
in 22,880,000 states within five minutes, and the search did not finish.

Decisions
---------

The following points are not settled by the specification and were decided in the models.

- A port reset marks every group of the port that is not free as silent when the front end is cleared, before the
  walk. A group that is already releasing at the reset therefore sends no COMPLETE, even if its slot is freed
  before the walker reaches it.
- The grant link loads a message into an output register and holds it until the host takes it. The order
  GRANT, ERROR, COMPLETE applies when the register is loaded, because a GRANT that arrives later must not replace
  an offered message.
- A host that aborts a group can still receive its GRANT, before the COMPLETE. The check that every granule is
  held when GRANT is taken applies only to groups that the host has not aborted.
- A pool batch that fails waits according to its lowest failing lane, as a large group does.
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
needs only a squashed lookup that recurs in step with the other port's retry. The replay rules must break that
step, for example by letting a group that resumes after a wait issue only its failed batch until it is decided,
and by letting a pool batch with a lock or capacity conflict wait for a release event only. Until the
specification takes such a rule, ``make model`` fails on the pipeline model.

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
after. Its retry interval is fixed at 4, the progress check allows 24 edges without a lock, and the pool holds
one group. Groups of more than one batch have three granules, so at most two batches of a group are in flight.
