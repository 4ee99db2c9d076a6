# genoa-awa: atomic-write arbiter

`awa` is the dual-port atomic-write arbiter of an enterprise SSD controller. It sits between two host-port front
ends and the write-buffer back end, locks every 4 KiB granule of an atomic write group in a 16-bank lock table,
grants the group to its host, logs its commit, and passes committed groups to the back end in commit order. Groups of
the two ports whose ranges overlap are serialized. The block is built flat on ASAP7 at 1.05 GHz (952 ps), with 22
SRAM macros and about 80,000 cells, and seven lookup lanes per port.

![Placed layout](doc/images/place.png)

Placed layout of run place-05 at commit 4eb1ca9 (power straps hidden), scaled by `make doc/images/place.png`: port
A's group table at the north-west, port B's at the north-east, the commit log at the north centre, and the sixteen
lock-table banks in two rows of facing pairs around the crossbar channel.

## Status

The design is not signed off. It has reached placement at full size; the clock tree, routing, GDS and the whole
sign-off run are still to come.

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Cells at synthesis | about 80,000 | 82,161 (80,414 before the lane-issue fix) | 4eb1ca9 | synthesis-04 |
| Lookup lanes | 3 to 10 | 7 | 6e9ce2a | synthesis-03 |
| Setup at placement, SS, OCV | within 5% of 952 ps (-48 ps) | -44.5 ps WNS, -998.7 ps TNS | 4eb1ca9 | place-05 |
| Global-route overflow at placement | none before detailed routing | 182 tracks | 4eb1ca9 | place-05 |
| SLVT share | at most 35% | 12.9% at synthesis | 4eb1ca9 | synthesis-04 |
| Starting utilization | 62% | 61.8% | 4eb1ca9 | place-05 |
| Outline | 2:1 | core 261.36 x 130.68 um | 4eb1ca9 | place-05 |
| Lock rate per lane | at least 1.0 | 7 / 7 = 1.0 | 4eb1ca9 | bench-01 |
| Grant latency | at most 8 cycles | 7 | 4eb1ca9 | bench-01 |
| Testbench, twelve runs | all pass | all pass | 4eb1ca9 | bench-01 |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30); control bar met | 29208e9 | bench-01 |
| Constraints, taps (early sign-off) | pass | pass | 4eb1ca9 | place-05 |
| Floorplan and scan check | pass | pass, 16 chains | 4eb1ca9 | place-05 |
| Protocol models | no error | message model passes; pipeline model finds a livelock at the shortest retry interval | d57c56f | Protocol models |
| Clock skew, insertion delay | 60 ps, 380 ps | not built yet | | |
| Hold at SS and FF | no violation | not repaired yet (-11.6 ps with ideal clocks) | 4eb1ca9 | place-05 |
| Static IR drop | 3% per rail | not run by the sign-off command yet | | |
| DRC, LVS, routing | clean | not routed yet | | |

Figures that rest on the SRAMs' typical-only timing views are estimates.

## Open items

- Clock tree, hold repair, detailed routing, GDS and the whole sign-off in both modes.
- The mutant bar over all modules (80% against 85%); directed tests for the survivors are being added.
- The pipeline model's livelock at the shortest retry interval (see Protocol models in the documentation), and its
  bench scenario.
- The ECO trial for the kit update, the clock latency script and the hand-off views.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's lock, design, bench and mutant
checks, synthesis, the layout flow through placement, the early sign-off run on the placed design, and the floorplan
check with its self-test, and ends with a count of passed and failed checks. Other targets:

| Target | Result |
|---|---|
| `make synth` | netlist, summary and post-synthesis paths in `build/synth/` |
| `make floorplan`, `make place` | databases and DEF of each stage in `build/flow/` |
| `make picture` | placement picture |
| `make check-floorplan`, `make check-floorplan-selftest` | the floorplan and scan check, and its failure on two bad copies |
| `make model` | the Murphi models (needs the rumur package; not run in CI) |

The project needs the installed `signoff` command, which is its sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose use is described in [Tools](tools/README.rst). `build/` is a
link to a cache folder and is never committed.

## Documentation

The specification is in `doc/`: the plan and its derivations, the interface (ports, messages, registers and resets),
the units and their internal timing, the protocol models, the design review and the integration notes. Run records
are in `runs/`, with `runs/runs.csv` as the table of runs.
