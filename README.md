# genoa-awa: atomic-write arbiter

`awa` is the dual-port atomic-write arbiter of an enterprise SSD controller. It sits between two host-port front
ends and the write-buffer back end, locks every 4 KiB granule of an atomic write group in a 16-bank lock table,
grants the group to its host, logs its commit, and passes committed groups to the back end in commit order. Groups of
the two ports whose ranges overlap are serialized. The block is built flat on ASAP7 at 1.05 GHz (952 ps), with 22
SRAM macros and about 80,000 cells, and seven lookup lanes per port.

![Layout](doc/images/layout.png)

Routed layout of run route-12 at commit b07d788, drawn by `make doc/images/layout.png`: the 22 SRAM macros in blue,
the placed cells in grey, the trunk, centre buffers, H-tree, taps and sub-taps of `clk` in red, and the branch and
leaf nets below the sub-taps in yellow. Port A's group table is at the north-west, port B's at the north-east, the
commit log at the north centre, and the sixteen lock-table banks stand in two rows of facing pairs around the
crossbar channel. Port A's pins are on the west edge, port B's on the east, the back-end link on the north and the
AHB slave and scan pins on the south, with `clk` at the south-west corner. The routed picture of the same run,
drawn by `make doc/images/final.png`, is [doc/images/final.png](doc/images/final.png). Both pictures were scaled
from the build of the local CI run on a clean clone of commit 2500862, whose route 12 is byte-identical to that
of b07d788.

## Status

Release 1.2 (commit 99bdae0) is the released design: the frozen database of route 12 and the ECO database of ECO 07,
whose layout stages are those of b07d788. Its release run (signoff 10, `make signoff SIGNOFF_ARGS=--release` on a
clean checkout, 97.3 minutes) passed all 10 of the project's checks with none listed and gave **SIGNOFF PASS** on
`awa` (29 checks) and on `awa_eco` (30 checks), every figure matching the record of signoff 09; `signoff/pending` is
empty. It meets every target of the specification that release 1.1 meets: setup +69.1 ps at SS and
hold +8.06 ps at FF on the frozen design, +33.6 ps and +6.50 ps on the ECO with the kit update's wires, no delay cell
on a path with less than 60 ps of setup at SS in either mode at either level, insertion 356.0 ps at SS (363.0 ps with
the kit update) against 380 ps, skew 43.1 / 32.3 / 27.4 ps at SS / TT / FF, and 2.57% of cell area added by the ECO.
Release 1.1 (b01278b) is the previous release, and release 1.0 (2c9b215), whose clock insertion misses the
specification's 380 ps by 27 ps, the one before it.

What changed from release 1.1, and what each change gained:

| Change | Commits | Gain | Runs |
|---|---|---|---|
| Hold repair by the specification's setup-floor rule: delay cells barred outside hold repair; after the tree and on the global routes, setup repair first, then the flow takes out delay cells under the floor or spare and places new ones by the rule; on extracted wires, up to three such passes after the router's repair (margins: setup 25 ps, hold 8 ps routed and 7 ps at the ECO); the hold-rule check of both layouts in CI and `make signoff` | 253093e, b07d788, 2500862 | delay cells on paths under 60 ps of setup at SS: none at either level (release 1.1: 1 frozen, 332 on the ECO); delay cells 1,087 and 77.4 um2 frozen (3,281, 198.6 um2), 1,629 and 123.9 um2 on the ECO (5,575, 342.4 um2); setup at SS +69.1 ps frozen (+51.9) and +33.6 ps on the ECO (+31.3); cell area added by the ECO 2.57% (2.85%) | hold-01, route-12, eco-07, signoff-09, signoff-10 |
| The hold passes on extracted wires time the clock checks' parasitics, since the router's own extraction read hold at FF 6 to 8 ps better than sign-off | b07d788 | hold at FF +8.06 ps frozen (+7.0) and +6.50 ps on the ECO (+5.9); route 11, on the router's extraction, had +3.85 ps | hold-02, route-12, signoff-09, signoff-10 |
| Hand-off views from the clock checks' parasitics | 98b8849 | the FF Liberty's input hold, up to 28 ps short in release 1.1's views, is at or above the block's own by 1.74 ps at the least | integration notes (Hold at the chip), on signoff 09's build |
| Shift constraints hold `scan_en` at the scan flops' enable pins | 2fd6dc8 | every one of the 19,546 clock sinks has a clock in shift in the project's timing, as in the handed-off shift constraints; sign-off times 90,050 endpoints (87,785) with 664 excepted (652) | signoff-09, signoff-10 |

