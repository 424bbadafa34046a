..
   ==========================================================================
   stx_tile_ir.rst: tile IR drop diagnosis and denser grid, run T3
   ==========================================================================

############################################
Run T3: tile IR drop and the denser grid
############################################

1. Cause
========

Run S2 read a static drop of 0.85% on VDD and 0.70% on VSS against the
tile's share of 0.5%. The signoff log gives::

   Worstcase IR drop: 5.96e-03 V
   Percentage drop  : 0.85 %

To find where the drop lies, the solver script that sign-off wrote for VDD
was run again on the same database with one group of layers at a
resistance near zero each time. Only the resistances changed; power,
sources and layout were those of run S2.

The table lists the worst VDD drop with each group shorted.

==========================  =============  ===============
Layers near zero ohm        Worst drop     Share removed
==========================  =============  ===============
none (run S2)               5.96 mV        --
M1, V1 and M2 rails         2.26 mV        62%
M6 straps                   3.72 mV        38%
M5 straps                   4.11 mV        31%
V2 to V4 via stacks         5.49 mV        8%
==========================  =============  ===============

The 18 nm M1 and M2 rails carry each cell's current to the nearest M5
strap, and with M5 every 5.4 um a rail segment is 2.7 um long on each side.
The M5 straps in turn run up to 6.48 um to the nearest M6 strap, which the
top feeds only where its M7 straps cross, every 12.96 um. The drop grows
with the square of each span, so halving the spans of M5 and M6 removes
about three quarters of those shares.

2. Fix
======

The tile grid (flow/stx_tile/pdn.tcl) now has M5 straps every 2.7 um and
M6 straps every 6.48 um, with widths unchanged. The M6 pitch divides the
top's mesh pitch of 12.96 um, so every second VDD strap still lies under
an M8 VDD strap of the top. Placement and the clock tree are unchanged by
the grid: the placed and clock-tree figures of this run equal those of run
T1 and T2 to the last digit.

3. Figures
==========

Run T3 is the full tile flow on the denser grid in its own build folder.
Its figures stand in the run table once the run has reached sign-off.
