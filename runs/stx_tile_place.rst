..
   ==========================================================================
   stx_tile_place.rst: first tile placement, run T1
   ==========================================================================

###########################
Run T1: tile placement
###########################

1. Setup
========

The tile RTL at its first complete version was synthesized by ORFS with
LVT cells only, DFFHQx4 barred so that every flop maps to DFFHQN, and then
taken through the project's own floorplan, power grid, scan and placement
stages (``make tile-place``, 4 threads). Synthesis gave 27,713 cells with
5,678 flops and 32 row-state clock gates.

2. Synthesis script
===================

Three synthesis settings were compared on the same RTL by placed slack in
the ``func`` mode. Yosys's own ABC pass with the speed script was kept.

=====================================  ===========
Setting                                WNS (ps)
=====================================  ===========
ABC speed script (kept)                +39.7
``SYNTH_ARGS = -noabc``                +14.8
``ABC_AREA = 1``                       +22.2
=====================================  ===========

3. Result
=========

The outline is 107.73 by 71.82 um (1.500:1). Utilization is 58.3% after
scan insertion and 59% placed. The table below gives the slack at SS along
the placement steps. The first four lines are in the flow's own mode, where
``scan_en`` is left free so that shift paths are timed and repaired.

==============================  ==========  ===========
Step                            WNS (ps)    TNS (ps)
==============================  ==========  ===========
global placement                -46.9       -14,259
repair_design                   -46.9       -14,259
repair_timing                   +2.9        0
detailed placement              +2.8        0
``func`` mode (scan_en = 0)     +39.7       0
==============================  ==========  ===========

The worst ``func`` path runs from ``u_object.product_carry_4`` to
``u_object.term`` in ``rtl/stx_tile_object.sv``: the 55-bit final add of
the object term, its shift and its cap. In the flow's mode the worst path is
``scan_en`` into the SE pins of about 5,700 flops. Of 28,582 placed cells,
45 are SLVT (0.16%) and none RVT.

4. Not checked
==============

Clock tree, hold repair and routing were not part of this run, and hold was
read with ideal clocks only. The layout picture is
``runs/images/stx_tile_place.png``.
