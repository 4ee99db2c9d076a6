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

The design is not signed off. The whole sign-off of route 08 (signoff-03) had passed every check that had ended when this was written, and its
clock checks had not ended. The project's own checks still miss the clock insertion delay and the routed netlist's
equivalence proof. The kit-update ECO stage has run on route 06's database, which is identical to route 08's
(2.50% of cell area added, no banned cell left), and its sign-off has run only in parts.

### RTL freeze

The RTL is frozen at commit 146e0f2, with the outline: core 261.36 x 130.68 um (34,154.5 um2), die 263.52 x
132.84 um (35,006.0 um2), set in the flow settings as `core_size`. One change followed the freeze, at d9ad749, for a
reason from a report: the crossing search found the first stage of the AHB reset synchronizer feeding the slave's
response state, and the state now resets from the last stage (see the specification's section on resets).

### Frozen design

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Cells at synthesis | about 80,000 | 80,156 | 84ee62a | route-08 |
| Cells after layout | at most 160,000 | 94,520 (14,619.2 um2), no taps or fill | 84ee62a | route-08 |
| Lookup lanes | 3 to 10 | 7 | 6e9ce2a | synthesis-03 |
| Setup, SS, OCV, routed | no violation | +24.1 ps (sign-off slack check: pass, 36 of 36 items) | 84ee62a | route-08, signoff-03 |
| Hold, SS and FF, routed | no violation | +8.9 ps at FF, +28.1 ps at SS, both modes (sign-off slack check: pass) | 84ee62a | route-08, signoff-03 |
| Hold buffers | estimate corrected to about 1,800 | 2,251 (8,574 in route-04) | 84ee62a | route-08 |
| Global-route overflow, router markers | none | 0, 0 | 84ee62a | route-08 |
| Clock skew over every `clk` register and macro pin | 60 ps at each corner | 52.2 / 39.1 / 32.4 ps at SS / TT / FF (52.5 ps at SS with the kit update) | 84ee62a | route-08 |
| Clock insertion delay from the pin | 380 ps at SS, also with the kit update | **407.2 ps at SS, 414.9 ps with the kit update** (three attempts, see Open items) | 84ee62a | route-08, route-05 to 07 |
| Clock slew | 60 ps | register and SRAM pins 35.7 ps at TT; **tree pins 72.8 ps at the trunk corner buffer, 117 pins over at SS** | 84ee62a | route-08 |
| SLVT share, clock cells | at most 35%; no SLVT clock cell | 8.8% of cells (4.4% of area); flops, 1,326 clock buffers and 2,191 clock gates LVT | 84ee62a | route-08 |
| Utilization | 62% at the start | 72.4% final with macros (60.8% beside them) | 84ee62a | route-08 |
| Outline | 2:1, frozen | core 261.36 x 130.68 um, die 263.52 x 132.84 um | 84ee62a | route-08 |
| Static IR drop | 3% per rail | 1.86% on VDD | 84ee62a | signoff-03 |
| DRC, LVS | clean | clean (DRC 3 of 3, LVS 7 of 7 items) | 84ee62a | signoff-03 |
| Lock rate per lane | at least 1.0 | 7 / 7 = 1.0 | 84ee62a | signoff-03 |
| Grant latency | at most 8 cycles | 7 | 84ee62a | signoff-03 |
| Clock-domain crossings | every crossing synchronized or qualified | pass, 10 of 10 items (the AHB reset fixed) | 84ee62a | signoff-03 |
| Coverage | 90% of lines and branches | 100% of 1,155 lines and 440 branches | d9ad749 | AHB reset change |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (before the AHB change) | 787993e | mutants-02 |
| Scan shift through every chain | pass | pass, 16 chains (2,656 shifts) | 84ee62a | route-08 |
| Four-state control outputs after reset | none unknown | none, on the RTL and the synthesized netlist | 84ee62a | route-08 |
| Equivalence, synthesized and routed netlist | equal | synthesized netlist equal (67 s); **routed netlist inconclusive** (the sign-off command's own check passes) | 84ee62a | route-08 |
| Protocol models | no error, under 5 minutes | both pass; pipeline model 2.9 million states in about 2.5 minutes at 2 threads | 52f83e9 | Protocol models |
| Whole sign-off | SIGNOFF PASS | 24 checks passed (lock to ir); clocks and the checks after it had not ended when this was written | 84ee62a | signoff-03 |

Figures that rest on the SRAMs' typical-only timing views are estimates.

### Kit-update ECO

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Banned instances left | none | 0 of 34,528 (every xp33 cell, no SLVT scan flop in the design) | 8ddd0c0 | eco-01 |
| Cell area added | at most 4% | 293.8 um2, 1.99% (swaps 150.3, remaps 156.6, recovery -55.8, repair 42.7) | 8ddd0c0 | eco-01 |
| Macros, pins, outline | unmoved | unmoved (the ECO's own check and sign-off's frozen check) | 8ddd0c0 | eco-01 |
| Setup / hold, SS and FF, raised capacitance | no violation | +20.4 ps setup at SS, +2.4 ps hold at FF (sign-off's slack check alone) | 8ddd0c0 | eco-01 |
| Equivalence of the ECO netlist | equal | equal (73 s) | 8ddd0c0 | eco-01 |
| Whole sign-off of `awa_eco` | SIGNOFF PASS | not run | | |

eco-01 ran on route 04's routed database, before the clock structure of this pass, so it is a trial of the
stage and not the ECO of the frozen design.

## Open items

Each is listed in `signoff/pending` with its figure, where a check reports it.

- Clock insertion delay at SS misses 380 ps after three attempts at its cause: 392.0 ps in route 05 (gates copied
  to leaf level, taps by register weight, two centre buffers, SLVT gates), 407.2 ps in route 06 (the trunk's wide
  rule kept by the router, every gate LVT), 416.4 ps in route 07 (a third trunk buffer and a tighter slew aim), against
  422.4 ps in route 04. The tree builder makes some regions a level deeper than others, and the delay buffers that
  even out the earlier regions, sized on placement estimates, come out 20 to 55 ps later once extracted. Skew meets
  60 ps at every corner. Clock slew is over 60 ps at the clock pins of large LVT gates (62 to 64 ps) and at the
  trunk's corner buffer (72.8 ps) at SS; every register and SRAM clock pin meets 60 ps at TT.
- The ECO level's whole sign-off, its equivalence proof in CI and its hand-off views have not run. CI runs the ECO
  stage and its checks.
- The mutant survivors are answered by argument, not proof: the reset value of port B's slot ``abort`` flag is never
  read, and bank 14's ``~init_we`` term in the release pop cannot act while every release queue is empty (mutants-02).
- The equivalence proof holds registers free and keeps ``test_mode`` and ``scan_en`` low, so the scan logic is proved
  only by the shift simulation, which covers shift but not capture, and not the order of flops inside a chain. A read
  of ``status`` past its end in the port issue unit gives an unknown value in simulation (never used).
- The Liberty views leave out the register crossing's ``set_max_delay`` bounds, and the LEF blocks every layer over the
  whole outline. No top-level trial has used them.
- The specification estimates 3 mW for each bank SRAM, while the workload gives about 9 mW (power-01). The grid's M7
  and M8 pitch was halved for it.
- The pipeline model now allows at most three open groups, so the two ports never both hold two groups at once
  (Protocol models).
- In shift mode the resets are held deasserted by case analysis. A tester that pulses a reset during capture is timed
  in no mode, because the project has no capture mode.
- Every SRAM pin carries a 50 ps hold time in the macro views, which sets 459 of the 1,781 hold buffers.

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

A check that a row `ci:NAME` of `signoff/pending` lists is counted as a listed miss, and fails if it passes. The last
line counts passed checks, failures and listed misses. Each check prints its time.

| Target | Result |
|---|---|
| `make` (`make all`) | every level from synthesis to the hand-off views of both databases, in `build/flow/views/` (frozen) and `build/eco/views/` (ECO): GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF, SDC for each mode and the pin order file |
| `make signoff` | `make all`, the project's checks of both layouts (`scripts/signoff.sh`), then `signoff run` on `signoff/awa.toml` and `signoff/awa_eco.toml`; `SIGNOFF_ARGS=--record` records the figures |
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
