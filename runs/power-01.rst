Power 01: grid, port buffers, scan enable tree and shift constraints
====================================================================

Power 01 is a trial through routing of the floorplan and placement changes made after signoff 01, on the netlist
synthesized at 15:51 (before the reset bypass kit cells) with the tree and route scripts of CTS 03, at 4 threads.

Signoff 01 read 4.30% of drop on VDD at bank 13's SRAM. A bank draws about 9 mW in the workload, against the 3 mW of
the specification's estimate, and with the M7 and M8 straps at 21.6 um some banks had no M7 strap above them, so their
current ran sideways in M6. Halving the M7 and M8 pitch to 10.8 um brought the worst drop to 1.86%. M8 carries no
signals, and the M7 straps now take about 12% of its tracks. Every port now has a buffer, and ``scan_en`` and
``test_mode`` are freed from case analysis while placement buffers and repairs their nets, which gives ``scan_en`` a
tree of its own. The resets are held deasserted by case analysis in shift mode, which the tester does while the
chains shift, so the synchronizers' first stages need no hold repair there. Log macro pairs stand 0.072 um further
apart, the M4 spacing to wide metal.

=========================================  ==========================  ==========================
Figure (sign-off command, routed)          signoff 01                  power 01
=========================================  ==========================  ==========================
IR drop, VDD / VSS                         4.30% / 3.95%               1.855% / 1.855% (bank 10)
pins over the 320 ps slew limit, SS        42 (worst 372 ps)           0 (worst 269 ps)
ports without a buffer                     146                         0
hold in shift, SS / TT / FF (ps)           -51.3 / -40.1 / -34.3       25.4 / 11.0 / 4.9
setup / hold in func, SS (ps)              31.6 / 27.4                 30.9 / 25.4
router markers                             1                           0
=========================================  ==========================  ==========================

.. code-block:: text

   PASS  ir           drop/VDD 1.855 % (at most 3)

The sign-off run for ``ir`` read a copy of the routed DEF in which 45 clock nets named like their driving buffers were
renamed, because the netlist reader of the check failed on them. The tree script names its nets ``clknet_*`` since.
Placement timing came out worse than with the earlier scripts on every seed tried (for example -83.3 ps against
-11.8 ps on the new netlist with seed 1), and the tree stage's repair recovered it (+5.0 ps). Shifting the R0 banks by
24 nm did not make the route stage's M5 blockage at their pin edges needless (about 850 M4 spacing markers without
it), so the shift was left out and the blockage kept. No GDS, ``drc`` or whole sign-off run was made on this trial.
