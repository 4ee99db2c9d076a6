# genoa-awa: atomic-write arbiter

`awa` is the dual-port atomic-write arbiter of an enterprise SSD controller. It sits between two host-port front
ends and the write-buffer back end, locks every 4 KiB granule of an atomic write group in a 16-bank lock table,
grants the group to its host, logs its commit, and passes committed groups to the back end in commit order. Groups of
the two ports whose ranges overlap are serialized. The block is built flat on ASAP7 at 1.05 GHz (952 ps), with 22
SRAM macros and about 80,000 cells, and seven lookup lanes per port.

![Layout](doc/images/layout.png)

Routed layout of run route-08 at commit 84ee62a, drawn by `make doc/images/layout.png`: the 22 SRAM macros in blue,
the placed cells in grey, the trunk, centre buffers, H-tree and regional taps of `clk` in red, and the tree
builder's nets below the taps in yellow. Port A's group table is at the north-west, port B's at the north-east, the
commit log at the north centre, and the sixteen lock-table banks stand in two rows of facing pairs around the
crossbar channel. Port A's pins are on the west edge, port B's on the east, the back-end link on the north and the
AHB slave and scan pins on the south, with `clk` at the south-west corner. The routed picture is
[doc/images/final.png](doc/images/final.png).

## Status

