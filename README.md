# Porphyry-STX

Porphyry-STX is the multi-layer stixel extractor of a front stereo-camera
ECU. It turns each 256-row column of a 960-column disparity and
semantic-score map into a list of stixels (start row, end row, class, mean
disparity) by exact dynamic programming over every start and end row, with
transition priors between ground, object and sky and a programmable maximum
segment height. It is implemented on ASAP7 as one top level, `stx_top`, with
ten SRAM macros and eight instances of one hardened segment-cost tile,
`stx_tile`, at a 1.2 GHz compute clock and a 600 MHz fabric clock.

![placed top level](runs/images/stx_top_place.png)

**Status: not signed off.** Both levels are placed at full size on their
designed floorplans and meet their compute clock at placement. The tile is
routed; the top's clock tree and routing, the GDS of both levels and the full
sign-off are open (see Open items). Each figure names the run that gave it.

## Targets and measured results

The table below compares the specification's targets with what was
measured. Each figure names the run that gave it (runs are listed in
`runs/runs.rst`). Timing at placement uses estimated wire parasitics; no
figure here is from the full sign-off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per column, sustained | at most 5,000 | 4,615 | bench run `workload` (`make function`) |
| Recursion turnaround | at most 12 cycles | 10 | `tests/turnaround` |
| Frame time, 960 columns at 833 ps | at most 4 ms | 3.69 ms | from the two figures above |
| Tile compute WNS at SS, `func` | at least 0 at sign-off; within 42 ps placed | +39.7 ps placed, +16.7 ps routed (estimate from the router's parasitics) | T1, T2 |
| Tile hold at FF | at least 0 | +7.0 ps routed | T2 |
| Tile full sign-off | SIGNOFF PASS | S1: FAIL on mutants, IR drop (0.85%), slew (33 pins), record; S3, full run after the slew ECO: SIGNOFF OPEN, 24 checks pass, open on mutants, IR drop and record; setup +18.2 ps, hold +6.9 ps, DRC and LVS clean | S1, S3 |
| Top WNS at SS, placed, `func` | within 42 ps of 833 ps | compute +13.0 ps, fabric +315.3 ps, crossings +119.8 ps | P1 |
| Tile outline | 1.5:1 at 58% | 107.73 x 71.82 um, 1.500:1, 58.3% after scan | T1 |
| Top outline | 1.25:1, long edge south | 383.62 x 307.02 um, 1.249:1, long edge south | P1 |
| Channels between tiles | at most 12 um, no cells | 5.94 um under placement blockages | P1 |
| South-edge pin order | as `flow/pin_order.txt` | 324 pins match | `make check-pins` |
| SLVT share | at most 25% of cells | tile 0.16%, whole block 0.14% | `make vt-top` |
| Routing layers | tile M1 to M6, top up to M7 | tile routed on M1 to M6, 0 DRC | T2 |
| Static IR drop | at most 2% per rail (tile 0.5%, top 1.5%) | tile 0.85% VDD, 0.70% VSS; top not measured | S1 |
| Cells | tile about 28,000, top about 20,000 | tile 27,713, top 57,608 (synthesis) | `runs/rows.rst` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `stx_pkg.sv` holds sizes and formats |
| `model/` | Python reference model, its unit tests and the case generator |
| `tb/` | top-level testbench and the behavioural models of the four macro types |
| `tests/` | unit benches, the turnaround test, generated cases (`tests/cases/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `scripts/` | floorplan, pin-order, threshold-share and scan checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11 and the
ASAP7 platform of OpenROAD-flow-scripts. Sign-off is the `signoff` command
(version 1.6d), which is required: only its SIGNOFF PASS counts as signed
off.

## Test command

```
make ci
```

This is what continuous integration runs (`.ci/run`). It runs the model's
unit tests, the unit benches, the turnaround test, `signoff run --only
lock,design,bench,mutants` on the top, the tile flow through placement with
its floorplan check, `signoff run --early` on both levels, and the pin-order
check. It prints `N passed, N failed` and fails when a step fails.

Other targets: `make test` (model and unit tests only), `make tile-place`,
`make top-place`, `make signoff` (both levels, full sign-off).

## Open items

The items below are open. Those that sign-off would judge are also rows of
`signoff/pending`.

- Mutants: 24 of 30 caught against a bar of 26 (`signoff/pending`). Five
  survivors change nothing visible at the ports in a zero-delay simulation;
  the sixth, a stuck bit on the tile's bypass candidate, is not yet reached.
- The top has no clock tree, routing or GDS yet. DR-6 (global route without
  overflow at the macro and channel edges) is therefore not yet shown.
- The tile fails sign-off on mutants (22 of 30) and IR drop (0.85% against
  its 0.5% share), and has no recorded row yet; the slew misses of run S1
  were cleared by the ECO stage (run S2). All three stand in
  `signoff/pending`.
- Static IR drop, power, flat timing across both levels and the scan flush
  of the top's final netlist have not been run.
- The four-state reset simulation (`make xprop`) runs on a copy of the RTL
  rewritten by `tests/xprop/icarus_rtl.py`, because Icarus Verilog 13 cannot
  elaborate some constructs that Verilator and Yosys accept (unpacked-array
  functions and localparams, struct patterns). On the top's placed netlist
  it failed before the AHB hold history was made resettable, and has not
  been rerun on a netlist since.
- In shift mode the reset pins reach the registers through the scan bypass
  and are held to the same 833 ps bound as in the functional mode; the
  flow's own mode, which leaves `scan_mode` free, reads -36.6 ps on that
  path at placement.
- The top's own logic is 57,608 cells against a planned 20,000 (see
  `runs/rows.rst`).
- Columns that follow column FRAME_COLS - 1 without a new `col_sof` leave
  the ground table unprotected from writes (interface section 2.2).
