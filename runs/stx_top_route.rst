..
   ==========================================================================
   stx_top_route.rst: first top clock tree, route and ECO, run P2
   ==========================================================================

###############################################
Run P2: top clock tree, routing and ECO
###############################################

1. Setup
========

The placed top of run P1 (tile views of run T2, the tile grid before run
T3) was taken through ``make top-cts``, ``top-route`` and ``top-eco`` with
8 threads. The clock tree stage takes the ten SRAM clock pins off the tree
before it is built and hangs each on the nearest leaf buffer of its clock's
register tree after, since the tree builder otherwise puts SRAMs and tiles
on one macro tree. The tiles are balanced by the insertion delay of their
Liberty view (192 ps minimum, 232 ps maximum at SS).

2. Clock tree
=============

The tree builder reports 11,697 register sinks of ``comp_clk`` behind 1,329
leaf buffers at a depth of 8, a macro tree of depth 2 for the eight tiles,
and 209 sinks of ``fab_clk``. The clock arrivals at SS are listed below.

=================================  ================
Pins                               Arrival (ps)
=================================  ================
comp_clk registers, mean           545.6
tile clock pins                    288.6 to 350.7
tile registers (pin + 232 ps)      521 to 583
SRAM clock pins on comp_clk        597.0 to 639.1
fab_clk registers, mean            178.6
queue read clock (fab_clk)         219.3
=================================  ================

Repair after the tree added 4,249 hold buffers (4,250 cells from 68,011 to
72,272 with setup repair). The stage figures (``reports/6_cts_summary.txt``)
are as follows::

   budgets    setup WNS   -72.1 TNS    -1229.2  hold WNS   -63.8 TNS   -68228.4 ps
   setup      setup WNS   -30.3 TNS     -913.8  hold WNS   -63.8 TNS   -68228.3 ps
   hold       setup WNS   -28.9 TNS     -875.8  hold WNS     8.5 TNS        0.0 ps
   func       setup WNS   -13.2 TNS      -25.5  hold WNS     8.5 TNS        0.0 ps

The worst path in the flow's own mode was ``comp_rst_n`` through the scan
bypass of the reset synchronizer (-28.9 ps against 833 ps). For this run
the reset pins were bounded by the shift period in shift mode and in the
flow's mode, but the specification's limit on a maximum delay is one
compute period in every mode (sign-off's ``sdc`` check failed it), so the
bound is 833 ps again and the bypass is mended in the threshold-swap stage
below. The worst functional path, -13.2 ps, ran from
``u_comp_rst.release_late`` to the reset pin of ``u_tile3``.

3. Global route and congestion
==============================

The global route of the clock-tree database (``make top-congestion``, the
route stage's layers and an adjustment of 0.25) needed four extra
iterations and ended without overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1227822        291830           23.77%             0 /  0 /  0
   M3             1567273        553961           35.35%             0 /  0 /  0
   M4             1203980        244198           20.28%             0 /  0 /  0
   M5             1290490        370248           28.69%             0 /  0 /  0
   M6             1020304        236491           23.18%             0 /  0 /  0
   M7              971067        134099           13.81%             0 /  0 /  0
   Total          7280936       1830827           25.15%             0 /  0 /  0

The map (``runs/images/stx_top_congestion.png``) shows the usage of each
bin, blue through green and yellow to red at 100%. The tiles read full,
since their abstracts block M1 to M6. The half hubs between the tiles and
the prefix columns are the busiest logic, at 80 to 100% in places, and the
channel mouths and macro edges carry no overflow, which is what DR-6 asks.

4. Detailed route and ECO
=========================

The detailed router took 43 minutes from 21,937 violations in its first
pass to none. On the router's extracted parasitics the routed top read
-52.4 ps setup at SS, on the hub's issue-row registers
(``u_hub.u_issue.row_q[1]`` to ``u_hub.g_half[0].u_half.end_q[50]``,
fanout 11 into three buffer stages), where the global routes had shown
-10.2 ps. Hold read -7.8 ps at FF from tile outputs into the hub's wire
stage, and 33 pins were over the slew limit.

The ECO stage (``make top-eco``) repaired all three on its own estimate
(setup -40.3 ps, hold +3.9 ps, no slew miss, 263 cells), but its reroute
stopped on ``DRT-1231`` (an SI pin of the hub without an access point),
and the fallback that routes every signal wire again ended with 1,291
router violations after 64 passes (518 end-of-line keep-outs, 190 shorts,
168 spacing). The tile's ECO ended the same way. Its database is not used.

5. Threshold swaps
==================

ASAP7 draws each cell alike in its three threshold flavours, so a swap
needs no new routing. The stage ``make top-vt`` swaps the cells of failing
setup paths to SLVT (scan_en low, so the reset bypass of test mode counts),
the drivers of nets over the slew limit to SLVT, and cells on failing hold
paths to RVT where that costs no setup. Its figures on the router's
parasitics (``reports/7_vt_summary.txt``, first run) are as follows::

   routed       setup WNS   -52.4 TNS    -530.7  hold WNS slow   -5.0 fast   -7.8 ps  slew over  33
   setup 2      setup WNS     1.4 TNS       0.0  hold WNS slow   -0.2 fast    0.3 ps  slew over  33
   slew 0       setup WNS     1.4 TNS       0.0  hold WNS slow   -0.2 fast    0.3 ps  slew over   7
   hold         setup WNS     1.4 TNS       0.0  hold WNS slow    6.8 fast    0.3 ps  slew over   7

About 270 cells went to SLVT for setup and 29 drivers for slew. The seven
pins still over the limit need a stronger or split driver, which only a
rerouting ECO can give. The final top is made from this database.

6. Names
========

The route stage stopped after writing its database and SPEF, on a Tcl
error in its report section. The SPEF reader could not match the names of
the 16 buffers that the scan stage placed ahead of the tiles' scan inputs,
since they carried bare brackets (108 STA-1650 warnings), and sign-off's
parasitics, power and IR checks failed on the same names. The scan stage
now names them without brackets, and the threshold-swap stage renames
them in databases made before that.
