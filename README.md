# Porphyry-STX

Porphyry-STX is the multi-layer stixel extractor of a front stereo-camera
ECU. It turns each 256-row column of a 960-column disparity and
semantic-score map into a list of stixels (start row, end row, class, mean
disparity) by exact dynamic programming over every start and end row, with
transition priors between ground, object and sky and a programmable maximum
segment height. It is implemented on ASAP7 as one top level, `stx_top`, with
ten SRAM macros and eight instances of one hardened segment-cost tile,
`stx_tile`, at a 1.2 GHz compute clock and a 600 MHz fabric clock.

![top level after placement, run C3: tiles west and east, SRAMs in the spine, signal pins on the south edge](runs/images/stx_top_place_c3.png)

The picture is the present top after placement (run C3, whose routed and
final databases were made from it), with the eight tiles, the SRAM
macros of the spine and the south pin edge; the routed top of release 1.0
is `runs/images/stx_top_route.png`.

**Status: release 1.0 stands, with figures from commit 6a18046. The tile is
signed off, the top is not, and release 1.1 has not been made.** Since
release 1.0 the top's flow repairs ahead of detailed routing, runs beside
the tile on views of the tile's clock tree, and reads the tile's final
views from its threshold swaps on; the hub drives its word load from a
register for each tile group (design review CL-7). On that flow the top
was built to its final GDS (run C3, `runs/stx_c3.rst`), and its swaps and
final stage were run again on the tile's final views and abstract (run
V1, `runs/stx_e1.rst`). Its sign-off S16 meets setup and hold at every
corner and mode (+2.3 ps at SS, +2.7 ps hold at FF), DRC, LVS and the
tile abstract, and fails on 10 pins over the slew limit at SS, on 38
router markers where top wires reach into the final tile abstract's
blocked area, on the VSS drop share (1.5084%) and on `record`, all rows
of `signoff/pending` with their causes. The tile's sign-off on its final
database passes (S14). After S16 the route stage gained a second slew
repair after its incremental global route, judged at global route only
(run G1), both tile abstracts now block the whole outline, and the grid
stage pairs its M7 straps over the tile columns (run W1), so a rebuild
from this commit differs from C3 from synthesis on. A top built on these
changes (run C4, stopped at the start of detailed routing) ends its
route stage's repairs at -17.4 ps setup with no slew pin over, but at
-8.0 ps hold at FF on global-route parasitics (C3: +5.9 ps). No chain was run from an empty build folder, so no release was
made. The RTL is frozen (see RTL freeze).

## Targets and measured results

