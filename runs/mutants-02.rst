Mutants 02: directed tests for the survivors
============================================

Mutants 02 is the sign-off command's bench, coverage and mutant checks on the RTL of 146e0f2 with the testbench of
787993e, run with at most 6 jobs. The mutant check took 749 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed (lines 100% of 1,158, branches 100% of 443)
   mutants: 29 of 30 caught over all modules (bar 85%), 19 of 20 in control (bar 70%)

=========================================================  ==========================  ===================
Survivor of the earlier run                                Test                        Run
=========================================================  ==========================  ===================
port B release ``drain_free`` stuck at 0                   ``release_link_stalled``    bypass
third record queue entry's clock gate stuck enabled        ``abort_behind_records``    errors
bank 15 ``bypass_tag[9]`` stuck at 0                       ``bypass_round``            hash
port B ``pool_timer`` with ``all_ok`` inverted             ``pending_retry``           replay
AHB reset bypass input stuck at 1 (new in this draw)       end of ``test_ahb``         ahb
=========================================================  ==========================  ===================

Two survivors remain, and neither is proved. The reset value of a slot's ``abort`` flag in port B is never read,
because the flag is read only through ``grant_released`` for a granted tag, and every grant after the core reset
belongs to a group whose OPEN wrote the flag first. The ``~init_we`` term of bank 14's release pop cannot act, because
``init_we`` is high only during the core reset and the 128 initialization cycles, while every release queue is empty
and both ports hold ``cmd_ready`` low. The mutant check's own proof gave up on both at its time limit.

The test for the pool wait relies on a measured unhindered latency plus an 8-cycle margin, and the link-stall test on
the COMPLETE queue depth of 8, which the specification does not state. The ahb run now switches ``test_mode`` while
the clocks run, with the block idle.
