..
   ==========================================================================
   stx_top_place.rst: first top placement, run P1
   ==========================================================================

##########################
Run P1: top placement
##########################

1. Setup
========

The top was synthesized by ORFS with the tile as a black box described by
the abstract and Liberty views of the placed tile (run T1), then taken
through the project's own floorplan, power grid, scan and placement stages
(``make top-place``, 4 threads). The die is 383.62 by 307.02 um (1.249:1)
with the long edge south. The tiles stand in two columns of four with
5.94 um channels under placement blockages, the six prefix macros back to
back on the spine, the backtrack macros at the north of the spine and the
ground macro and queue register file beside the south pins.

2. Result
=========

Timing was read on the placed database with the ``func`` constraints
(``scan_en`` and ``scan_mode`` at 0), estimated wire parasitics and ideal
clocks. The worst endpoints of each group are listed below.

==================  ==========  ====================================
Group               WNS (ps)    Worst endpoint
==================  ==========  ====================================
comp_clk            +13.0       ``u_backtrack.state[3]``
fab_clk             +315.3      ``u_ahb.ahb_hreadyout``
crossings           +119.8      ``u_regs.trans[2][9]``
==================  ==========  ====================================

In the flow's own mode ``scan_mode`` is left free, so the reset pins reach
every register through the scan bypass of the reset synchronizers. That
path is bounded at 833 ps and reads -36.6 ps (``comp_rst_n`` to
``u_backtrack.seg_disp_top[0]``). Hold at the fast corner reads -36.5 ps
with ideal clocks and is left to the clock-tree stage. Utilization of the
free core area is 72%.

3. Not checked
==============

No clock tree, global route or detailed route was run, so DR-6 is not yet
shown. The picture is ``runs/images/stx_top_place.png``.
