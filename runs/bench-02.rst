Bench 02: the lane issue faults and their mend
==============================================

The testbench gained three cases, each shown to fail on the RTL of ff88acf (release 1.2 with the power changes):
``pool_pending_case`` at the end of the replay test, and ``bypass_after_contention`` and ``large_group_stream`` at the
end of the bypass test. The twelve runs were built with the simulator outside the sign-off command (``--binary
--timing``, the files of ``design.json`` and the kit's sequential and AO cell models) and run one by one.

==============================  ==================================  ==================================
Run                             RTL of ff88acf                      RTL of c3f1a79 and of d5bb9b8
==============================  ==================================  ==================================
``+test=replay``                BENCH FAIL with 6 failures          BENCH PASS
``+test=bypass``                BENCH FAIL with 50 failures         BENCH PASS
other ten runs                  BENCH PASS                          BENCH PASS
128 KiB stream, each port       3.200 granules a cycle              5.536 (bound 5.333)
``sustained_rate``              2.726                               2.734
``lock_rate_both``              3.883                               4.812
``lock_rate``, latency          7, 7                                7, 7
==============================  ==================================  ==================================

On ff88acf the replay test left four groups of ``pool_pending_case`` acquiring for good::

   BENCH FAIL t=16557000 cycle=17392 port 0 tag 114 not granted within 3000 cycles
   port 0 tag 114 HOST_ACQUIRING first 1d0000b5 count 2 accepted 14380

and the bypass test granted the eight uncontended groups 10 to 14 cycles after acceptance::

   BENCH FAIL t=14575000 cycle=15310 port 1 tag 153: 1 granules granted 11 cycles after acceptance, bound 8

``lock_rate_both`` rises because the new OPEN now goes ahead of retries, so a port's stream is no longer held
behind batches that lost a bank to the other port.

Burst runs
----------

The task that found the livelock also reported it under random bursts from both ports. A scratch copy of the
testbench, not committed, added a ``burst`` test: 20 OPENs of 1 to 3 granules within 6 granules on a random base,
from port A, port B or both, committed at their GRANT, then a drain of at most 4,000 cycles. ``RETRY`` was set to 4,
8, 16 or 64 every 50 bursts. Each seed ran 3,000 bursts.

====================================================  ======  ==================================================
RTL                                                   Seeds   Result
====================================================  ======  ==================================================
ff88acf                                               1       6 bursts did not finish, the first near burst 170;
                                                              3 with groups of one port acquiring, 3 of both
9e100a2 (hold, issue order, place-giving, next group  4       BENCH FAIL with 71 to 129 failures a seed; each of
behind the last batch)                                        the 20 printed is a drain that did not finish with
                                                              groups of both ports acquiring
c3f1a79 without the second-PENDING exit               6       4 bursts did not finish in 18,000
c3f1a79                                               6       18,000 bursts, all finished
d5bb9b8 (the OPEN in the command register not held)   6       18,000 bursts, all finished
====================================================  ======  ==================================================

The first mend made the bursts of both ports stop more often than before. A trace of the first stall on 9e100a2
showed each port's current group holding the granule that the other needed.
Port A retried its failed granule alone at the retry interval, and its next group, started behind that retry, looked
up the granule after it. That lookup was squashed with each failed retry, and its pending write met port B's PENDING
retry of the same granule every 8 cycles. c3f1a79 starts the next group only behind a full batch, and sends a pool
entry that meets PENDING a second time to the acquisition queue. d5bb9b8 takes the hold off the OPEN in the command
register for timing (see route-14), and the burst runs were repeated on it.

Not run: the sign-off command's bench, coverage and mutant checks on these commits, which signoff 12 runs, and a
proof of progress for pool groups of both ports, which the pipeline model does not reach (see Protocol models).
