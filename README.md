# Porphyry-STX

Porphyry-STX is the multi-layer stixel extractor of a front stereo-camera
ECU. It turns each 256-row column of a 960-column disparity and
semantic-score map into a list of stixels (start row, end row, class, mean
disparity) by exact dynamic programming over every start and end row, with
transition priors between ground, object and sky and a programmable maximum
segment height. It is implemented on ASAP7 as one top level, `stx_top`, with
ten SRAM macros and eight instances of one hardened segment-cost tile,
`stx_tile`, at a 1.2 GHz compute clock and a 600 MHz fabric clock.

![top level after routing, run C8: tiles west and east as outlines, SRAMs in the spine, signal pins on the south edge](runs/images/stx_top_route_c8.png)

The picture is the present top after its final stage (run C8), with the
eight tiles drawn as outlines, the SRAM macros of the spine and the south
pin edge; run C5's top is `runs/images/stx_top_route_c5.png` and
`runs/images/stx_top_place_c5.png`, and the routed tile
`runs/images/stx_tile_route_t7.png`.

**Status: both levels pass the sign-off command on the present databases
(SIGNOFF PASS, tile S24 and top S25), and every check of the project's own
passes on them.** The tile is that of run T7. The top was rebuilt from
synthesis as run C8 (`runs/stx_c8.rst`) with the hub's column kind reset
(design review CL-15), buffers at the pins of inputs that placement had
reached from far away (CL-18) and a 5 ps hold margin in the swap stage
into the tiles and from the input ports (CL-16, CL-17). The top meets
setup (+7.0 ps at SS) and hold (+2.4 ps at FF) in both modes with no pin
over the slew limit, and its static drop is within its share on the
package's bump map (VSS 1.489%, VDD 1.156%). The first run on C8 (S23)
failed only on `levels`, because the tile's run S18 predated the hub RTL
change that the tile's bench reads; the tile's run S24 on the same
database and the top's run S25 after it pass. Flat timing of both levels
passes (hold +2.4 ps top only, +28.9 ps into a tile and +7.7 ps inside a
tile at FF), the four-state simulation of the final netlists passes, and
`make views-check` passes, with the top's Liberty view at most 0.40 ps
pessimistic where C5's was 7.56 ps. The levels were not made by one `make
signoff` from a clean checkout, and the `tile_early_views` row stays open
as a fault of the sign-off command (see Open items). Release 1.0 stands,
with figures from commit 6a18046, and release 1.1 has not been made. The
RTL is frozen (see RTL freeze).

## Targets and measured results

The table below compares the specification's targets with what was
measured at release 1.0 and, in the rows marked "present flow", with
runs T7 and C8 and their sign-off runs S23 to S25. Each figure names the run that gave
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
| Drop of both levels | at most 2% a rail | release 1.0: VDD 1.59%, VSS 1.80% (fails on the top's share); present flow: VDD 1.570%, VSS 1.785%, pass | `make ir-sum`: S13 and R13, 6a18046; S18 and S23, 4890d49 |
| Top sign-off, present flow | SIGNOFF PASS | S25: SIGNOFF PASS, 29 checks (DRC 0 on the 242 of 1,209 windows drawn, LVS, routing and macros against the final tile abstract, levels against the tile's S24, bench, gatesim, coverage, mutants, equiv, rtl, crossings, electrical, ir, power 192.9 mW); S23 on the same database failed only on levels, against the tile's older run S18 | S23 and S25 on C8, 4890d49 |
| Top setup and hold, present flow | at least 0 | func +7.0 ps at SS, +155.6 ps at TT, +235.7 ps at FF; shift +59.6 ps at SS; hold +16.2 ps at SS, +6.7 ps at TT, +2.4 ps at FF in both modes (sign-off, extracted) | S23 on C8, 4890d49 |
| Top slew, present flow | at most 320 ps | no pin over at any corner (sign-off `electrical`) | S23 on C8, 4890d49 |
| Top static IR drop, present flow | at most 1.5% | on the package's bump map (16 um bumps on a 38.88 x 50.4 um grid): VSS 1.4894% (10.4 mV), VDD 1.1557% (8.09 mV), both worst at `u_sram_queue.u_macro`, at 192.9 mW | S23 on C8, 4890d49 |
| Top mutants and coverage | 26 of 30 and 14 of 20; 90% | mutants 26 of 30 and 17 of 20; coverage 99.6% of lines and 98.4% of branches | S23, 4890d49 |
| Four-state reset, netlists | no control output unknown | release 1.0: pass on the final netlists of both levels; present flow: pass on the final netlists of C8 and T7 (C5's failed: `stx_valid` unknown from 4,256 ns, design review CL-15) | `make xprop` in S13, 6a18046; on C8 and T7, 4890d49 |
| Flat timing, both levels | setup, hold and slew met | inside a tile +11.8 ps setup, +7.7 ps hold; into a tile -76.1 ps setup; top only -12.4 ps setup, -8.9 ps hold at a scan input; 501 pins over their slew limit at SS behind the tiles' inputs | `make flat-timing` in S13, 6a18046 |
| Flat timing, present flow | setup, hold and slew met | pass in both modes: setup +7.0 ps top only, +84.3 ps into a tile, +379.5 ps out, +11.9 ps inside a tile at SS; hold +2.4 ps top only, +28.9 ps into a tile, +18.5 ps out, +7.7 ps inside a tile at FF; no pin over its slew limit | `make flat-timing` on C8 and T7, 4890d49 |
| SLVT share | at most 25% of cells | top 1.29%, tile 0.64%, whole block 0.78% | `make vt-top` in S13, 6a18046 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | 13 files build; link, pin order and SDC read back; Liberty read-back fails on output hold | `make views`, `make views-check` in S13, 6a18046 |
| Hand-off views, present flow | GDS, LEF, Liberty, netlist, SPEF, SDC | built from C8's final database; `make views-check` passes: the link, the 324 pins in order, both standalone SDCs, the tile's Liberty (at most 3.20 ps pessimistic) and the top's (at most 0.40 ps pessimistic), none optimistic and no pin over its limit | `make views`, `make views-check` on C8 and T7, 4890d49 |
| Tile outline | 1.5:1 at 58% | 107.73 x 71.82 um, 7,737 um2 (goal at most 7,740), 1.500:1, 68.1% routed | S11, 1be8819 |
| Top outline | 1.25:1, long edge south | 383.616 x 307.020 um, 117,778 um2 (goal at most 117,800), 1.249:1, long edge south | `make floorplan-top` |
| Channels | at most 12 um | 1.92 to 6.00 um between facing macros, 5.94 um between tiles | `make floorplan-top` on P3 |
| South-edge pin order | as `flow/pin_order.txt` | 324 pins match, on the placed top and on the hand-off LEF | `make check-pins` in CI; `make views-check` in S13, 6a18046 |
| Cells | tile about 28,000; top 57,608 (planned after freeze) | tile 27,713 and top 57,385 as sign-off counts them after synthesis; top 76,905 placed | S13 and R13, 6a18046; P5 |
| CI time | about 20 minutes | 479 s at 5dd6c90 and 482 s at 9e51378 in a clean clone with an empty home; 675 s at 74d8ab4 beside the top's and the tile's route stages; 2,844 s at f5514e2 beside two flow runs | `.ci/run` at 5dd6c90, 9e51378, 74d8ab4 and f5514e2 |

## Exit criteria

Each exit criterion of the specification is answered in the table below.

| Exit criterion | Answer | Run, commit |
|---|---|---|
| The sustained-workload run measures at most 5,000 cycles per column | 4,615 cycles per column in the bench's `workload` run, which every sign-off run of both levels repeats (figure `bench_cycles_per_column`) | S13 and R13, 6a18046 |
| Simulation shows the turnaround within 12 cycles | 10 cycles from a tile's registering of an end row's last candidate to that row's finished state being used by the next end row, counting the tile port registers: `make turnaround` runs the hub with the eight tiles and the prefix macros on three columns (9,989 checks, no early use of row state) | `make turnaround` at 6a18046 |
| A script confirms that the south-edge pins match the neighbour's order | `scripts/check_pins.py` (`make check-pins`) finds the 324 signal pins of the placed top on the south edge in the order of `flow/pin_order.txt`; `make views-check` runs it again on the hand-off LEF | CI; S13, 6a18046 |
| The top GDS and abstract, the netlists, constraints and measured figures are handed over | `make views` builds them from the final databases into `build/views` (GDS, LEF, Liberty at SS, TT and FF, both netlists, the SPEF of each level at each extraction corner, a standalone SDC a mode), and `make views-check` reads them back; the figures are in this README, `runs/` and `doc/integration.rst` | S13, 6a18046 |
| Sign-off passes at every level with these targets met | **Met on the present databases.** The tile passes (S24, SIGNOFF PASS) and the top passes (S25, SIGNOFF PASS) on the databases of runs T7 and C8, and the project's own checks pass on them (flat timing, four-state simulation of the netlists, scan flushes, views read-back, floorplans, threshold shares, drop sum). The two levels were not made by one `make signoff` from a clean checkout: T7 was built at 5266fc5, and the tile's inputs have not changed since. Release 1.0's top failed on setup and VSS drop | S24 and S25, 4890d49; R13, 6a18046 |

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
beyond its credits at the port, before it is counted. The hub's column
kind register then got a synchronous reset (CL-15), because the netlist
loads part of the column's prior as that kind AND its inverse, which the
four-state simulation of the netlists kept unknown.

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
by side. A clean clone of 9e51378 with an empty home passed its 12
steps in 482 s, and one of 74d8ab4 in 675 s beside the top's and the
tile's route stages; at f5514e2,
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
block its whole outline on M1 to M6, so that they agree (design review
CL-8). The threshold swaps, the final stage and sign-off read the
tile's final views, and the final database is read again with the final
abstract. The tile's sign-off runs beside the top's flow, and the top's
starts once the tile's has passed, so that each tile copy counts with its
own run's power. `runs/stx_chain.rst` gives the reasons.

A stage runs again when its command or the content of an input changes.
The checkout's own path is left out of the hash, so a checkout in another
folder finds the same stages current on one build folder. Each stage adds
its time to `stage_times.tsv` in its output's folder. The times of the
chain in an empty build folder, with the top beside the tile on the
15-core machine (runs T7 and C5), are given in the table below.

| Stage | Time (s) | Stage | Time (s) |
|---|---|---|---|
| tile synthesis | 77 | top: tile's clock-tree views | 239 |
| tile floorplan, grid, scan | 45 | top synthesis | 119 |
| tile placement | 276 | top floorplan, grid, scan | 226 |
| tile clock tree | 166 | top placement | 1,022 |
| tile route | 4,545 | top clock tree | 317 |
| tile ECO | 3,095 | top route | 3,970 |
| tile final stage and views | 471 | top swaps and final stage | 255 |

The top's swaps wait for the tile's final views. The tile's sign-off
took about 19 minutes and the top's about an hour, beside the project's
own checks and the hand-off views.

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

The items below are open. Those that sign-off judges or the project's own
checks fail are also rows of `signoff/pending`. `runs/stx_release.rst`
gives the causes at release 1.0, and `runs/stx_c5.rst` and
`runs/stx_c8.rst` those of the present flow.

- Release 1.1 was not made: `make release` was not run on C8's database.
  The release bars allow no open row, and the `tile_early_views` row below
  is a fault of the sign-off command.
- The SRAMs' clock pins arrive after the register mean, which costs their
  read paths setup (the worst path after the clock tree in C5 is an SRAM
  read).
- The top's swap stage, with both corners loaded, reads the budget of an
  input port more generously than sign-off (at least 2.6 ps in C7) and the
  tile's early view about 2.4 ps optimistically (C5). It mends hold on
  those paths to a 5 ps margin; the cause of the port difference was not
  looked into.
- The AHB slave's release window is the fourth fabric edge after
  `fab_rst_n` rises: a transfer at the first to third edge ends OKAY with
  no effect, and read data there is not valid (interface section 4.1).
- The sign-off command's `[[macro]]` entry takes one Liberty file a
  corner and no early view, so the top's sign-off times hold from a tile
  output with the late clock-to-output arc (pending row `tile_early_views`,
  a fault of the command). Flat timing judges those paths.
- The chain from an empty build folder (T7, C5) ran as `make
  tile-final-views tile-views` and `make top-route` side by side and then
  `make -k signoff SIGNOFF_FLAGS=--record`, in which the top's sign-off
  was stopped and run again twice for stale pending rows (S19, S20). The
  top's synthesis was started again 12 minutes in for three small RTL
  changes. To the top's final GDS it took 2.5 hours.
- The present top (C8) was built from synthesis at 4890d49 with `make
  top-final` on T7's tile, not by one `make signoff` from a clean
  checkout. Its first route stage was killed out of memory beside a
  sign-off run (about 21 GB and 10 GB) and ran again alone. The tile's
  bench reads the whole RTL, so the tile's sign-off must run again after
  any RTL change before the top's `levels` check can pass (S23, S24).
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
