Place 05: seven lanes, lane sources computed ahead of the choice
================================================================

Seven lanes brought synthesis to 80,414 cells (synthesis 03), nearest the planned 80,000. Its placement (place 04)
missed by 128.8 ps. The worst paths ran from the port's command register into the lane tags, 22 cells deep:

.. code-block:: text

   u_port_a.command[49]/QN -> ... -> u_port_a.u_issue.lane_tag[115]/D     -128.8
   u_port_b.u_release.lane_bank[25]/QN -> ... -> u_port_b.u_release.drain_count[26]/D     -118.2

The lane issue chose the batch base first (pool entry, new group, or current group) and only then added the lane
offsets and the tag carry. The choice waits for the new group's overlap and index checks against the current group,
so the adders sat behind them. Each source now computes its own banks, rows and tags, and the choice selects the
finished lanes. The second path counted the issued releases, at the end of the credit prefix over the sixteen banks,
into the drain counters in the same cycle. The count is now registered first, with the drain's last-batch flag, so
a drain still completes only after its last batch is counted.

=======================  =============  =============
Figure                   place 04       place 05
=======================  =============  =============
synthesis cells          80,414         82,161
WNS (ps)                 -128.8         -44.5
TNS (ps)                 -14,430.6      -998.7
hold WNS, ideal (ps)     -11.4          -11.6
overflow (tracks)        469            182
placed cells             93,369         95,783
placed utilization       not recorded   69.1%
=======================  =============  =============

Timing is at SS in func with ideal clocks, 5% OCV, the SRAMs' 10% derate and 30 ps of setup uncertainty, with scan
flops and clock gates in place. The 5% target for placement (-48 ps) is met. The remaining misses are the new-group
path into the lane tags (-44.5 ps) and the core reset's quiet signal fanning out to the command registers' enables
(-44.5 ps), which the clock tree stage's repair can buffer. The adders cost 1,747 cells, so the block is now 2.7%
over the planned size; six lanes were not tried again.

Congestion is lower (182 tracks over the reduced capacity, none short of real tracks), around x = 123 to 164 um
between the two bank rows.

The floorplan check passes every item, its self-test fails both bad copies, and the sign-off command's early run on
``build/flow/3_place.def`` passes lock, placement (taps), constrained, exceptions and sdc:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 254 s
   PASS  exceptions   3 of 3 items passed, 254 s
   PASS  sdc          21 of 21 items passed, 255 s
   SIGNOFF PARTIAL awa (not signed off): 5 passed

Not run: clock tree, hold repair, routing and the whole sign-off. Hold is not repaired at placement.