Release 1.0 hands over the frozen database (route 08) and the kit-update ECO database (ECO 03), with their views.
One `make signoff SIGNOFF_ARGS=--release` on a clean checkout of commit 2c9b215 built both levels, ran the project's
checks and ran `signoff run --release` on each level: **SIGNOFF PASS** on `awa` (29 checks) and on `awa_eco` (30
checks, with the kit update's wires at every corner), each figure unchanged from the recorded runs (signoff 05). The
project's own clock check misses the insertion delay of 380 ps at SS (407.2 ps, 414.9 ps with the kit update) and
the tree pin slew of 60 ps after four attempts; it is the one listed miss, in `signoff/pending` and under Open items,
and the design is released with it.

### Release 1.0

Release 1.0 is commit 2c9b215. `make` at that commit rebuilds the frozen database of route 08 (the layout stages are
unchanged since c91b29e) and the ECO database of ECO 03, and writes the hand-off views of both (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC by mode and the pin order file; see the integration notes). Its release run
(signoff 05, 107.5 minutes from an empty build folder) gave SIGNOFF PASS at both levels, with the project's checks at
7 passed, 0 failed and the clock miss listed. The commits after it change records and documents only.

### RTL freeze

The RTL is frozen at commit 146e0f2, with the outline: core 261.36 x 130.68 um (34,154.5 um2), die 263.52 x
132.84 um (35,006.0 um2), set in the flow settings as `core_size`. One change followed the freeze, at d9ad749, for a
reason from a report: the crossing search found the first stage of the AHB reset synchronizer feeding the slave's
response state, and the state now resets from the last stage (see the specification's section on resets).

### Frozen design

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Cells at synthesis | about 80,000 | 80,156 (80,134 by the sign-off count) | c91b29e | route-08, signoff-04 |
| Cells after layout | at most 160,000 | 94,520 (14,619.2 um2), no taps or fill | c91b29e | route-08, signoff-04 |
| Lookup lanes | 3 to 10 | 7 | 6e9ce2a | synthesis-03 |
| Setup, SS, OCV, routed | no violation | +35.9 ps (sign-off slack check, 36 of 36 items) | c91b29e | signoff-04 |
| Hold, SS and FF, routed | no violation | +8.4 ps at FF, +30.0 ps at SS, both modes | c91b29e | signoff-04 |
| Hold buffers | estimate corrected to about 1,800 | 2,251 (8,574 in route-04) | 84ee62a | route-08 |
| Global-route overflow, router markers | none | 0, 0 | 84ee62a | route-08 |
| Clock skew over every `clk` register and macro pin | 60 ps at each corner | 52.2 / 39.1 / 32.4 ps at SS / TT / FF (52.5 ps at SS with the kit update); port skew 23.8 ps at SS | c91b29e | signoff-04 |
| Clock insertion delay from the pin | 380 ps at SS, also with the kit update | **407.2 ps at SS, 414.9 ps with the kit update** (314.6 / 258.3 ps at TT / FF); four attempts, see Open items | c91b29e | signoff-04, clock-eco-01 |
| Clock slew | 60 ps | register and SRAM pins 35.8 ps at TT (sign-off clocks check: pass); **tree pins 72.8 ps at the trunk corner buffer, 117 pins over at SS** | c91b29e | signoff-04 |
| SLVT share, clock cells | at most 35%; no SLVT clock cell | 8.8% of cells; flops, 1,326 clock buffers and 2,191 clock gates LVT | c91b29e | signoff-04 |
| Utilization | 62% at the start | 72.4% final with macros (60.8% beside them) | 84ee62a | route-08 |
| Outline | 2:1, frozen | core 261.36 x 130.68 um, die 263.52 x 132.84 um | c91b29e | signoff-04 |
| Static IR drop | 3% per rail | 1.86% on VDD and VSS | c91b29e | signoff-04 |
| DRC, LVS | clean | clean (DRC 3 of 3, LVS 7 of 7 items) | c91b29e | signoff-04 |
| Lock rate per lane | at least 1.0 | 7 / 7 = 1.0 | c91b29e | signoff-04 |
| Grant latency | at most 8 cycles | 7 | c91b29e | signoff-04 |
| Clock-domain crossings | every crossing synchronized or qualified | pass, 10 of 10 items | c91b29e | signoff-04 |
| Coverage | 90% of lines and branches | 100% of 1,155 lines and 440 branches | d9ad749 | AHB reset change |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | c91b29e | signoff-04 |
| Scan shift through every chain | pass | pass, 16 chains (2,656 shifts) | c91b29e | signoff-04 |
| Four-state control outputs after reset | none unknown | none, on the RTL and the synthesized netlist | c91b29e | signoff-04 |
| Equivalence | equal | synthesized netlist equal to the RTL (71 s), routed netlist equal to the synthesized netlist (99 s) | 97f1384 | route-08 |
| Protocol models | no error, under 5 minutes | both pass; pipeline model 2.9 million states in about 2.5 minutes at 2 threads | 52f83e9 | Protocol models |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks, 100 minutes; release run **SIGNOFF PASS**, 29 checks (record unchanged) | c91b29e, 2c9b215 | signoff-04, signoff-05 |

Figures that rest on the SRAMs' typical-only timing views are estimates.

### Kit-update ECO

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Banned instances left | none | 0 of 35,234 (every xp33 cell; no SLVT scan flop is in the design) | 0f59c9a | eco-03 |
| Cell area added | at most 4% | 369.5 um2, 2.53% (swaps 151.8, remaps 155.8, recovery -53.1, repair 115.1); sign-off goal 1.025 | 0f59c9a | eco-03, signoff-eco-02 |
| Macros, pins, outline | unmoved | unmoved (the ECO's own check); pins, pin order, outline and clock tree unchanged (sign-off frozen check) | 0f59c9a | eco-03, signoff-eco-02 |
| Setup / hold, SS and FF, raised capacitance | no violation | +21.7 ps setup at SS, +3.9 ps hold at FF, both modes (sign-off slack check, 36 of 36 items) | 0f59c9a | signoff-eco-02 |
| Clock skew, slew, insertion with the raised capacitance | as the frozen design | tree unchanged (frozen check); register slew 41.4 ps at TT, port skew 25.2 ps at SS; **insertion 414.9 ps at SS**, kept with the frozen tree (listed miss) | 0f59c9a | signoff-eco-02, signoff-04 |
| Static IR drop | 3% per rail | 1.86% | 0f59c9a | signoff-eco-02 |
| DRC, LVS | clean | clean (DRC 3 of 3, LVS 7 of 7 items); ECO 02 had failed DRC with 12 markers of V0.M1.AUX.3 | 0f59c9a | signoff-eco-02, signoff-eco-01 |
| Equivalence of the ECO netlist | equal | equal to the synthesized netlist (79 s) | 0f59c9a | eco-03 |
| Whole sign-off of `awa_eco` | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks, 65 minutes (ECO 02 before it: FAIL on DRC alone); release run **SIGNOFF PASS**, 30 checks (record unchanged) | 0f59c9a, 2c9b215 | signoff-eco-02, signoff-eco-01, signoff-05 |

## Open items

Each is listed in `signoff/pending` with its figure, where a check reports it.

- Clock insertion delay at SS misses 380 ps after four attempts at its cause: 392.0 ps in route 05 (gates copied
  to leaf level, taps by register weight, two centre buffers, SLVT gates), 407.2 ps in route 06 (the trunk's wide
  rule kept by the router, every gate LVT), 416.4 ps in route 07 (a third trunk buffer and a tighter slew aim), and
  373.6 ps in clock ECO 01 (the tap delay chains and SRAM clock feeds sized again on extracted wires), which was not
  adopted because it reads 381.4 ps with the kit update and leaves 3.6 ps of setup margin. The tree builder makes some
  regions a level deeper than others, the delay buffers that even out the earlier regions are sized on placement
  estimates that read the trunk and H-tree 23 to 50 ps early, and the SRAM clock pins sit one level below the
  registers. Skew meets 60 ps at every corner. Clock slew is over 60 ps at the clock pins of large LVT gates (62 to
  64 ps) and at the trunk's corner buffer (72.8 ps) at SS; every register and SRAM clock pin meets 60 ps at TT.
- The chip must allow the 27 ps of insertion delay over the specification when it balances the block's neighbours
  (see the integration notes).
- The mutant survivors are answered by argument, not proof: the reset value of port B's slot ``abort`` flag is never
  read, and bank 14's ``~init_we`` term in the release pop cannot act while every release queue is empty (mutants-02).
- The equivalence proofs hold registers free and keep ``test_mode`` and ``scan_en`` low, so the scan logic is proved
  only by the shift simulation, which covers shift but not capture, and not the order of flops inside a chain. A read
  of ``status`` past its end in the port issue unit gives an unknown value in simulation (never used). The routed
  netlists are proved against the synthesized netlist, not against the RTL directly, which had no answer.
- The Liberty views leave out the register crossing's ``set_max_delay`` bounds, and the LEF blocks every layer over the
  whole outline. No top-level trial has used them.
- The specification estimates 3 mW for each bank SRAM, while the workload gives about 9 mW (power-01). The grid's M7
  and M8 pitch was halved for it.
- The pipeline model allows at most three open groups, so the two ports never both hold two groups at once
  (Protocol models).
- In shift mode the resets are held deasserted by case analysis. A tester that pulses a reset during capture is timed
  in no mode, because the project has no capture mode.
- The ECO leaves 3.9 ps of hold at FF in sign-off (the router's extraction read 10.7 ps). A chip's flat timing can
  read hold inside a block a few picoseconds worse than the block alone.
- Every SRAM pin carries a 50 ps hold time in the macro views, which sets 459 of the 1,781 hold buffers.
- The release runs (signoff 05) are the only runs of both levels from one `make signoff`. The DRC deck judges 76 of
  the die's 378 windows at each level, and the sign-off command does not judge 69,737 (frozen) and 74,795 (ECO)
  markers in 18 rules that stock blocks also break. The LVS check traces metal and vias to the cells' pins, since the
  kit has no LVS deck.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, at full size and from an empty build folder:

- the sign-off command's lock, design, bench, coverage and mutant checks, the four-state check and the protocol
  models, beside the layout flow
- synthesis, placement, the early sign-off run on the placed DEF, and the floorplan check with its self-test
- the clock tree, detailed routing, fill and the GDS merge
- on the routed layout, side by side: the layout check in both modes (constraints that match nothing, unconstrained
  endpoints, macro legality, supply connections, unrouted nets, router markers and slack at every corner against
  `signoff/pending`), the clock skew, insertion and slew checks, the SLVT and utilization figures, the scan shift
  simulation, and equivalence of the synthesized netlist with the RTL and of the routed netlist with the synthesized
  one, each with its self-test
- the kit-update ECO on the routed database with its checks and their self-tests, the ECO netlist's equivalence, and
  the hand-off views of both databases

A check whose name alone keys a row of `signoff/pending` (a key without a colon, which the sign-off command leaves to the project) is counted as a listed miss, and fails if it passes. The last
line counts passed checks, failures and listed misses. Each check prints its time. The last local CI, on a clean clone of
commit 2c9b215 with an empty `HOME`, passed 17 checks with the clock miss listed, in 16 minutes, beside the start of
the release run (signoff 05). On the earlier machine it took 30 minutes alone (commit 60ae2c4), of which the clock
checks took 23, and 47 minutes beside a sign-off run.

| Target | Result |
|---|---|
| `make` (`make all`) | every level from synthesis to the hand-off views of both databases, in `build/flow/views/` (frozen) and `build/eco/views/` (ECO): GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF, SDC for each mode and the pin order file |
| `make signoff` | `make all`, the project's checks of both layouts (`scripts/signoff.sh`), then `signoff run` on `signoff/awa.toml` and `signoff/awa_eco.toml`; `SIGNOFF_ARGS=--record` records the figures and `SIGNOFF_ARGS=--release` makes both the release runs |
| `make synth` | netlist, summary and post-synthesis paths in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `final`, `gds` | databases and DEF of each stage in `build/flow/` |
| `make check-layout`, `clock-report`, `clock-slew`, `design-figures` | the project's checks of the routed layout, each with a `-selftest` target |
| `make scan-shift`, `four-state`, `equiv`, `coverage` | scan shift, four-state, equivalence and coverage, each with a self-test but coverage |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan and scan check, and its failure on two bad copies |
| `make eco-trial` | the banned cells of the kit update in the routed design |
| `make eco`, `eco-check`, `eco-check-selftest`, `eco-equiv`, `eco-views` | the kit-update ECO on the frozen routed database in `build/eco/`, its checks of banned cells, macros, pins and added area with their failure on bad copies, its netlist's equivalence and its hand-off views |
| `make model`, `model-old-rules` | the Murphi models, and their failure with the earlier replay rules |

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in [Tools](tools/README.rst). `build/` is a
link to a cache folder and is never committed.

## Documentation

The specification is in `doc/`: the plan and its derivations, the interface (ports, messages, registers and resets),
the units and their internal timing, the protocol models, the design review and the integration notes. Run records
are in `runs/`, with `runs/runs.csv` as the table of runs.
