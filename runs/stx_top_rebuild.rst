..
   ==========================================================================
   stx_top_rebuild.rst: top rebuilt on the run T3 tile, run P3
   ==========================================================================

###########################################
Run P3: top rebuilt on the tile of run T3
###########################################

1. Setup
========

The top was rebuilt from synthesis in a build folder of its own
(``make top-final TILE_BUILD=build/stx_tile_ir TOP_BUILD=build/stx_top_t3``)
on the views of run T3, the tile on the denser grid. Placement and the
clock tree ran 8 threads and detailed routing 12. Three changes went into
this run, each for a miss of run S5.

==================================  ==========================================  ================================
Change                              Reason (run S5)                             Where
==================================  ==========================================  ================================
M8 and M9 straps every 6.48 um      22 to 26 mV across the die on the mesh      ``flow/stx_top/pdn.tcl``
(was 12.96 um), still 1.6 um wide   between the bump feed points
Own M5 straps over the queue        the core's M5 crossed the register file's   ``flow/stx_top/pdn.tcl``
register file, 0.216 um every       M4 pins once, 45 mV at its centre
1.08 um (eight of each net)
Bump pads fed along the straps      one 1.6 um square a strap took each bump's  ``flow/stx_top/power_sources.py``
under them, ten points a strap      whole current                               ``signoff/stx_top.toml``
Route-stage repair margins: slew    33 slew pins after detailed routing, reset  ``flow/stx_top/route.tcl``
20%, setup 10 ps                    bypass -6.2 ps in shift mode
==================================  ==========================================  ================================

The bumps themselves are unchanged: 16 um pads on a 38.88 by 50.4 um grid,
VDD and VSS in a checkerboard. Each pad now feeds every M9 strap of its net
that lies wholly under it, at ten points 1.6 um apart along the strap, so
that the points' squares cover the 16 um that the pad overlaps. That is
600 feed points a net where run S5 had 30 (VDD) and 60 (VSS).

2. Placement and clock tree
===========================

Placement took 13 minutes at 8 threads (40 at 4 in run P1) and ended with
no setup miss on placement parasitics (P1: -36.6 ps). The clock-tree stage
took 4 minutes. Its figures (``reports/6_cts_summary.txt``) are::

   budgets    setup WNS   -25.9 TNS      -95.8  hold WNS  -113.2 TNS   -84029.3 ps  cells  67715
   setup      setup WNS    16.1 TNS        0.0  hold WNS  -113.2 TNS   -84029.3 ps  cells  67731
   hold       setup WNS    15.2 TNS        0.0  hold WNS     8.7 TNS        0.0 ps  cells  72584

The mean arrival at the compute registers is 556.4 ps at SS (545.6 ps in
P2), the tiles' clock pins 288.8 to 351.2 ps, and the SRAM clock pins
593.8 to 686.7 ps.

3. Route
========

The first route stage was killed by the kernel for memory at its first
optimization pass (``Killed`` at 25.4 GB, with a 12.5 GB tile ECO and two
simulations beside it). It was started again alone with the same inputs,
and the global route and repair gave the same figures::

   global     setup WNS  -144.9 TNS    -3701.0  hold WNS   -15.3 TNS      -45.5 ps  cells  72584
   repair     setup WNS   -20.3 TNS      -39.5  hold WNS    -8.2 TNS     -145.3 ps  cells  72842

The detailed router's markers fell from 25,636 after the first pass to
3,911 and 2,852 after the next two (P2: 21,937, 3,088, 1,874).
The router ended clean after its fourth pass (69, then 0 markers).

4. Threshold swaps
==================

The swap stage (``make top-vt``) took the routed top from -48.1 ps to
+10.9 ps of setup in the flow's own mode, with hold at +0.8 ps at FF, and
left 15 of 53 slew pins (``reports/7_vt_summary.txt``)::

   routed       setup WNS   -48.1 TNS    -561.3  hold WNS slow    6.8 fast   -3.5 ps  slew over  53
   setup 3      setup WNS    10.9 TNS       0.0  hold WNS slow   11.6 fast    0.8 ps  slew over  53
   slew 0       setup WNS    10.9 TNS       0.0  hold WNS slow   11.6 fast    0.8 ps  slew over  15
   func         setup WNS    10.9 TNS       0.0  hold WNS slow   11.6 fast    0.8 ps  slew over  15

