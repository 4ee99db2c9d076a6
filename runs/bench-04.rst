Bench 04: the failed granule's index at the retry's due cycles, and its mend
============================================================================

The lane issue held an OPEN in the command register, and each pool entry by a registered hold, from the index of the
current group's failed granule only while ``cur_wait`` was not ``WAIT_NONE``. From the cycle in which the current
group's retry fell due until the retry issued, ``cur_wait`` was ``WAIT_NONE``. An OPEN that took the lanes in that
cycle, or a pool entry in the cycle after it, issued ahead of the retry, locked the index and left the current group
behind a younger lane-fitting group of its port. Commit 4d782fd holds both from ``cur_single``, which is set from the
failure on LOCK, CAPACITY or PENDING until the failed granule commits, and blocks pool entries in the cycle after
every such failure, the ones whose retry is due at once included.

The runs below used the retry-hold bench (Verification, section "Retry hold bench") with the simulator of the
project's flow, and the sign-off command's bench check (``signoff run signoff/awa.toml --only bench -j 4``).

======================================  ==================================  ==================================
Run                                     RTL of 27c4816 with the lane issue  RTL of 4d782fd
                                        of fd821cc
======================================  ==================================  ==================================
retry-hold, ``timer-pool``              fails with the OPEN at 71, both     25 of 25 points pass, both ports
                                        ports
retry-hold, ``timer-open``              fails with N at 71, both ports      25 of 25, both ports
retry-hold, ``event-pool``              fails with the OPEN at 59, both     20 of 20, both ports
                                        ports
retry-hold, ``event-open``              fails with N at 59, both ports      20 of 20, both ports
retry-hold, ``seen-open``               12 of 396 points fail, both ports   396 of 396, both ports
sign-off bench check                    not run                             16 of 16 items pass
128 KiB stream, each port               5.504 (bench-03)                    5.504 granules a cycle
``sustained_rate``                      2.734 (signoff 13)                  2.734
``lock_rate_both``                      4.812 (signoff 13)                  4.812
``lock_rate``, ``grant_latency``        7, 7 (signoff 13)                   7, 7
======================================  ==================================  ==================================

On the earlier lane issue, ``timer-pool`` fails where the OPEN is accepted 71 cycles after G1, one cycle before the
retry falls due: N, in the pool, issues in the cycle after the retry's due cycle, locks W in its port's way, and G1's
retry then meets a capacity conflict at W and waits for N's release::

   BENCH FAIL timer-pool port 0 OPEN at 71: N granted at cycle 3252, before G1 at cycle 3320

The ``seen-open`` failures lie where the other port's COMMIT of H comes 4 cycles before to 7 cycles after G1's
acceptance and N is accepted 13 cycles after that COMMIT: G1's failure then already counts the release event, its
retry is due at once, and N in the command register took that cycle.

The pace of queue groups does not depend on either hold: the current group's readiness reads neither
``index_held`` nor ``wait_fresh``, and the pace run of bench-03's scratch bench was not repeated. The ``wait_fresh``
term of failures whose retry is due at once is not reached by the bench: a copy of the RTL without it passes every
point.
