Power 02: power at the workload before and after the macro clock gates
======================================================================

Power 02 breaks the sign-off power check down by kind and unit at both levels, before and after the changes of
17d7e3d (macro clock gates), 7e8739b (the bank's register enables) and c12c992 (the tree). Before is release 1.2:
``signoff run signoff/awa.toml --only power`` (and ``awa_eco``) in folders of their own on the build of signoff 10
(release 1.2, 99bdae0), which gave signoff 10's figures exactly (217.785 and 218.571 mW). After is route 13 and
ECO 08: ``signoff run ... --only power,ir`` on the cache build of the working tree of b79bd78, whose layouts signoff
11 rebuilt from a clean checkout. The tables come from ``make power-breakdown`` and ``make eco-power-breakdown``
with ``POWER_DIR`` pointed at those folders. The check runs the testbench's workload (8,852 ns) at TT, with the
specification's 3 and 5 mW per macro added to the macros' Liberty.

=====================================  ==========  ==========  ==========  ==========
mW at the workload                     frozen      frozen      ECO         ECO
                                       release     route 13    release     ECO 08
                                       1.2                     1.2
=====================================  ==========  ==========  ==========  ==========
total (the check's ``power_mw``)       217.785     142.649     218.571     143.624
macro clock pins                       107.368     35.898      107.368     35.898
macro data pins                        0.246       0.249       0.248       0.251
macro leakage (Liberty and the 70 mW   72.836      72.836      72.836      72.836
of the specification)
clock buffers                          16.189      14.576      16.348      14.717
clock gates                            1.309       2.803       1.315       2.820
registers                              14.842      11.508      14.912      11.554
delay cells                            0.154       0.169       0.195       0.187
other logic                            4.840       4.610       5.350       5.360
internal / switching                   132.060 /   57.274 /    132.201 /   57.548 /
                                       12.719      12.413      13.355      13.066
the check's clock / sequential /       17.499 /    17.379 /    17.663 /    17.538 /
combinational / macro                  14.842 /    11.508 /    14.912 /    11.554 /
                                       4.994 /     4.779 /     5.545 /     5.547 /
                                       180.450     108.983     180.452     108.985
leakage of the standard cells          0.170       0.127       0.179       0.175
static IR drop                         1.86%       1.07%       1.86%       1.07%
=====================================  ==========  ==========  ==========  ==========

The estimate behind the change holds: the macro clock pins took 107.4 mW, 16 x 5.65 mW for the banks' two pins and
2.83 mW for each of the other six macros, at 2.10e9 edges a second. With the gates, a bank's pins see 7.14e8 edges
a second on average (a read in 23.5% of cycles, a write in 44.5%), a group table's 9.73e8 and a log macro's
4.77e8, and the macro clock pins take 35.9 mW. By unit, the banks fall from 148.5 to 86.9 mW and the log from 24.5
to 15.8 mW. The bank's register enables take the banks' registers from 5.73 to 2.43 mW, while the banks' clock
gates, the 32 SRAM gates among them, rise from 0.11 to 1.55 mW.

Release 1.2's breakdown, which set the order of the work (mW, frozen)::

    u_bank[0..15]   90.415 macro clock   50.062 macro leakage   5.731 registers   1.993 other
    u_log           11.302 macro clock   12.516 macro leakage   0.333 registers
    clock tree      16.189
    registers by group, all banks: pending_tag 1.432, pending_row 0.553, pending_group 0.537,
                                   req_tag 0.494, bypass_tag 0.475

After the changes, 72.8 mW (51%) is the macros' leakage, which the specification fixes, 35.9 mW the macro clock
pins in cycles that access them, 14.6 mW the tree's buffers, 11.5 mW the registers and 2.8 mW the clock gates.
The remaining register power is mostly the ports' group slots (``u_slots.state``, 0.96 mW a port) and the clock
pins of registers whose enables are seldom low. These were not changed. The check's activity comes from a run without
cell delays, so glitch power is left out, and the macros' power is only what their views and the specification give.

Trials on the way (route 13 record): the macro gates alone, with ``ICGx5`` gates and the old tree, gave 145.7 mW
frozen, and the bank's register enables then gave 142.3 mW on a layout that missed the clock bounds.
