Hold 01: delay cells of release 1.1 against the setup floor
============================================================

Hold 01 searches route 10 and ECO 05, the layouts of release 1.1 (commit db3d06f, built by signoff 07), for delay
cells on paths with less than 60 ps of setup at SS, before the hold repair is changed. It was made with the hold-rule
check of the next commit (``flow/check_hold_rule.tcl``, judged by ``flow/check_hold_rule.py``) on the databases of
that build, with the router's extraction: the kit's rules for route 10 and the kit update's for ECO 05. A delay cell
is an instance of a delay master (``HB*``) or an instance that hold repair named ``hold*``. For each one the check
reads the worst setup slack at SS through its output and its own delay on that path, and the worst hold slack at FF
through it with its own delay there. A cell that no end needs is one whose hold slack at FF, less its own delay,
stays at or above zero. That figure takes each cell alone, so it overstates what a chain of such cells can give up.

===============================================  ======================  ======================
Figure (functional mode)                         route 10                ECO 05
===============================================  ======================  ======================
delay cells                                      3,281                   5,575
named by hold repair (``hold*``)                 1,457                   3,512
delay masters placed by setup and slew repair    1,660                   1,896
delay masters on port buffers                    164                     167
cells on paths under 60 ps of setup at SS        1                       332
their own delay on those paths (ps, summed)      49.4                    24,112.5
of them named by hold repair                     0                       38 (3,009.5 ps)
of them needed for hold at FF                    0                       15 (1,863.3 ps)
cells that no end needs for hold at FF           2,880                   5,017
ends under 60 ps of setup at SS                  11                      1,357
of them with a delay cell on their worst path    1                       220
===============================================  ======================  ======================

In shift mode, with its 10 ns clocks, no path has less than 60 ps of setup at either level, so no delay cell breaks
the floor there.

The two worst setup paths at each level and the delay cells that they carry:

=========  ======================================================  ==========  ===============================
Level      End (start)                                             Setup (ps)  Delay cells on the path
=========  ======================================================  ==========  ===============================
route 10   ``u_port_a.u_release.drain_count[17]`` (``done_seen_``  47.7        none
           ``drain[10]``)
route 10   ``u_port_a.u_release.drain_count[16]`` (same start)     48.5        none
ECO 05     ``u_port_a.u_issue.lane_tag[91]`` (``u_port_a.``        19.0        ``rebuffer7761``
           ``command[65]``)                                                    (HB1xp67 SLVT, 56.5 ps)
ECO 05     ``u_port_b.u_slots.state[368]`` (``u_port_b.``          20.9        none
           ``u_recovery.walk_slot[5]``)
=========  ======================================================  ==========  ===============================

Cause
-----

On route 10 the hold repair's own cells keep the floor, and the one delay cell under it (``rebuffer7761``, 59.3 ps)
was put in by setup repair, which takes the delay masters for small buffers: 1,617 of them are named ``rebuffer``
and 7 ``load_slew``. On the ECO the kit update's wires take about 20 ps from every path, and the ECO repairs setup only
to 5 ps, so 1,357 ends fall under the floor. Most of the delay cells on them (293 of 332, 21,067 ps) are those
buffers of setup repair. Hold repair at the ECO added 2,055 cells, 38 of which sit on such paths, and 15 of the 332
are needed for hold where they stand.

Release 1.0's count of 16 hold buffers under the floor (987 ps) was read on sign-off's extraction of route 08, so it
is not directly comparable with this table. Sign-off's own extraction of route 10 and ECO 05 was not searched.