The final top was made from that database (``TOP_ROUTED=7_vt.odb``).

5. Sign-off (run S8)
====================

The run left out the function group (bench, coverage, mutants, gatesim)
and the DRC and LVS decks, which take most of a top run (``signoff run
signoff/stx_top.toml -D build=build/stx_top_t3 -D tile=build/stx_tile_ir
--only lock,logic,layout,timing -j 6``). It ends ``SIGNOFF FAIL`` with 17
checks passing.

==============  ===================================  ===================================
Check           Run S5 (P2, tiles of T2)             Run S8 (P3, tiles of T3)
==============  ===================================  ===================================
slack           -6.2 ps, shift mode (FAIL)           setup +9.3 ps, hold +0.8 ps; fails
                                                     only on the pending row, now removed
electrical      7 slew pins (worst 345 ps)           15 slew pins (worst 418 ps)
ir, VDD         6.45% (45.2 mV)                      1.27% (8.87 mV, queue register file)
ir, VSS         6.41%                                1.515% (10.6 mV, at u_tile7)
power           182.5 mW                             183.3 mW (estimate)
routing         PASS                                 PASS, 1,064,887 um of wire
clock skew      --                                   108.9 ps, latency 460.6 ps
drc, lvs        PASS                                 not run
==============  ===================================  ===================================

The slew misses lie on long nets that a single driver takes across the
die. The worst, 418 ps at ``place14757/A``, is on ``_11767_`` from the
scan flop ``u_feeder.high_entry_low[158]`` (SDFHx3), whose loads lie up
to 18 um apart. A buffer is the fix, and only the rerouting ECO stage
places one.

6. Own checks on P3
===================

==========================  ====================================================
Check                       Result
==========================  ====================================================
``make vt-top``             PASS: top 0.97%, tile 0.64%, whole block 0.71% SLVT
``make floorplan-top``      PASS: aspect 1.2495, long edge south, 18 macros,
                            channels 1.92 to 6.00 um
``make flat-timing``        FAIL: setup -14.6 ps out of a tile and -4.8 ps
                            inside one (func, SS); hold +0.8 ps; shift +21.7 ps
==========================  ====================================================

Flat timing improved on every figure against P2 (-23.6 ps into the tiles,
-0.9 ps hold, -22.0 ps in shift mode). The worst path now runs from
``u_tile0/u_min.g_class[1].best_start[0]`` along the scan chain to the
port ``scan_out[1]``, which the top's own run passes on the tile's view.

7. Bump rows closer (run S9)
============================

S8 left VSS 0.015% over the top's share, at ``u_tile7`` between two bump
rows near the south edge, so the rows were brought from 50.4 um to 43.2 um
apart (seven rows in place of six, 700 feed points a net). The layout is
unchanged. The IR check alone was run again (``--only ir --out
build/signoff/stx_top_p3_ir``):

======  ===========================  ==============================
Rail    Run S8 (rows every 50.4 um)  Run S9 (rows every 43.2 um)
======  ===========================  ==============================
VDD     1.27%, 8.87 mV               1.19%, 8.35 mV
VSS     1.515%, 10.6 mV (FAIL)       1.41%, 9.89 mV
======  ===========================  ==============================

Both worst points of S9 lie at the queue register file. The drop's row
leaves the pending list. Against S5 the drop fell from 6.45% to 1.41%.

8. Gate simulation, LVS and scan flush (run S10)
================================================

The gate-level bench and LVS were run on the final of P3 (``--only
gatesim,lvs --out build/signoff/stx_top_p3_gl``): gatesim passes 24 of 24
items and LVS 7 of 7. The scan flush of the final netlist (``make
scan-flush-top`` with ``SCAN_TOP_NETLIST=build/stx_top_t3/final/final.v``)
shifts 3,600 cycles through the 17 chains and ends ``SCAN FLUSH PASS``
with no bit wrong. The bench, coverage and mutant checks and DRC were not
run on P3.
