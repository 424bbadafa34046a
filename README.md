# Porphyry-STX

Porphyry-STX is the multi-layer stixel extractor of a front stereo-camera
ECU. It turns each 256-row column of a 960-column disparity and
semantic-score map into a list of stixels (start row, end row, class, mean
disparity) by exact dynamic programming over every start and end row, with
transition priors between ground, object and sky and a programmable maximum
segment height. It is implemented on ASAP7 as one top level, `stx_top`, with
ten SRAM macros and eight instances of one hardened segment-cost tile,
`stx_tile`, at a 1.2 GHz compute clock and a 600 MHz fabric clock.

![placed tile](runs/images/stx_tile_place.png)

**Status: not signed off.** Both levels are placed at full size; routing,
GDS and the full sign-off are open (see Open items).

## Targets and measured results

TARGETS_TABLE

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

OPEN_ITEMS
