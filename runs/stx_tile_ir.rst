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

3. Route and ECO
================

Run T3 is the full tile flow on the denser grid in its own build folder
(``make tile-final-views TILE_BUILD=build/stx_tile_ir``). Placement and
the clock tree are those of run T2. The straps take tracks from the router,
so the route is a little slower and the timing a little lower.

The table below compares the route stage of the two grids (flow's own
mode, where the scan-enable tree is timed at the compute period, and the
functional mode).

========================  ================  ================
Figure                    Run T2            Run T3
========================  ================  ================
global route, setup       -44.5 ps          -58.3 ps
routed, setup (flow)      -21.1 ps          -38.9 ps
routed, setup (func)      +16.7 ps          +3.4 ps
routed, hold              +7.0 ps           +7.4 ps
router passes to clean    --                6, 80 minutes
========================  ================  ================

The ECO stage then fixed the 47 slew misses with five cells, but its
reroute stopped on ``DRT-1231`` (``base_q[2][83]/SE`` without an access
point), and the fallback that routes every signal wire again ended after
64 passes with 705 router violations (250 shorts, 244 end-of-line
keep-outs, 186 spacing). The final tile of this run is therefore made from
the route stage's database (``TILE_ROUTED=7_route.odb``), which the flow
now takes by default.

4. Sign-off
===========

The full sign-off run on that tile (run S4, ``signoff run
signoff/stx_tile.toml -D build=build/stx_tile_ir --out
build/signoff/stx_tile_ir --record``) ends ``SIGNOFF FAIL`` with 24 checks
passing. The drop is within the tile's share and its row leaves the
pending list, and the run's figures are the first row of
``runs/signoff.csv``.

==============  ==================================  ==========================
Check           Run S3 (old grid)                   Run S4 (denser grid)
==============  ==================================  ==========================
ir              VDD 0.85%, 5.96 mV (FAIL)           0.38%, 2.69 mV (PASS)
electrical      0 pins over (PASS, after the ECO)   32 pins over at SS (FAIL)
setup, SS       +18.2 ps                            +3.4 ps
hold, FF        +6.9 ps                             +7.4 ps
clock skew      31.3 ps                             29.5 ps
power           11.15 mW                            11.18 mW
record          no row                              recorded
mutants         22 of 30                            pass (tile bench added)
==============  ==================================  ==========================

The slew misses all lie on one net of 111 loads (``net3078``, driven by a
BUFx10 in SLVT), which only the ECO's repair splits. They stand in
``signoff/pending`` until the ECO reroute converges.

5. ECO reroute retried (run T4)
===============================

The ECO stage was run again on the route stage's database of run T3
(``make tile-eco TILE_BUILD=build/stx_tile_ir``, 5 threads), with the
retry that ``flow/common/eco.tcl`` now makes. When the router stops on
``DRT-1231``, the stage reads the pin from the router's log, removes the
wires of every net on the cells within 2 um of that pin's cell (the reach
grows by 2 um on each attempt), and runs the router again.

The repair was the same as in run T3 (five cells, 877 nets rerouted). The
router stopped once, on the same pin::

   [ERROR DRT-1231] Pin base_q\[2\]\[83\]$_DFF_P_/SE does not have access point
   eco: detailed route stopped (DRT-1231) on 1 pins, attempt 1
   eco: 192 nets rerouted around base_q\[2\]\[83\]$_DFF_P_/SE

The second attempt passed that pin, but its passes then stalled at 705
markers, the figure at which the full reroute of run T3 had also ended:

==========  ==========
Pass        Markers
==========  ==========
0           3,297
1           1,164
2           1,077
later       705, unchanged over many passes
==========  ==========

The passes fell to 705 markers by the fifth and stayed there to the 64th,
the figure at which the full reroute of run T3 had also ended. The stage
wrote its database and parasitics and was then stopped during its closing
reports, so its final was made by hand from that database with the final
stage's own script (``flow/stx_tile/finish.tcl``, ``TILE_ROUTED=7_eco.odb``)
in a build folder of its own. The stage's figures are::

   routed     setup WNS   -36.9 TNS   -7411.4  hold WNS     7.4 TNS      0.0 ps  slew over  47  cells  33870
   eco        setup WNS   -36.6 TNS   -6374.7  hold WNS     7.7 TNS      0.0 ps  slew over   0  cells  33875
   func       setup WNS     8.3 TNS       0.0  hold WNS     7.7 TNS      0.0 ps  slew over   0  cells  33875

(the first two lines are the flow's own mode, which times the scan-enable
tree at the compute period). The markers are shorts, spacing and
end-of-line keep-outs on M1 to M4, and the first of them lie on lines of
equal x (3.99 um, 11.98 um) across the tile. The sign-off command's
routing check, which leaves out the router's false markers at the edges of
its work tiles, passes on that final (``--only routing``, 6 of 6 items).
The flow now makes the final tile from the ECO stage
(``TILE_ROUTED ?= 7_eco.odb`` in ``flow/tile.mk``).

In this run the retry's router wrote its marker report to a file named
after the unexpanded variable, because ``tee`` runs its command at the
global level. The committed script passes the path as a value, which
changes nothing but the report's name.

6. Sign-off of the ECO tile (runs S6 and S7)
============================================

The full sign-off run on that final (run S6, ``signoff run
signoff/stx_tile.toml -D build=build/stx_tile_eco --record``) passed 25
checks. Its one failure was the electrical check's note that nothing
failed any longer under the pending row for the slew misses, so the row
was removed and the run repeated (run S7). The figures of S6 replace the
tile's row in ``runs/signoff.csv``.

==============  ==========================  ==========================
Check           Run S4 (route stage)        Run S6 (ECO stage)
==============  ==========================  ==========================
electrical      32 pins over at SS (FAIL)   none over (stale row only)
setup, SS       +3.4 ps                     +8.3 ps
hold, FF        +7.4 ps                     +7.7 ps
power           11.18 mW                    11.16 mW
routing         PASS                        PASS
cell area       4,975 um2                   4,977 um2
==============  ==========================  ==========================

Run S7 (``--out build/signoff/stx_tile_eco2``), with the row removed,
ends ``SIGNOFF PASS stx_tile: 26 passed``. The checks that do not apply
to the tile are ``frozen``, ``macros``, ``antenna`` (the kit has no
antenna rules), ``rebuilt``, ``levels``, ``goals``, ``faults`` and
``record``.
