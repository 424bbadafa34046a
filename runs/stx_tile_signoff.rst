..
   ==========================================================================
   stx_tile_signoff.rst: first full sign-off run of the tile, run S1
   ==========================================================================

##################################
Run S1: tile sign-off, first pass
##################################

1. Setup
========

The routed tile of run T2 was finished with fill and streamed to GDS, and
``signoff run signoff/stx_tile.toml`` was run in full on it, both modes and
all corners, with sign-off's own extraction.

2. Result
=========

The verdict was SIGNOFF FAIL. Every check passed except the four below,
which stand in ``signoff/pending``.

=============  ========================================================
Check          Figure
=============  ========================================================
mutants        22 of 30 caught (bar 26), control 75% (bar 70%)
ir             VDD 0.85%, VSS 0.70% against the tile's 0.5%
electrical     33 pins over the 320 ps slew limit at SS (worst 346 ps)
record         no row in ``runs/signoff.csv`` yet
=============  ========================================================

The main figures of the passing checks are listed below.

==========================  ===========
Figure                      Value
==========================  ===========
setup slack, worst          +18.2 ps
hold slack, worst           +7.0 ps
clock skew                  31.1 ps
router violations           0
lines and branches covered  100%, 100%
utilization                 67.9%
power at the workload       11.15 mW
==========================  ===========

DRC and LVS passed on the GDS. Equivalence with the synthesized netlist and
with the RTL passed, as did gate-level simulation of the bench, structure,
crossings, placement, grid and routing.

3. Cause and next step
======================

The slew misses were on long nets left after routing. The slew ECO stage
on the routed database (``flow/stx_tile/eco.tcl``) repaired them, and a
second run (S2) of the logic, layout, deck and timing groups on the
finished ECO database passed every check but ``ir``, with setup +18.2 ps
and hold +6.9 ps. The drop does not peak locally between straps. It rises from 0.5 mV at
the east edge to 6 mV at the west, following the workload's power, which
is two to three times the tile's mean over the western 45 um. The tile's
grid (M5 straps of 0.12 um at 5.4 um, single-cut stacks to the M2 rails)
needs more metal there, in ``flow/stx_tile/pdn.tcl``, followed by a new
placement and route. A final full run after the ECO ended SIGNOFF OPEN with
only mutants, ir and record open (run S3, ``stx_tile_signoff_eco.rst``). The mutant survivors are in reset
and clock-gate logic that the top's bench reaches only through the tile's
ports.