| Figure (sign-off command unless named) | Release 1.1 (signoff 08) | Release 1.2 (signoff 10) |
|---|---|---|
| Setup at SS, frozen / ECO | +51.9 / +31.3 ps | +69.1 / +33.6 ps |
| Hold at FF, frozen / ECO | +7.0 / +5.9 ps | +8.06 / +6.50 ps |
| Cells, cell area (frozen) | 94,014, 13,730.2 um2 | 93,849, 13,779.4 um2 |
| Cell area added by the ECO | 391.3 um2, 2.85% | 354.3 um2, 2.57% |
| Delay cells under the setup floor, frozen / ECO (project check) | 1 / 332 (hold 01, on the router's extraction) | 0 / 0 |
| Clock insertion at SS, with the kit update (project clock report) | 355.6, 362.6 ps | 356.0, 363.0 ps |
| Clock skew at SS / TT / FF (project clock report) | 42.5 / 31.6 / 27.0 ps | 43.1 / 32.3 / 27.4 ps |
| Power at the workload, frozen / ECO | 217.6 / 218.2 mW | 217.8 / 218.6 mW |
| Static IR drop | 1.86% | 1.86% |
| DRC markers judged, LVS | 0, clean | 0, clean |
| Sign-off checks passed, awa / awa_eco | 29 / 30 | 29 / 30 |

### Release 1.2

Release 1.2 is commit 99bdae0. `make` at that commit rebuilds the frozen database of route 12 and the ECO database of
ECO 07 (the layout stages are those of b07d788), and writes the hand-off views of both (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF, SDC by mode and the pin order file; see the integration notes). Its record run (signoff 09, on
2166ed9, 115.4 minutes) and its release run (signoff 10, 97.3 minutes), each from an empty build folder, gave
SIGNOFF PASS at both levels with the project's checks at 10 passed, 0 failed and none listed.

### Release 1.1

Release 1.1, the previous release, is commit b01278b. `make` at that commit rebuilds the frozen database of route 10 and the ECO database of
ECO 05 (the layout stages are those of db3d06f), and writes the hand-off views of both (GDS, LEF, Liberty at SS, TT
and FF, netlist, SPEF, SDC by mode and the pin order file; see the integration notes). Its release run (signoff 08,
89.8 minutes from an empty build folder) gave SIGNOFF PASS at both levels with the project's checks at 8 passed,
0 failed and none listed.

### Release 1.0

Release 1.0, the release before 1.1, is commit 2c9b215. `make` at that commit rebuilds the frozen database of route 08 (the layout stages are
unchanged since c91b29e) and the ECO database of ECO 03, and writes the hand-off views of both (GDS, LEF, Liberty at
SS, TT and FF, netlist, SPEF, SDC by mode and the pin order file; see the integration notes). Its release run
(signoff 05, 107.5 minutes from an empty build folder) gave SIGNOFF PASS at both levels, with the project's checks at
7 passed, 0 failed and the clock miss listed: its clock insertion is 407.2 ps at SS (414.9 ps with the kit update)
against 380 ps, which release 1.1 repairs.

### RTL freeze

The RTL is frozen at commit 146e0f2, with the outline: core 261.36 x 130.68 um (34,154.5 um2), die 263.52 x
132.84 um (35,006.0 um2), set in the flow settings as `core_size`. One change followed the freeze, at d9ad749, for a
reason from a report: the crossing search found the first stage of the AHB reset synchronizer feeding the slave's
response state, and the state now resets from the last stage (see the specification's section on resets).

### Frozen design

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Cells at synthesis | about 80,000 | 80,134 standard cells by the sign-off count (80,156 with the 22 macros in the synthesis summary) | 2166ed9 | signoff-09 |
| Cells after layout | at most 160,000 | 93,849 (13,779.4 um2), no taps or fill (release 1.1: 94,014, 13,730.2 um2; release 1.0: 94,520, 14,619.2 um2) | 2166ed9 | route-12, signoff-09 |
| Lookup lanes | 3 to 10 | 7 | 2166ed9 | signoff-09 (bench) |
| Setup, SS, OCV, routed | no violation | +69.1 ps (sign-off slack check, 36 of 36 items); release 1.1 +51.9 ps, release 1.0 +35.9 ps | 2166ed9 | signoff-09, signoff-07, signoff-04 |
| Hold, SS and FF, routed | no violation | +8.06 ps at FF, +28.6 ps at SS, both modes; release 1.1 +7.0 ps at FF, release 1.0 +8.4 ps | 2166ed9 | signoff-09, signoff-07, signoff-04 |
| Hold buffers | estimate corrected to about 1,800 | 1,087 delay cells, 77.4 um2 (HB masters and the router's buffers named `hold`), none on a path with less than 60 ps of setup at SS in either mode (project hold-rule check); release 1.1: 3,281, 198.6 um2, one under the floor | 2166ed9 | route-12, signoff-09, hold-01 |
| Global-route overflow, router markers | none | 0, 0 | b07d788 | route-12 |
| Clock skew over every `clk` register and macro pin | 60 ps at each corner | 43.1 / 32.3 / 27.4 ps at SS / TT / FF over 19,477 pins (43.9 ps at SS with the kit update); port skew 18.0 ps at SS (sign-off) | 2166ed9 | signoff-09 |
| Clock insertion delay from the pin | 380 ps at SS, also with the kit update | 356.0 ps at SS, 363.0 ps with the kit update (274.8 / 226.5 ps at TT / FF); release 1.1: 355.6 / 362.6 ps; release 1.0: 407.2 / 414.9 ps | 2166ed9 | signoff-09, signoff-07, cts-05 |
| Clock slew | 60 ps | every tree pin within 60 ps at every corner in both modes: worst 52.5 ps at SS (a leaf buffer's input), 44.0 / 42.4 ps at TT / FF; register and SRAM pins 32.0 ps at SS; sign-off clocks check: pass | 2166ed9 | signoff-09 |
| SLVT share, clock cells | at most 35%; no SLVT clock cell | 11.4% of cells; 19,508 flops, 1,263 clock buffers and 2,265 clock gates LVT | 2166ed9 | signoff-09 |
| Utilization | 62% at the start | 70.0% final with macros (70.5% with the taps, as sign-off counts it; 57.3% beside the macros) | 2166ed9 | signoff-09 |
| Outline | 2:1, frozen | core 261.36 x 130.68 um, die 263.52 x 132.84 um | 2166ed9 | signoff-09 |
| Static IR drop | 3% per rail | 1.86% on VDD and VSS | 2166ed9 | signoff-09 |
| DRC, LVS | clean | clean (DRC 3 of 3, LVS 7 of 7 items); signoff 06 had one V0.M1.AUX.3 marker | 2166ed9 | signoff-09, signoff-06 |
| Lock rate per lane | at least 1.0 | 7 / 7 = 1.0 | 2166ed9 | signoff-09 |
| Grant latency | at most 8 cycles | 7 | 2166ed9 | signoff-09 |
| Clock-domain crossings | every crossing synchronized or qualified | pass, 10 of 10 items (671 crossings) | 2166ed9 | signoff-09 |
| Coverage | 90% of lines and branches | 100% of 1,155 lines and 440 branches | 2166ed9 | signoff-09 |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 2166ed9 | signoff-09 |
| Scan shift through every chain | pass | pass, 16 chains (2,656 shifts) | 2166ed9 | signoff-09 (project check) |
| Four-state control outputs after reset | none unknown | none, on the RTL and the synthesized netlist | 2166ed9 | signoff-09 (project check) |
| Equivalence | equal | synthesized netlist equal to the RTL (41 s), routed netlist equal to the synthesized netlist (58 s) | 2166ed9 | signoff-09 (project check) |
| Protocol models | no error, under 5 minutes | both pass; pipeline model 2.9 million states in about 2.5 minutes at 2 threads | 52f83e9 | Protocol models |
| Whole sign-off | SIGNOFF PASS | release run **SIGNOFF PASS**, 29 checks; record run **SIGNOFF PASS**, 28 checks; release 1.1's release run **SIGNOFF PASS**, 29 checks; release 1.0's **SIGNOFF PASS**, 29 checks | 99bdae0, 2166ed9, b01278b, 2c9b215 | signoff-10, signoff-09, signoff-08, signoff-05 |

Figures that rest on the SRAMs' typical-only timing views are estimates. Rows with commit 2166ed9 were measured by
signoff 09, the record run of that commit from an empty build folder; its layout stages are those of b07d788, and it
rebuilt route 12 and ECO 07 byte for byte. Signoff 10, the release run of 99bdae0 (release 1.2), rebuilt the same
layouts byte for byte and matched every recorded figure. Rows that name a project check come from the project's checks in the same
run, the rest from the sign-off command.

### Kit-update ECO

| Target | Specification | Measured | Commit | Run |
|---|---|---|---|---|
| Banned instances left | none | 0 of 35,868 (every xp33 cell; no SLVT scan flop is in the design) | 2166ed9 | eco-07, signoff-09 (project check) |
| Cell area added | at most 4% | 354.3 um2, 2.57% (swaps 150.7, remaps 155.9, recovery 0.0, repair 47.7); sign-off goal 1.026; release 1.1: 391.3 um2, 2.85% | 2166ed9 | eco-07, signoff-eco-07 |
| Macros, pins, outline | unmoved | unmoved (the ECO's own check); pins, pin order, outline and clock tree unchanged (sign-off frozen check) | 2166ed9 | signoff-09, signoff-eco-07 |
| Setup / hold, SS and FF, raised capacitance | no violation | +33.6 ps setup at SS, +6.50 ps hold at FF, both modes (sign-off slack check, 36 of 36 items); release 1.1 +31.3 / +5.9 ps, release 1.0 +21.7 / +3.9 ps | 2166ed9 | signoff-eco-07, signoff-eco-05, signoff-eco-02 |
| Delay cells on setup-critical paths | none under 60 ps of setup at SS | 1,629 delay cells, 123.9 um2, none under the floor in either mode (project hold-rule check); release 1.1: 5,575, 342.4 um2, 332 under the floor | 2166ed9 | eco-07, signoff-09, hold-01 |
| Clock skew, slew, insertion with the raised capacitance | as the frozen design | tree unchanged (frozen check); insertion 363.0 ps at SS and skew 43.9 ps with the kit update's wires (project clock report on the frozen tree); register slew 22.9 ps at TT, port skew 18.7 ps at SS (sign-off) | 2166ed9 | signoff-09, signoff-eco-07 |
| Static IR drop | 3% per rail | 1.86% | 2166ed9 | signoff-eco-07 |
| DRC, LVS | clean | clean (DRC 3 of 3, LVS 7 of 7 items) | 2166ed9 | signoff-eco-07 |
| Equivalence of the ECO netlist | equal | equal to the synthesized netlist (63 s) | 2166ed9 | signoff-09 (project check) |
| Whole sign-off of `awa_eco` | SIGNOFF PASS | release run **SIGNOFF PASS**, 30 checks; record run **SIGNOFF PASS**, 29 checks; release 1.1's release run **SIGNOFF PASS**, 30 checks; release 1.0's **SIGNOFF PASS**, 30 checks | 99bdae0, 2166ed9, b01278b, 2c9b215 | signoff-eco-08, signoff-eco-07, signoff-eco-06, signoff-05 |

## Open items

Each is listed in `signoff/pending` with its figure, where a check reports it; the list is empty at release 1.1 and
at release 1.2.

- The clock tree of release 1.0 (route 08) misses the insertion delay (407.2 ps at SS, 414.9 ps with the kit update),
  and a chip that still uses release 1.0 must allow the 27 ps over the specification (the integration notes give
  release 1.2's figures, with release 1.1's beside them).
- Closed in release 1.2 (route 12 and ECO 07, signoff 09 and 10): delay cells on setup-critical paths. Release 1.1 has one delay cell on a
  path with less than 60 ps of setup at SS on the frozen design (put in by setup repair) and 332 on the ECO, on the
  router's extraction (hold 01). Route 12 has 1,087 delay cells (77.4 um2, against 3,281 and 198.6 um2) and ECO 07
  1,629 (123.9 um2, against 5,575 and 342.4 um2), none of them on a path under the floor in either mode by the
  project's hold-rule check, which runs in CI and in `make signoff`. Route 12's worst setup path (+69.1 ps) still
  carries one delay cell of 82.3 ps ahead of an SRAM address pin; ECO 07's two worst carry none (the records of
  route 12 and ECO 07).
- The shift constraints hold `scan_en` at the scan flops' enable pins since 2fd6dc8, so the project's own shift timing
  clocks all 19,477 clock pins (design review R4-8). The case analysis finds those pins by the scan flops' names
  (`SDF*` masters); a scan flop of another master would be left unheld, and no check looks for one. Signoff 09
  recorded the figures that moved (90,050 timed and 664 excepted endpoints, against 87,785 and 652).
- The extraction reads the trunk and H-tree at default width, so the 0.16 um rule counts for nothing in the figures
  (R4-7). Single-register gate copies (73) and the small sub-tap regions that set the skew are left as they are
  (R4-9, R4-10).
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
- The ECO leaves 6.50 ps of hold at FF in sign-off and the frozen design 8.06 ps (signoff 09; release 1.1: 5.9 and
  7.0 ps). The chip needs no hold margin inside the block, but release 1.1's Liberty views read the input ports' hold
  up to 28 ps short at FF, so a chip that uses them must keep that margin at the input ports. The views of route 12
  and ECO 07 take the clock checks' parasitics and read every input's hold at or above the block's own (integration
  notes, Hold at the chip).
- The router's repair on extracted wires puts in about 1,700 buffers on the frozen layout, which the hold rule's first
  pass then takes out as spare; the passes' extractions take the layout stage from about 4 to 10 minutes.
- Every SRAM pin carries a 50 ps hold time in the macro views, which set 459 of the 1,781 hold buffers of route 05
  (not counted since); route 12's worst setup path ends at an SRAM address pin behind a delay cell of 82.3 ps.
- The DRC deck judges 76 of the die's 378 windows at each level, and the sign-off command does not judge 66,117
  markers of the frozen design and 68,914 of the ECO in 14 rules that stock blocks also break (signoff 09; 66,104 and
  72,025 in signoff 07; 69,737 and 74,795 at the two levels of release 1.0, in 18 rules). The LVS check traces metal and vias to the cells' pins, since the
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
- the hold-rule check of the routed layout in both modes (no delay cell on a path with less than 60 ps of setup at
  SS), with its self-test
- the kit-update ECO on the routed database with its checks and their self-tests, the hold-rule check of the ECO
  layout, the ECO netlist's equivalence, and the hand-off views of both databases

A check whose name alone keys a row of `signoff/pending` (a key without a colon, which the sign-off command leaves to the project) is counted as a listed miss, and fails if it passes. The last
line counts passed checks, failures and listed misses. Each check prints its time. The last local CI, on a clean clone
of commit 99bdae0 (release 1.2) with an empty `HOME`, passed 20 checks with none failed or listed, in 32 minutes,
beside the sign-off phase of that commit's release run (signoff 10); CI on 8395c8f, which adds only documents and
records to it, passed the same 20 checks alone in 25 minutes. CI on 2500862 had passed in 30 minutes alone and
rebuilt route 12 and ECO 07 exactly; the layout stage takes about 10 minutes. CI on b00087a had passed in 33 minutes. Before it, CI on 253093e passed 20 checks in
19 minutes, and on ac36e22 (the new clock tree) 18 checks in 17 minutes. Earlier, CI on a clean clone of commit 2c9b215 passed 17 checks with the clock miss listed, in 16 minutes,
beside the start of the release run (signoff 05). On the earlier machine it took 30 minutes alone (commit 60ae2c4), of which the clock
checks took 23, and 47 minutes beside a sign-off run.

| Target | Result |
|---|---|
| `make` (`make all`) | every level from synthesis to the hand-off views of both databases, in `build/flow/views/` (frozen) and `build/eco/views/` (ECO): GDS, LEF, Liberty for SS, TT and FF (one session each), netlist, SPEF, SDC for each mode and the pin order file |
| `make signoff` | `make all`, the project's checks of both layouts (`scripts/signoff.sh`), then `signoff run` on `signoff/awa.toml` and `signoff/awa_eco.toml`; `SIGNOFF_ARGS=--record` records the figures and `SIGNOFF_ARGS=--release` makes both the release runs |
| `make synth` | netlist, summary and post-synthesis paths in `build/synth/` |
| `make floorplan`, `place`, `cts`, `route`, `final`, `gds` | databases and DEF of each stage in `build/flow/` |
| `make check-layout`, `clock-report`, `clock-slew`, `design-figures` | the project's checks of the routed layout, each with a `-selftest` target |
| `make check-hold-rule`, `check-hold-rule-selftest`, `eco-hold-rule` | every delay cell of the routed and the ECO layout against the 60 ps setup floor at SS in both modes, and the check's failure on a copy with a delay cell put back on the worst setup path |
| `make delay-cell-report`, `eco-delay-cell-report` | a report, not a check: the delay cells of the routed and the ECO layout by master with their area, and the two worst setup paths at SS in each mode with the delay cells that they carry, on the clock checks' parasitics |
| `make signoff-paths` | a report, not a check: the two worst setup paths at SS in the last sign-off run of each level (its own path reports), with the delay cells that each carries |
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
