..
   ==========================================================================
   stx_tile_signoff_eco.rst: tile sign-off after the slew ECO, run S2
   ==========================================================================

#########################################
Run S2: tile sign-off after the slew ECO
#########################################

1. Setup
========

The tile of run T2, with its slew ECO, fill and a new GDS, was checked
twice: first the layout, timing and logic checks alone
(``--only ... --out build/signoff/stx_tile_eco``, 13 minutes), then a full
run (``--out build/signoff/stx_tile``, 13 minutes).

2. Result
=========

The full run ends ``SIGNOFF OPEN``: 24 checks pass and the three open ones
are on the pending list.

==============  ==================================  ==========================
Check           Run S1                              Run S2
==============  ==================================  ==========================
electrical      33 pins over 320 ps at SS (FAIL)    0 pins over (PASS)
ir              VDD 0.85%, VSS 0.70% (FAIL)         unchanged (open)
mutants         22 of 30 (FAIL)                     unchanged (open)
record          no row (ERROR)                      unchanged (open)
setup, SS       +18.2 ps                            +18.2 ps
hold, FF        +7.0 ps                             +6.9 ps
port skew, SS   18.1 ps                             18.2 ps (bar 41.7)
clock skew      31.1 ps                             31.3 ps
cells placed    32,806                              32,810
==============  ==================================  ==========================

3. Drop
=======

The drop is a slope across the tile rather than a spot between straps.
Taken in bins of 9 by 6 um, the worst VDD drop is 0.1 to 0.7 mV along the
east edge and 4 to 6 mV along the west, and VSS follows it at 4.9 mV. The
workload's power, placed in the same bins, is two to three times the
tile's mean of 77 uW a bin over the western 45 um, where the row state,
the port registers and most of the clock leaves stand. The feed points are
the 48 crossings for each net of the top's M7 straps with the tile's M6 straps
(as at ``u_tile0``, mirrored), so the missing volts lie in the tile's own
grid: M5 straps of 0.12 um every 5.4 um and single-cut stacks from them to
the M2 rails. More metal there belongs to the power-grid stage, and the
tile would be placed and routed again after it.

4. Not checked
==============

The DRC deck ran on 36 of the 88 windows. ``runs/signoff.csv`` has no row,
since the run is not yet a pass.
