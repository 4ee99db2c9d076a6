# genoa-awa: atomic-write arbiter

`awa` is the dual-port atomic-write arbiter of an enterprise SSD controller. It sits between two host-port front
ends and the write-buffer back end, locks every 4 KiB granule of an atomic write group in a 16-bank lock table,
grants the group to its host, logs its commit, and passes committed groups to the back end in commit order. Groups of
the two ports whose ranges overlap are serialized. The block is built flat on ASAP7 at 1.05 GHz (952 ps), with 22
SRAM macros and about 80,000 cells, and seven lookup lanes per port.

![Routed layout](doc/images/final.png)

Routed layout of run route-04 at commit 3d0f0f5, scaled by `make doc/images/final.png`: port A's group table at the
north-west, port B's at the north-east, the commit log at the north centre, and the sixteen lock-table banks in two
rows of facing pairs around the crossbar channel. Port A's pins are on the west edge, port B's on the east, the
back-end link on the north and the AHB slave and scan pins on the south, with `clk` at the south-west corner.

## Status

The design is not signed off. The full-size block is routed to GDS, and the whole sign-off has run on it in both
modes at every corner. What it and the project's own checks still find is listed in `signoff/pending`, and below.

### RTL freeze

The RTL is frozen at commit 146e0f2. The last two changes before it came from the runs of the freeze: the reset
synchronizers' test bypass is built from kit AO22 cells (the crossing search found `rst_n` reaching 5,633 registers
through a term that synthesis added), and the AHB slave's response state resets while `hresetn` is sampled low (the
four-state run of the synthesized netlist). Later RTL changes need a reason from a report, a review or a failing test.
The outline is frozen with it: core 261.36 x 130.68 um (34,154.5 um2), die 263.52 x 132.84 um (35,006.0 um2), set
in the flow settings as `core_size`.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Cells at synthesis | about 80,000 | 79,259 | 3d0f0f5 | route-04 |
| Cells after layout | at most 160,000 | 98,616 (14,744.5 um2), no taps or fill | 3d0f0f5 | route-04 |
| Lookup lanes | 3 to 10 | 7 | 6e9ce2a | synthesis-03 |
| Setup, SS, OCV, routed | no violation | +36.6 ps (sign-off: +49.1 ps) | 3d0f0f5 | route-04, signoff-02 |
| Hold, SS and FF, routed | no violation | +5.8 ps at FF (sign-off: +3.1 ps at FF, both modes) | 3d0f0f5 | route-04, signoff-02 |
| Global-route overflow, router markers | none | 0, 0 | 3d0f0f5 | route-04 |
| Clock skew over every `clk` register and macro pin | 60 ps at each corner | 59.3 / 46.4 / 37.7 ps at SS / TT / FF (59.8 ps at SS with the kit update) | 3d0f0f5 | route-04 |
| Clock insertion delay | 380 ps | **422.4 ps at SS** (431.2 ps with the kit update); 326.9 ps at TT | 3d0f0f5 | route-04 |
| Clock slew | 60 ps | **73.3 ps at 5 register pins at TT**; 108.6 ps at tree pins at SS | 3d0f0f5 | route-04 |
| SLVT share | at most 35% | 8.2% of cells (13.0% of area); flops LVT; **32 clock buffers SLVT** | 3d0f0f5 | route-04 |
| Utilization | 62% at the start | 61.6% at synthesis; 72.8% final with macros (61.3% beside them) | 3d0f0f5 | route-04 |
| Outline | 2:1, frozen | core 261.36 x 130.68 um, die 263.52 x 132.84 um | 3d0f0f5 | route-04 |
| Static IR drop | 3% per rail | 1.855% on VDD and VSS, at bank 10 | 3d0f0f5 | signoff-02 |
| DRC, LVS | clean | clean: 258 rules, LVS traced to the cells' pins (no device deck for the kit) | 3d0f0f5 | signoff-02 |
| Lock rate per lane | at least 1.0 | 7 / 7 = 1.0 | 3d0f0f5 | signoff-02 |
| Grant latency | at most 8 cycles | 7 | 3d0f0f5 | signoff-02 |
| Testbench, twelve runs | all pass | all pass (16 of 16 items) | 3d0f0f5 | signoff-02 |
| Coverage | 90% of lines and branches | 100% of 1,158 lines and 443 branches | 787993e | mutants-02 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 787993e | mutants-02 |
| Scan shift through every chain | pass | pass, 16 chains (2,656 shifts) | 3d0f0f5 | route-04 |
| Four-state control outputs after reset | none unknown | none, on the RTL and the synthesized netlist | 3d0f0f5 | route-04 |
| Equivalence, synthesized and routed netlist | equal | equal (about 1 minute each) | 3d0f0f5 | route-04 |
| Protocol models | no error, under 5 minutes | both pass (pipeline model 10.2 million states) | f230b8d | Protocol models |
| Whole sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: 26 passed; crossings (`reset/hresetn`) and clocks (slew 73.7 ps at 5 pins at TT) failed, both pending | 3d0f0f5 | signoff-02 |
| Kit-update ECO trial | within 4% of cell area | 470.6 um2 (3.40%) for the swappable cells; 4,303 single-size cells to resynthesize | cac0590 | eco-trial-01 |

