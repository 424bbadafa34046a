..
   ==========================================================================
   runs.rst: table of implementation runs
   ==========================================================================

##################
Porphyry-STX runs
##################

1. Table
========

Every run that reached a stage worth recording is listed below. Setup
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty, in the ``func`` mode unless stated. Slack at
placement uses wire parasitics estimated from placement and ideal clocks.
Hold is at the fast corner. A dash marks a figure that the stage does not
give.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 10 10 10 10 8 12 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - T1
     - stx_tile
     - detailed placement
     - +39.7
     - 0
     - 0.0 (ideal)
     - --
     - --
     - 4,323
     - 28,582
   * - T2
     - stx_tile
     - detailed route, ECO
     - +16.7 (router's parasitics)
     - 0
     - +7.0
     - 0
     - 0
     - 4,996
     - 33,846
   * - S1
     - stx_tile
     - full sign-off run on the routed tile
     - +18.2
     - 0
     - +7.0
     - 0
     - 0 (drc and lvs pass)
     - --
     - 32,806 placed
   * - S2
     - stx_tile
     - sign-off of logic, layout, decks and timing after the slew ECO
     - +18.2
     - 0
     - +6.9
     - 0
     - 0 (drc and lvs pass)
     - --
     - --
   * - S3
     - stx_tile
     - full sign-off run after the slew ECO: SIGNOFF OPEN
     - +18.2
     - 0
     - +6.9
     - 0
     - 0 (drc and lvs pass)
     - --
     - --
   * - P1
     - stx_top
     - detailed placement
     - +13.0
     - 0
     - -36.5 (ideal)
     - --
     - --
     - 83,812 (with macros)
     - 57,608 (synthesis)
   * - T3
     - stx_tile
     - detailed route on the denser grid, final from the route stage
     - +3.4
     - 0
     - +7.4
     - 0
     - 0
     - 5,006
     - 33,870
   * - S4
     - stx_tile
     - full sign-off run of T3: SIGNOFF FAIL on slew alone (32 pins), IR 0.38%, recorded
     - +3.4
     - 0
     - +7.4
     - 0
     - 0 (drc and lvs pass)
     - 4,975
     - 33,870
   * - P2
     - stx_top
     - clock tree, detailed route, threshold swaps (tiles of run T2)
     - +1.4 (func), -6.2 (reset bypass, flow mode)
     - 0 (func)
     - +0.3
     - 0
     - 0
     - --
     - 72,361
   * - S5
     - stx_top
     - full sign-off run of P2: SIGNOFF FAIL on slack (shift), slew, IR drop and record
     - -6.2 (shift), +1.4 (func)
     - -65 (shift)
     - 0.0
     - 0
     - 0 (drc and lvs pass)
     - 9,727
     - --
   * - T4
     - stx_tile
     - ECO stage on the route stage of T3, with the retry on DRT-1231; final made from it
     - +8.3 (func, extracted)
     - 0
     - +7.7
     - --
     - 705 router markers, 0 in sign-off's routing check
     - 4,977
     - 33,875
   * - S6
     - stx_tile
     - full sign-off run of T4: SIGNOFF FAIL only on the pending row that its slew fix made stale
     - +8.3
     - 0
     - +7.7
     - 0
     - 0 (drc and lvs pass)
     - 4,977
     - --
   * - S7
     - stx_tile
     - full sign-off run of T4 with the stale row removed: SIGNOFF PASS
     - +8.3
     - 0
     - +7.7
     - 0
     - 0 (drc and lvs pass)
     - 4,977
     - --
   * - P3
     - stx_top
     - rebuilt from synthesis on the tile of T3, new mesh, detailed route, threshold swaps
     - +10.9 (flow mode, after swaps; -48.1 routed)
     - 0
     - +0.8
     - --
     - 0
     - --
     - 72,842
   * - S8
     - stx_top
     - sign-off run of P3 without the function and deck groups
     - met in every mode and corner
     - 0
     - met
     - --
     - 0 (routing)
     - --
     - --
   * - S9
     - stx_top
     - IR check alone on P3, bump rows every 43.2 um: VDD 1.19%, VSS 1.41%
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - S10
     - stx_top
     - gatesim and LVS on P3: both pass
     - --
     - --
     - --
     - --
     - 0 (lvs passes; drc not run)
     - --
     - --

   * - T5
     - stx_tile
     - ECO stage, final and views remade by the chain from T3's route stage: identical to T4
     - +8.3 (func, extracted)
     - 0
     - +7.7
     - --
     - 0 in sign-off's routing check
     - 4,977
     - 33,875
   * - S11
     - stx_tile
     - full sign-off run of T5 with the new design bench runs: SIGNOFF PASS, 27 checks, recorded
     - +8.3
     - 0
     - +7.7
     - 0
     - 0 (drc and lvs pass)
     - 4,977
     - --
   * - P4
     - stx_top
     - rebuilt from synthesis on T5: prefix reset, slew margins 35%, ECO stage with tile clock buffers, threshold swaps
     - -33.5 (func, after swaps; -91.6 routed, -74.0 after ECO)
     - -39.9
     - +4.2
     - --
     - 2,506 router markers after the ECO reroute, 0 in sign-off's routing check
     - 10,292
     - 76,895
   * - S12
     - both
     - make -k signoff at 6a1cb4d: tile SIGNOFF PASS (recorded); top SIGNOFF FAIL on setup, VSS drop and the stale record row, open on slew (recorded)
     - -33.5 (top), +8.3 (tile)
     - -39.9
     - +4.2 (top), +7.7 (tile)
     - 0
     - 0 (drc and lvs pass at both levels)
     - 10,292 (top)
     - --

   * - P5
     - stx_top
     - P4 with the top-fix stage on the routed database: two SRAM read-pin buffers and eight repeaters
     - -12.5 (func, flow figure; -33.5 before the stage)
     - -12.5
     - +4.2
     - --
     - 3,297 router markers after the stage's reroute, 0 in sign-off's routing check
     - 10,294
     - 76,905
   * - S13
     - both
     - make -k signoff at 6a18046 in a clean work tree; the top's sign-off run again with --record: SIGNOFF FAIL, open on setup and VSS drop, failed on the stale slew row (recorded)
     - -12.5 (top)
     - -12.5
     - +4.2 (top)
     - 0
     - 0 (drc and lvs pass)
     - 10,294 (top)
     - --
   * - R13
     - both
     - signoff run --release at 6a18046 on the databases of S13: tile SIGNOFF PASS (28 checks); top SIGNOFF FAIL (28 checks pass; slack and ir fail, the two open items)
     - -12.5 (top), +8.3 (tile)
     - -12.5
     - +4.2 (top), +7.7 (tile)
     - 0
     - 0
     - --
     - --
   * - X1
     - stx_top
     - clock tree on the tile's stand-in views (release 1.0's flow), and a global route of it
     - -67.6 (global route)
     - -2,977.3
     - -44.0 (global route)
     - --
     - --
     - --
     - 71,901
   * - T6
     - stx_tile
     - detailed route from an empty build folder (flow unchanged); its ECO then gave -36.6 ps with scan_en free, +8.3 ps func, +7.7 ps hold, 33,875 cells, as T5
     - +3.4 (func); -38.9 with scan_en free
     - 0 (func)
     - +7.4
     - --
     - --
     - --
     - 33,870
   * - C1
     - stx_top
     - clock tree on the tile's clock-tree views, global route
     - -201.7 (global route)
     - -3,539.0
     - -41.6 (global route)
     - --
     - --
     - --
     - 79,747
   * - C2
     - stx_top
     - C1 with the clock wires re-estimated: clock tree, route stage with repair at global route, detailed route, extraction
     - -112.9 (extracted); -67.7 at the route stage's repair
     - -3,319.8
     - -5.4
     - 0
     - 0
     - --
     - 79,276
   * - S14
     - stx_tile
     - sign-off of T6's final database (SIGNOFF PASS, 28 checks)
     - +8.3
     - 0
     - +7.7
     - --
     - 0
     - 4,977
     - 32,839
   * - C3
     - stx_top
     - C2's flow on the changed hub (CL-7), tiles balanced to the routed insertion: through the swaps (which read the tile's clock-tree views, not the final ones; ``stx_e1.rst``, section 2) and the final stage
     - +2.3 (extracted after the swaps); -25.2 at global route, -12.0 after detailed routing
     - 0
     - +2.6
     - not read
     - 0
     - --
     - 76,603
   * - S15
     - stx_top
     - sign-off of C3's final database (SIGNOFF FAIL: slew, tile abstract, record, a removed pending row; VSS drop open)
     - +2.3
     - 0
     - +2.7
     - --
     - 0
     - 10,163
     - 69,803
   * - V1
     - stx_top
     - C3's route database: the swaps again on the tile's final views, and the final stage with the final tile abstract
     - +2.3 (extracted after the swaps)
     - 0
     - +2.7
     - --
     - 0
     - --
     - 76,603
   * - E1
     - stx_top
     - repeater ECO on V1's swapped database for the slew pins: 30 repeaters, detailed route stopped at 4,702 violations (iteration 4), not used
     - --
     - --
     - --
     - --
     - 4,709 (iteration 3)
     - --
     - --
   * - S16
     - stx_top
     - sign-off of V1's final database (SIGNOFF FAIL: 38 router markers against the final tile abstract, a stale pending row; slew, VSS drop and record open)
     - +2.3
     - 0
     - +2.7
     - --
     - 0
     - 10,163
     - 69,803
   * - G1
     - stx_top
     - C3's route stage up to detailed routing, with a second slew repair after the incremental global route (global-route parasitics; 0 pins over the slew limit, 16 before)
     - -24.7
     - -37.7
     - +5.9
     - --
     - --
     - --
     - 76,744
   * - W1
     - stx_top
     - grid stage on C3's floorplan with paired M7 straps; drop at the tiles with the tiles and SRAMs as the only loads: worst tile node 4.2 mV (7.7 on C3's grid)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - C4
     - stx_top
     - from synthesis on commit 42e0e95 (outline-blocked tile abstracts, paired M7 straps, second slew repair), stopped at the start of detailed routing
     - -17.4 (global route after the repairs); -61.5 after the clock tree
     - -24.1
     - -8.0
     - not read
     - --
     - --
     - 77,490

   * - T7
     - stx_tile
     - from an empty build folder on commit 5266fc5 (tile flow unchanged): route, ECO, final stage and views, as T6
     - +8.3 (func); -36.6 with scan_en free
     - 0 (func)
     - +7.7
     - not read
     - 705 router markers after the ECO, not counted by sign-off
     - 4,977.1
     - 32,839 placed (33,875 instances in the ECO stage)
   * - C5
     - stx_top
     - from synthesis on commit 5266fc5 (port fixes, supply check), beside T7: route stage, swaps on T7's final views and final stage
     - +2.1 (extracted after the swaps); -10.6 at global route after the repairs, -49.1 extracted before the swaps
     - 0
     - +1.9 (swaps); +3.5 at sign-off
     - not read
     - 0
     - 10,237.3
     - 70,557
   * - S18
     - stx_tile
     - sign-off of T7's final database (SIGNOFF PASS, 27 checks, recorded)
     - +8.3
     - 0
     - +7.7
     - --
     - 0
     - 4,977.1
     - 32,839
   * - S19
     - stx_top
     - sign-off of C5's final database (SIGNOFF FAIL only on stale pending rows: every check passed; VSS drop 1.4817% on the package's bump map; recorded)
     - +2.1
     - 0
     - +3.5
     - --
     - 0
     - 10,237.3
     - 70,557
   * - S20
     - stx_top
     - sign-off of C5's final database again, with the stale pending rows removed (SIGNOFF PASS, 29 checks, recorded)
     - +2.1
     - 0
     - +3.5
     - --
     - 0
     - 10,237.3
     - 70,557
   * - C6
     - stx_top
     - C5's routed database, threshold swaps again with a 5 ps hold margin into the tiles (two launching flops to RVT) and final stage, commit 5925abf
     - +2.1 (extracted after the swaps)
     - 0
     - +5.0 (swaps); flat +7.1 into a tile
     - --
     - not run
     - 10,237.3
     - 70,557
   * - S21
     - stx_top
     - sign-off of C6, stopped: the RTL of C7 was changed in the work tree during the run, so its rtl check compared C6 with the new RTL and failed; its timing groups passed
     - +2.1
     - 0
     - +5.0
     - --
     - not run
     - 10,237.3
     - 70,557
   * - C7
     - stx_top
     - from synthesis with the column kind reset (commit 6240e3d), on T7's views: route stage, swaps and final stage
     - +5.6 (extracted after the swaps); +2.8 at global route after the repairs, -20.1 extracted before the swaps
     - 0
     - +1.6 (swaps); -1.05 at sign-off (scan_in[14])
     - not read
     - 0
     - not read
     - not read
   * - S22
     - stx_top
     - sign-off of C7, stopped after 25 groups to free memory once C8's route had been killed out of memory: hold -1.05 ps at FF from scan_in[14], every other group that ran passed (DRC, mutants, levels not reached)
     - see C7
     - 0
     - -1.05
     - --
     - not run
     - not read
     - not read
   * - C8
     - stx_top
     - from synthesis on commit 4890d49 (column kind reset, port buffers at the pins, 5 ps hold margin into the tiles and from the ports), on T7's views: route stage (run again after an out-of-memory kill), swaps and final stage
     - +7.0 (extracted after the swaps); +5.9 at global route after the repairs, -16.7 extracted before the swaps
     - 0
     - +2.4 (swaps); +2.4 at sign-off
     - not read
     - 0
     - 10,204.9
     - 69,977
   * - S23
     - stx_top
     - sign-off of C8's final database (SIGNOFF FAIL on levels alone, since the tile run S18 predates the RTL change; the other 28 checks passed, DRC on 242 of 1,209 windows, recorded)
     - +7.0
     - 0
     - +2.4
     - --
     - 0
     - 10,204.9
     - 69,977
   * - S24
     - stx_tile
     - sign-off of T7's final database again, with the present RTL, which the tile's bench reads (SIGNOFF PASS, 27 checks, recorded)
     - +8.3
     - 0
     - +7.7
     - --
     - 0
     - 4,977.1
     - 32,839
   * - S25
     - stx_top
     - sign-off of C8's final database after S24 (SIGNOFF PASS, 29 checks, recorded)
     - +7.0
     - 0
     - +2.4
     - --
     - 0
     - 10,204.9
     - 69,977

