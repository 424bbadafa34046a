# Porphyry-STX

Porphyry-STX is the multi-layer stixel extractor of a front stereo-camera
ECU. It turns each 256-row column of a 960-column disparity and
semantic-score map into a list of stixels (start row, end row, class, mean
disparity) by exact dynamic programming over every start and end row, with
transition priors between ground, object and sky and a programmable maximum
segment height. It is implemented on ASAP7 as one top level, `stx_top`, with
ten SRAM macros and eight instances of one hardened segment-cost tile,
`stx_tile`, at a 1.2 GHz compute clock and a 600 MHz fabric clock.

![routed top level](runs/images/stx_top_route.png)

**Status: the tile is signed off, the top is not.** The tile's final,
made from its ECO stage (run T4), ends SIGNOFF PASS with 26 checks (run
S7). The top, rebuilt on the tile of run T3 (run P3), meets setup and hold
in every mode and corner and passes routing (S8) and IR drop (S9), with
slew still open. The open items are listed at the end, and each is also a
row of `signoff/pending`. The RTL is frozen (see RTL freeze).

## Targets and measured results

The table below compares the specification's targets with what was
measured. Each figure names the run that gave it; runs are listed in
`runs/runs.rst`. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per column, sustained | at most 5,000 | 4,615 | bench run `workload` (`make function`) |
| Recursion turnaround | at most 12 cycles | 10 | `tests/turnaround` |
| Frame time, 960 columns at 833 ps | at most 4 ms | 3.69 ms | from the two figures above |
| Tile setup at SS, hold at FF | at least 0 | +8.3 ps, +7.7 ps (sign-off, extracted) | S6 |
| Tile full sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks (S7, after S6 failed only on the slew row that the ECO made stale) | S7 |
| Tile slew | at most 320 ps | no pin over (the ECO stage splits the net of 111 loads that S4 failed on) | S6 |
| Tile static IR drop | at most 0.5% (tile's share of 2%) | 0.38% (2.69 mV) at 11.16 mW | S6 |
| Top setup at SS | at least 0 | +9.3 ps, every mode (sign-off, extracted) | S8 |
| Top hold at FF | at least 0 | +0.8 ps (sign-off, extracted) | S8 |
| Top sign-off | SIGNOFF PASS | S8 (no function or deck groups): 17 checks pass, among them slack, routing, equiv, rtl, crossings, clocks, sdc and power (183.3 mW, estimate); open on slew (15 pins, worst 418 ps) and on IR drop, which S9 closed. gatesim and LVS pass on P3 (S10). DRC was last run on the older top (S5, pass) | S8, S10, S5 |
| Top static IR drop | at most 1.5% (top's share of 2%) | VDD 1.19% (8.35 mV), VSS 1.41% (9.89 mV), both at the queue register file, with bump rows every 43.2 um (S9); 1.27% and 1.515% with rows every 50.4 um (S8) | S9, S8 |
| Top global route | no overflow at macro and channel edges | no overflow on any layer; map `runs/images/stx_top_congestion.png` | P2 |
| Tile outline | 1.5:1 at 58% | 107.73 x 71.82 um, 1.500:1, 58.3% after scan, 68.1% routed | T1, S6 |
| Top outline | 1.25:1, long edge south | 383.62 x 307.02 um, 1.249:1, long edge south | P1, `make floorplan-top` |
| Channels | at most 12 um | 1.92 to 6.00 um between facing macros, 5.94 um between tiles | `make floorplan-top` on P1 |
| South-edge pin order | as `flow/pin_order.txt` | 324 pins match | `make check-pins` |
| SLVT share | at most 25% of cells | top 0.97%, tile 0.64%, whole block 0.71% | `make vt-top` on P3 |
| Mutants | 26 of 30 and 14 of 20 (control) | top 26 and 17, tile 29 and 20 | `make function`, S4 |
| Coverage | 90% of lines and branches | 99.3% lines, 97.9% branches (top bench); tile 100% and 100% | `make function`, S4 |
| Cells | tile about 28,000, top about 20,000 | tile 27,713, top 57,608 (synthesis) | `runs/rows.rst` |

## RTL freeze

The RTL is frozen as of this release of the repository. After freeze an
RTL change needs a reason from a report, a review or a failing test. The
outlines that the specification's utilization and aspect ratios give are
listed below.

| Level | Die width x height | Area | Ratio | Utilization |
|---|---|---|---|---|
| `stx_tile` | 107.73 x 71.82 um | 7,737 um2 | 1.500:1 | 58.3% of the core after scan (run T1) |
| `stx_top` | 383.616 x 307.020 um, long edge south | 117,778 um2 | 1.249:1 | 72% of the free core after placement (run P1) |

The runs since the first placement called for no RTL change: the misses
they found were in the flow (clock tree, ECO, grid) and the constraints
(the reset bound in shift mode), and the mutant survivors were answered
with better tests.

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

This is what continuous integration runs (`.ci/run`). It runs the model's
unit tests, the unit benches, the turnaround test, the four-state reset
simulation on the RTL, `signoff run --only
lock,design,bench,mutants,coverage` on the top, the tile flow through
placement with its floorplan check and threshold share, `signoff run
--early` on both levels, and the pin-order check. It prints `N passed, N
failed` and fails when a step fails.

## Flow and sign-off

`make -k signoff` rebuilds both levels from a clean checkout to GDS and
runs the sign-off command on each level and the project's own checks on
the final databases. It takes hours. Its stages can also be made one at a
time.

| Target | Stage |
|---|---|
| `make tile-final-views` | tile from RTL to GDS (synthesis, floorplan, grid, scan, placement, clock tree, route, ECO, fill, stream) and its LEF and one Liberty view a corner |
| `make top-final` | top from RTL to GDS on the tile's views (the same stages, with `top-cts`, `top-route` and the threshold-swap stage `top-vt`; `top-eco` reroutes and is not in the chain) |
| `make top-congestion` | the top's global route on the clock-tree database, the router's table and a congestion map |
| `make signoff-tile`, `make signoff-top` | the full sign-off run of one level |
| `make own-checks` | the project's own checks below, on the final databases |

Trial builds go beside the main ones: `make tile-final-views
TILE_BUILD=build/NAME` and `signoff run signoff/stx_tile.toml -D
build=build/NAME`.

The project's own checks cover what the sign-off command does not judge.
Each was seen to fail once on a bad input, as the table notes.

| Target | Check | Seen to fail on |
|---|---|---|
| `make flat-timing` | both levels in one `sta` session a corner and mode, each tile copy with the tile's SPEF; fails on negative slack, a missing input, unannotated nets or unconstrained endpoints | a missing SPEF, a stale tile SPEF, a period cut by 10% |
| `make xprop` | four-state reset simulation in Icarus: no control output unknown after reset (RTL, or netlists with `XPROP_NETLIST`) | the top's placed netlist before the AHB hold history was made resettable |
| `make scan-flush-tile`, `scan-flush-top` | a pattern shifted through every chain of the netlist | a tile netlist with one flop turned to the falling edge |
| `make vt-tile`, `vt-top` | SLVT share at most 25% of cells, each level and the whole block | the tile netlist with every LVT cell renamed to SLVT (100%) |
| `make tile-check`, `floorplan-tile-routed` | tile outline 1.5:1 at 58% after scan, pins, layers, keep-outs, chains; utilization of the routed tile | a shrunk core, a placed database given as routed |
| `make floorplan-top` | top aspect 1.25:1 long edge south, macros placed and oriented, channels at most 12 um, signal layers M2 to M7, south-edge pin order | a widened channel, a turned tile, a tall die, a moved pin, a wire on M8 |
| `make check-pins` | the south-edge pin order of `flow/pin_order.txt` | two clock pins swapped |

The SDC sets no `set_max_transition -clock_path`, so no clock-slew script
of the project's own is needed; clock slew is judged by the sign-off
command's electrical check.

## Open items

The items below are open. Those that sign-off judges are also rows of
`signoff/pending`.

- The top of run P3 is built on the tile of run T3, made from the route
  stage. The flow now makes the final tile from the ECO stage (run T4),
  whose views differ from T3's in the split slew net, and the top has not
  yet been built on it. The top's `levels` check needs a whole passing run
  of the tile whose GDS the top merges.
- The top of P3 has not had a whole sign-off run. S8, S9 and S10 together
  left out the bench, coverage and mutants (the RTL is unchanged since S5,
  which passed them) and DRC, which S5 passed on the older top. The grid
  above M7 changed since, so DRC on the top must be run again. The top has
  no row in `runs/signoff.csv` until its next full run.
- Top IR drop passes (S9: VSS 1.41% against 1.5%) with little margin, and
  only on the bump map of `flow/stx_top/power_sources.py` (16 um pads on a
  38.88 x 43.2 um grid, VDD and VSS in a checkerboard), which the package
  must provide. The run checked the drop alone, on the layout of P3.
- Top slew: 15 pins at SS over 320 ps (worst 418 ps on a net from the scan
  flop `u_feeder.high_entry_low[158]`) in S8. They need buffers, which
  only the rerouting ECO stage gives. That stage now passes the pins
  without access point on the tile (T4), but has not been run on the top.
- The four-state reset simulation passes on the RTL but fails on the final
  netlists of P2 (`make xprop` with `XPROP_NETLIST`; not run on P3): `stx_valid` is unknown from
  4.26 us in 20 samples. The unknown starts at `u_feeder.prefix`, 168 flops
  without a reset that the first row of a column loads. The netlist feeds
  each flop's old output into its own input twice (an OA21 after an OAI21,
  which reduce to the old value AND its inverse), so Icarus keeps the
  unknown where the RTL loads 0, and it reaches `stx_valid` through the
  prefix SRAMs, the tiles, a backtrack record and the queue. Diagnostic
  runs that held the 168 outputs at all 0 and at all 1 until their first
  load both pass with the RTL's sample counts, so this is gate-model
  pessimism and not a design fault. A reset on `u_feeder.prefix` would
  clear it, at the cost of a new top netlist, and the check stays failing
  until then.
- Flat timing across both levels (`make flat-timing` on P3 with the tiles
  of T3) fails at SS in the functional mode: -14.6 ps out of a tile along
  the scan chain to the port `scan_out[1]`, and -4.8 ps inside a tile into
  a clock gate's enable (+3.4 ps in the tile alone). Hold is met (+0.8 ps)
  and the shift-mode reset bypass is met (+21.7 ps), both missed on P2.
  The tile's Liberty view gives scalar setup and hold constraints on its
  inputs, which do not follow the slew that the top drives into a pin.
- The four-state simulation runs on a copy of the RTL rewritten by
  `tests/xprop/icarus_rtl.py`, because Icarus Verilog 13 cannot elaborate
  some constructs that Verilator and Yosys accept.
- The tile's mutant and coverage figures come with its own bench, an extra
  bench that does not count at a release; the design's own bench alone
  reaches 73% of the tile's mutants.
- The top's own logic is 57,608 cells against a planned 20,000 (see
  `runs/rows.rst`).
- Columns that follow column FRAME_COLS - 1 without a new `col_sof` leave
  the ground table unprotected from writes (interface section 2.2).