Figures that rest on the SRAMs' typical-only timing views are estimates.

## Open items

Each is listed in `signoff/pending` with its figure, where a check reports it.

- Clock insertion delay at SS is 422.4 ps against 380 ps. The regions of the H-tree differ in depth, and delay
  buffers ahead of the early taps add up to about 65 ps. The tree's clock slew is over 60 ps at the H-tree's quadrant
  inputs, at the SRAM clock buffers and at five register pins. The trunk is routed on M6 and M7, but at default width,
  because the router tapered the non-default rule away.
- 32 clock buffers under one chained clock gate are SLVT. The 2,053 clock gates are the RVT ``ICGx1`` that synthesis
  infers, which the SLVT and Vt script reports as a note.
- The crossing search finds the first stage of the AHB reset synchronizer feeding the slave's response state
  (``asserted`` output of the synchronizer, added at the freeze). That is a metastability hazard, and the fix, which
  is the first change after freeze, takes the response state's reset from the second stage without losing an access
  that opens in the cycle after release.
- The mutant survivors are answered by argument, not proof: the reset value of port B's slot ``abort`` flag is never
  read, and bank 14's ``~init_we`` term in the release pop cannot act while every release queue is empty (mutants-02).
- The equivalence proof holds registers free and keeps ``test_mode`` and ``scan_en`` low, so the scan logic is proved
  only by the shift simulation, which covers shift but not capture, and not the order of flops inside a chain. A read
  of ``status`` past its end in the port issue unit gives an unknown value in simulation (never used).
- The Liberty views leave out the register crossing's ``set_max_delay`` bounds, and the LEF blocks every layer over the
  whole outline. No top-level trial has used them.
- The specification estimates 3 mW for each bank SRAM, while the workload gives about 9 mW (power-01). The grid's M7
  and M8 pitch was halved for it.
- The pipeline model takes about 5 minutes at 2 threads, at the edge of its limit.
- While 32 clock buffers are SLVT, the clock buffer case of the SLVT script's self-test shows its failure only by the
  count (33 against 32). `make signoff` has not run as one command: its parts ran as the CI flow and checks of route 04
  and the sign-off run of signoff-02 in the same checkout.
- In shift mode the resets are held deasserted by case analysis. A tester that pulses a reset during capture is timed
  in no mode, because the project has no capture mode.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs, at full size and from an empty build folder:

- the sign-off command's lock, design, bench, coverage and mutant checks, the four-state check and the protocol
  models, beside the layout flow
- synthesis, placement, the early sign-off run on the placed DEF, and the floorplan check with its self-test
- the clock tree, detailed routing, fill and the GDS merge
- on the routed layout, side by side: the layout check in both modes (constraints that match nothing, unconstrained
  endpoints, macro legality, supply connections, unrouted nets, router markers and slack at every corner against
  `signoff/pending`), the clock skew, insertion and slew checks, the SLVT and utilization figures, the scan shift
  simulation, and equivalence of the synthesized and the routed netlist with the RTL, each with its self-test

A check that a row `ci:NAME` of `signoff/pending` lists is counted as a listed miss, and fails if it passes. The last
line counts passed checks, failures and listed misses. The run took 44.8 minutes on 15 cores (route-04).

| Target | Result |
|---|---|
| `make` (`make all`) | every level from synthesis to the hand-off views in `build/flow/views/`: GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF, SDC for each mode and the pin order file |
| `make signoff` | `make all`, the project's checks of the routed block, then `signoff run signoff/awa.toml` over every check; `SIGNOFF_ARGS=--record` records the figures |
| `make synth` | netlist, summary and post-synthesis paths in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `final`, `gds` | databases and DEF of each stage in `build/flow/` |
| `make check-layout`, `clock-report`, `clock-slew`, `design-figures` | the project's checks of the routed layout, each with a `-selftest` target |
| `make scan-shift`, `four-state`, `equiv`, `coverage` | scan shift, four-state, equivalence and coverage, each with a self-test but coverage |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan and scan check, and its failure on two bad copies |
| `make eco-trial` | the banned cells of the kit update in the routed design |
| `make model`, `model-old-rules` | the Murphi models, and their failure with the earlier replay rules |

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in [Tools](tools/README.rst). `build/` is a
link to a cache folder and is never committed.

## Documentation

The specification is in `doc/`: the plan and its derivations, the interface (ports, messages, registers and resets),
the units and their internal timing, the protocol models, the design review and the integration notes. Run records
are in `runs/`, with `runs/runs.csv` as the table of runs.