2. Records
==========

The runs that decided something have a record of their own:

- ``stx_tile_place.rst``: first tile placement (run T1).
- ``stx_top_place.rst``: first top placement (run P1).
- ``rows.rst``: first synthesis counts and the choice of ROWS.
- ``stx_tile_route.rst``: tile clock tree, routing and slew ECO (run T2).
- ``stx_tile_signoff.rst``: first full sign-off run of the tile (runs S1 and S2).
- ``stx_tile_signoff_eco.rst``: the slew ECO and the full run after it (run S3).
- ``stx_tile_ir.rst``: where the tile's drop lay, the denser grid and its sign-off (runs T3 and S4).
- ``stx_top_route.rst``: top clock tree, congestion, route, ECO and threshold swaps (run P2).
- ``stx_top_signoff.rst``: first full sign-off run of the top (run S5).
- ``stx_tile_ir.rst``, section 5: the ECO reroute retried and its sign-off (runs T4, S6, S7).
- ``stx_top_rebuild.rst``: the top rebuilt on the tile of run T3, with the new mesh and bump feed (runs P3, S8, S9, S10).
- ``stx_closure.rst``: closure of both levels from one chain (runs T5, S11, P4, S12).
- ``stx_release.rst``: the top-fix stage and release 1.0 (runs P5, S13, R13).
- ``stx_chain.rst``: repair before routing, the top beside the tile, and the wire measurement (runs X1, T6, C1, C2).
- ``stx_c3.rst``: the hub's per-group controls, the top through its final stage and sign-off (runs S14, C3, S15).
- ``stx_e1.rst``: the swaps on the final views, the final tile abstract, the slew ECO and the VSS drop's cause (runs V1, E1, S16, S17, G1, W1, C4).
- ``stx_c5.rst``: both levels rebuilt from an empty build folder on the port fixes, and their sign-off (runs T7, C5, S18, S19, S20).
- ``stx_c8.rst``: the hold margins of the swap stage, the column kind reset and the port buffers (runs C6, S21, C7, S22, C8, S23).
