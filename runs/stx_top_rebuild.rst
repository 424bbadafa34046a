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