The table below compares the specification's targets with what was
measured at release 1.0 and, in the rows marked "present flow", with the
top of runs C3 and V1 and its sign-off S16. Each figure names the run that gave
it and the commit it was made from; runs are listed in `runs/runs.rst`.
Figures that rest on the SRAMs' typical-only views are estimates. The
present flow no longer rebuilds release 1.0's top.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Cycles per column, sustained | at most 5,000 | 4,615 | bench run `workload` in S13 and R13, 6a18046 |
| Recursion turnaround | at most 12 cycles | 10 | `make turnaround` (in CI), 6a18046 |
| Frame time, 960 columns at 833 ps | at most 4 ms | 3.69 ms | from the two figures above |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | R13, 6a18046 |
| Tile setup at SS, hold at FF | at least 0 | +8.3 ps, +7.7 ps (sign-off, extracted) | R13, 6a18046 (recorded in S11) |
| Tile slew | at most 320 ps | no pin over (worst 250 ps) | S11, 1be8819; R13 passes |
| Tile static IR drop | at most 0.5% (tile's share of 2%) | VDD 0.41% (2.90 mV), VSS 0.30% at 12.15 mW (workload run) | R13, 6a18046 |
| Tile mutants at a release (design bench alone) | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | S11, 1be8819; R13 passes |
| Tile coverage (design bench alone) | 90% of lines and branches | 100% and 100% | S11, 1be8819; R13 passes |
| Top sign-off | SIGNOFF PASS | not signed off: the release run fails on setup and VSS drop (both open items); DRC, LVS, routing, levels, bench, gatesim, coverage, mutants, equiv, rtl, crossings, electrical and power pass; power 192.0 mW (estimate) | S13 (recorded) and R13, 6a18046 |
| Top setup at SS, hold at FF | at least 0 | func -12.5 ps at SS (1 of 29,408 endpoints), +102.8 ps at TT, +128.6 ps at FF; shift +13.3 ps at SS; hold +4.2 ps at FF in both modes (sign-off, extracted) | S13, 6a18046 |
| Top slew | at most 320 ps | no pin over (1 pin at 376 ps in P4) | S13, 6a18046 |
| Top static IR drop | at most 1.5% (top's share of 2%) | VDD 1.17% (8.2 mV), VSS 1.508% (10.6 mV at `u_tile7`) | S13, 6a18046 |
| Drop of both levels | at most 2% a rail | VDD 1.59%, VSS 1.80% (`make ir-sum`, fails on the top's share) | S13 and R13, 6a18046 |
| Top sign-off, present flow | SIGNOFF PASS | SIGNOFF FAIL, 25 checks pass (DRC 0, LVS, levels, bench, gatesim, coverage, mutants, equiv, power 192.9 mW among them). Failed: `routing`, 38 markers where top wires reach into the final tile abstract's blocked area (row added after the run), and `macros` only on its stale pending row (removed; `macros` then passes, folder `stx_top_macros`). Open: 10 slew pins, the VSS drop share and `record` against release 1.0 | S16 on V1, 9cba187 |
| Top setup and hold, present flow | at least 0 | func +2.3 ps at SS, +155.7 ps at TT, +216.6 ps at FF; shift +107.6 ps at SS; hold +13.8 ps at SS, +6.5 ps at TT, +2.7 ps at FF in both modes (sign-off, extracted) | S16 on V1, 9cba187 |
| Top slew, present flow | at most 320 ps | 10 pins over at SS (worst 477.6 ps), 3 at TT, 2 at FF; a routed repeater ECO (E1) stalled in detailed routing | S16 on V1, 9cba187; E1 |
| Top static IR drop, present flow | at most 1.5% | VSS 1.5084% (10.56 mV at `u_tile7`), VDD 1.2146% (8.5 mV at `u_sram_queue.u_macro`), at 192.9 mW; the VSS figure is at the tile's single feed node, 5.0 to 6.8 um from the nearest VSS M6-to-M7 crossing (`runs/stx_e1.rst`, section 6) | S16 on V1, 9cba187 |
| Top mutants and coverage | 26 of 30 and 14 of 20; 90% | mutants 26 of 30 and 17 of 20; coverage 99.3% of lines and 97.9% of branches | S13, 6a18046 |
| Four-state reset, netlists | no control output unknown | pass on the final netlists of both levels | `make xprop` in S13, 6a18046 |
| Flat timing, both levels | setup, hold and slew met | inside a tile +11.8 ps setup, +7.7 ps hold; into a tile -76.1 ps setup; top only -12.4 ps setup, -8.9 ps hold at a scan input; 501 pins over their slew limit at SS behind the tiles' inputs | `make flat-timing` in S13, 6a18046 |
| Flat timing, present flow | setup, hold and slew met | setup and hold met in both modes (inside a tile +11.8 ps, into +100.6 ps, out +365.5 ps, top only +2.3 ps at SS; hold +7.7, +9.3, +27.2 and +2.7 ps at FF); fails on the top's 10 slew pins at SS and 2 at FF | `make flat-timing` on V1 and T6, 9cba187 |
| SLVT share | at most 25% of cells | top 1.29%, tile 0.64%, whole block 0.78% | `make vt-top` in S13, 6a18046 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 13 files build; link, pin order and SDC read back; Liberty read-back fails on output hold | `make views`, `make views-check` in S13, 6a18046 |
| Hand-off views, present flow | GDS, LEF, Liberty, netlist, SPEF, SDC | built from V1's final database; `make views-check` passes on both levels: links, 324 pins in order, standalone SDCs equal to the originals, Liberty never optimistic (tile at most 3.20 ps pessimistic, top 0.42 ps) | `make views`, `make views-check` on V1 and T6, 9cba187 |
| Tile outline | 1.5:1 at 58% | 107.73 x 71.82 um, 7,737 um2 (goal at most 7,740), 1.500:1, 68.1% routed | S11, 1be8819 |
| Top outline | 1.25:1, long edge south | 383.616 x 307.020 um, 117,778 um2 (goal at most 117,800), 1.249:1, long edge south | `make floorplan-top` |
| Channels | at most 12 um | 1.92 to 6.00 um between facing macros, 5.94 um between tiles | `make floorplan-top` on P3 |
| South-edge pin order | as `flow/pin_order.txt` | 324 pins match, on the placed top and on the hand-off LEF | `make check-pins` in CI; `make views-check` in S13, 6a18046 |
| Cells | tile about 28,000; top 57,608 (planned after freeze) | tile 27,713 and top 57,385 as sign-off counts them after synthesis; top 76,905 placed | S13 and R13, 6a18046; P5 |
| CI time | about 20 minutes | 614 s in a clean clone with an empty home, beside a top placement; 872 s at f77da6f beside a sign-off run; 2,844 s at f5514e2 beside two flow runs | `.ci/run` at 71a8ca4, f77da6f and f5514e2 |

## Exit criteria

Each exit criterion of the specification is answered in the table below.

| Exit criterion | Answer | Run, commit |
|---|---|---|
| The sustained-workload run measures at most 5,000 cycles per column | 4,615 cycles per column in the bench's `workload` run, which every sign-off run of both levels repeats (figure `bench_cycles_per_column`) | S13 and R13, 6a18046 |
| Simulation shows the turnaround within 12 cycles | 10 cycles from a tile's registering of an end row's last candidate to that row's finished state being used by the next end row, counting the tile port registers: `make turnaround` runs the hub with the eight tiles and the prefix macros on three columns (9,989 checks, no early use of row state) | `make turnaround` at 6a18046 |
| A script confirms that the south-edge pins match the neighbour's order | `scripts/check_pins.py` (`make check-pins`) finds the 324 signal pins of the placed top on the south edge in the order of `flow/pin_order.txt`; `make views-check` runs it again on the hand-off LEF | CI; S13, 6a18046 |
| The top GDS and abstract, the netlists, constraints and measured figures are handed over | `make views` builds them from the final databases into `build/views` (GDS, LEF, Liberty at SS, TT and FF, both netlists, the SPEF of each level at each extraction corner, a standalone SDC a mode), and `make views-check` reads them back; the figures are in this README, `runs/` and `doc/integration.rst` | S13, 6a18046 |
| Sign-off passes at every level with these targets met | **Not met.** The tile passes with the release bars (R13) and again on its present final database (S14). Release 1.0's top fails on setup (-12.5 ps on one path) and on its VSS drop share (1.508% against 1.5%). The present top meets setup and hold and fails on 10 slew pins, on 38 router markers against the final tile abstract and on its VSS drop share (1.5084%) | R13, 6a18046; S14, 9bc1ae4; S16, 9cba187 |

## RTL freeze

The RTL is frozen as of this release of the repository. After freeze an
RTL change needs a reason from a report, a review or a failing test. The
outlines that the specification's utilization and aspect ratios give are
listed below.

| Level | Die width x height | Area | Ratio | Utilization |
|---|---|---|---|---|
| `stx_tile` | 107.73 x 71.82 um | 7,737 um2 | 1.500:1 | 58.3% of the core after scan (run T1) |
| `stx_top` | 383.616 x 307.020 um, long edge south | 117,778 um2 | 1.249:1 | 72% of the free core after placement (run P1) |

One RTL change was made after freeze, for a failing check: the four-state
simulation of the netlists left `stx_valid` unknown because the feeder's
prefix register had no reset, and it now has a synchronous one (design
review item CL-1). The top then synthesized to 57,403 cells. A second
change, for run C2's setup miss into hub half 1's end word, gives the hub's
word load one register for each tile group and registers the end select
from the row's next value, with the same cycle behaviour (design review
item CL-7). Three faults at the ports, each shown by a failing test,
changed the RTL again (CL-11 to CL-13): the AHB slave is idle with
`ahb_hreadyout` high through a fabric reset and takes an address phase
only at the fourth edge after `fab_rst_n` rises, the reset-flag
synchronizers are not cleared by the receiving domain's reset, so an
access that met the compute reset is refused, and the feeder drops a beat
beyond its credits at the port, before it is counted.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `stx_pkg.sv` holds sizes and formats |
| `model/` | Python reference model, its unit tests and the case generator |
| `tb/` | top-level testbench and the behavioural models of the four macro types |
| `tests/` | unit benches, the tile's own sign-off bench, the turnaround test, four-state and scan benches, generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | floorplan, pin-order, threshold-share, scan and flat timing checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, floorplan, design review, integration |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, OpenSTA (`sta`), KLayout, Python
3.11 and the ASAP7 platform of OpenROAD-flow-scripts. Sign-off is the
`signoff` command (version 1.6d), which is required: only its SIGNOFF PASS
counts as signed off.

## Test command

```
make ci
```

This is what continuous integration runs (`.ci/run`), in four lanes side
by side. A clean clone of 74d8ab4 with an empty home passed its 12
steps in 675 s beside the top's and the tile's route stages; at f5514e2,
while two flow runs held most of the machine's cores, it took 2,844 s. It
runs the model's unit tests, the unit benches (the stage-hash and supply
check tests among them), the turnaround
test, the four-state reset simulation on the RTL, `signoff run --only
lock,design,bench,mutants,coverage` on the top, the tile flow through
placement (which fails on an unconnected supply terminal) with its
floorplan check and threshold share, `signoff run
--early` on both levels, and the pin-order check. The top's lane takes
stand-ins of the tile's views, so that it need not wait for the tile's
lane. It prints `N passed, N failed` and fails when a step fails.

## Flow and sign-off

`make -k signoff` rebuilds both levels from a clean checkout to GDS, runs
the sign-off command on each level and the project's own checks on the
final databases, builds the hand-off views and adds the drop of both
levels. The top's stages through routing read views of the tile after its
clock tree (`make tile-views`), so they run beside the tile's routing and
ECO. The tile's pins are fixed at its floorplan, and both abstracts
block its whole outline on M1 to M6 (before this, the bounding box of its
content, which grew by 0.18 um after the clock tree in run T6; see Open
items). The threshold swaps, the final stage and sign-off read the
tile's final views, and the final database is read again with the final
abstract. The tile's sign-off runs beside the top's flow, and the top's
starts once the tile's has passed, so that each tile copy counts with its
own run's power. `runs/stx_chain.rst` gives the reasons.

A stage runs again when its command or the content of an input changes.
The checkout's own path is left out of the hash, so a checkout in another
folder finds the same stages current on one build folder. Each stage adds
its time to `stage_times.tsv` in its output's folder. The times of the
chain in an empty build folder, with the top beside the tile on the
15-core machine (runs T6, C1 and C2), are given in the table below.

| Stage | Time (s) | Stage | Time (s) |
|---|---|---|---|
| tile synthesis | 145 | top: tile's clock-tree views | 335 |
| tile floorplan, grid, scan | 72 | top synthesis | 200 |
| tile placement | 442 | top floorplan, grid, scan | 356 |
| tile clock tree | 231 | top placement | 2,055 |
| tile route | 9,451 | top clock tree | 634 |
| tile ECO | 8,605 | top route | 9,381 |

The tile's route took 71 minutes and its ECO 58 alone on release 1.0's
flow, and 9,451 s and 8,605 s here, beside the top's stages and trial
runs, so a chain within 5 hours has not been shown.

A release is made in two steps, since the sign-off command records
figures only in a run without the release bars:

```
make -k signoff SIGNOFF_FLAGS=--record
make release
```

| Target | Stage |
|---|---|
| `make tile-final-views` | tile from RTL to GDS (synthesis, floorplan, grid, scan, placement, clock tree, route, ECO, fill, stream), its LEF, and a late and an early Liberty view a corner |
| `make tile-views` | the tile's LEF and Liberty views from its clock-tree database, which the top's stages through routing read |
| `make top-final` | top from RTL to GDS (synthesis, floorplan, grid, scan, placement with a buffer at each SRAM read pin, clock tree with a buffer at each tile's clock pin, route with a second slew repair after the incremental global route, the threshold swaps `top-vt` on the tile's final views, fill, the final database read again with the final tile abstract, and stream) |
| `make top-eco` | outside the chain and CI: repeaters on the top's routed nets within 10% of the slew limit, and an incremental detailed route; run at 9cba187 on run V1's database (run E1, stalled in detailed routing) |
| `make top-wires` | placement and global-route parasitics of the top's clock-tree database, and their R and C per micron by net length (`scripts/wire_rc.py`) |
| `make top-congestion` | the top's global route on the clock-tree database, the router's table and a congestion map |
| `make signoff-tile`, `make signoff-top` | the full sign-off run of one level |
| `make release` | `signoff run --release` on both levels, into `build/signoff/release` |
| `make own-checks` | the project's own checks below, on the final databases |
| `make views`, `make views-check` | the hand-off views of `stx_top` in `build/views` and their read-back checks (see `doc/integration.rst`) |
| `make ir-sum` | the static drop of both levels added by rail, from both sign-off reports |

Trial builds go beside the main ones: `make tile-final-views
TILE_BUILD=build/NAME` and `signoff run signoff/stx_tile.toml -D
build=build/NAME`.

The project's own checks cover what the sign-off command does not judge.
Each was seen to fail once on a bad input, as the table notes.

| Target | Check | Seen to fail on |
|---|---|---|
| `make flat-timing` | both levels in one `sta` session a corner and mode, each tile copy with the tile's SPEF; fails on negative slack, a pin over its cell's slew limit, a missing input, unannotated nets or unconstrained endpoints | a missing SPEF, a stale tile SPEF, a period cut by 10%, the final netlists of run P4 (500 pins over their slew limit behind the tiles' inputs) |
| `make xprop` | four-state reset simulation in Icarus: no control output unknown after reset (RTL, or netlists with `XPROP_NETLIST`) | the top's placed netlist before the AHB hold history was made resettable |
| `make scan-flush-tile`, `scan-flush-top` | a pattern shifted through every chain of the netlist | a tile netlist with one flop turned to the falling edge |
| `make vt-tile`, `vt-top` | SLVT share at most 25% of cells, each level and the whole block | the tile netlist with every LVT cell renamed to SLVT (100%) |
| `make tile-check`, `floorplan-tile-routed` | tile outline 1.5:1 at 58% after scan, pins, layers, keep-outs, chains; utilization of the routed tile | a shrunk core, a placed database given as routed |
| `make floorplan-top` | top aspect 1.25:1 long edge south, macros placed and oriented, channels at most 12 um, signal layers M2 to M7, south-edge pin order | a widened channel, a turned tile, a tall die, a moved pin, a wire on M8 |
| `make check-pins` | the south-edge pin order of `flow/pin_order.txt` | two clock pins swapped |
| `make tile-place`, `top-place` (supply check) | every supply terminal of every instance on a supply net of its own type (`flow/common/supply_check.tcl`, at the end of both placement stages) | a missing ground, one cell left out, swapped rails, a block with no supply terminal (`tests/supply/run.sh`) |
| `make ir-sum` | top drop plus tile drop a rail at most 2%, the top within 1.5% and the tile within 0.5% | excerpts with a level over its share, an unreadable drop, a check not run or missing (`tests/ir_sum/run.sh`) |
| `make views-check` | the views link in OpenROAD, the LEF's pin order, each standalone SDC against its sourced original, each late and early Liberty view of both levels against flat netlist timing with the derates, and the port limits of the views | a moved pin, a dropped pin, a dropped arc, a moved port budget, a missing slew limit, late arcs as early ones, arcs 5% short, raised port limits (`make views-test`) |

The SDC sets no `set_max_transition -clock_path`, so no clock-slew script
of the project's own is needed; clock slew is judged by the sign-off
command's electrical check.

## Open items

The items below are open. Those that sign-off judges are also rows of
`signoff/pending`. `runs/stx_release.rst` gives the causes at release 1.0,
and `runs/stx_chain.rst`, `runs/stx_c3.rst` and `runs/stx_e1.rst` those
of the present flow.

- Top slew. The present flow's top (C3 and V1, S16) meets setup and hold
  at every corner and mode, but 10 pins are over the 320 ps slew limit at
  SS (worst 477.6 ps on an SRAM read net whose buffer is SLVT already).
  Each of these nets crosses the SRAM column, routed at 1.7 to 2.2 times
  its half-perimeter. The route stage entered detailed routing with 16
  pins over the limit on its global routes after its incremental reroute
  (run G1). The stage now repairs again after that reroute, which left no
  pin over at global route in G1 with setup and hold unchanged; a top
  routed and signed off so has not been made. The routed repeater ECO
  `make top-eco` (run E1) stalled in detailed routing at about 4,700
  violations and is not part of the chain.
- The tile abstracts of runs T6 and C3 block the bounding box of the
  tile's content, which grew by 0.18 um after the clock tree. The top is
  routed against the clock-tree abstract, and its final database names
  the final one, so sign-off's `routing` finds 38 markers at the tiles'
  corners (S16; DRC on the merged GDS passes). Both abstract writers now
  block the whole outline, so the abstracts agree; no top has been
  rebuilt on them.
- Top VSS drop 1.5084% against the top's 1.5% share (S16; VDD 1.2146%).
  The drop analysis feeds each tile's current at one node at its centre,
  a VDD M7 strap of the top passes within 0.4 to 1.4 um of that node and
  the nearest VSS strap 5.0 to 6.8 um away, which gives each tile's VSS
  terminal 9.3 to 10.6 mV against 3.4 to 5.5 mV on VDD. The grid stage
  now puts the M7 straps in VDD-VSS pairs centred on the tile columns,
  which took the worst tile node from 7.7 to 4.2 mV in a drop analysis of
  the grid database with the tiles and SRAMs as the only loads (run W1);
  no top has been built on that grid.
- A top built on the present flow (C4) was stopped at the start of
  detailed routing. Its route stage ended its repairs at -8.0 ps hold at
  FF on global-route parasitics, and its clock-tree stage read the reset
  release into two tiles 42 ps worse than C3; neither cause was looked
  into (`runs/stx_e1.rst`, section 8).
- The SRAMs' clock pins arrive 65 to 116 ps after the register mean (C3),
  which costs their read paths setup.
- Flat timing of the present top fails only on the slew pins above; the
  scan-port hold miss of release 1.0 does not appear there (+2.7 ps),
  but which clock pin the port budgets should count from in a flat
  session is not settled. Reading the standalone SDCs of `make views` in
  the flat session was tried and gave tile-internal figures that the
  original SDC does not (-109.0 against +11.8 ps), so it was reverted.
- The sign-off command's `[[macro]]` entry takes one Liberty file a
  corner and no early view, so the top's sign-off times hold from a tile
  output with the late clock-to-output arc (pending row `tile_early_views`,
  a fault of the command). Flat timing judges those paths.
- The chain has not been run whole from an empty build folder on the
  present flow, and release 1.1 was not made. From stage times measured
  beside other runs it would take about 4.8 hours (`runs/stx_c3.rst`,
  section 9).
- Top IR drop and power rest on the SRAMs' typical-only views and are
  estimates.
- The four-state simulation runs on a copy of the RTL rewritten by
  `tests/xprop/icarus_rtl.py`, because Icarus Verilog 13 cannot elaborate
  some constructs that Verilator and Yosys accept.
- Two tile mutants survive the design bench (a product-tree bit that no
  real column reaches, and a class-3 saturation compare that cannot show at
  the ports); both are reasoned, not proved.
- Columns that follow column FRAME_COLS - 1 without a new `col_sof` leave
  the ground table unprotected from writes (interface section 2.2).
