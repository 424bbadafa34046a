..
   ==========================================================================
   stx_e1.rst: top swaps on final views, final abstract, slew ECO
   ==========================================================================

##########################################################################
Runs V1, E1 and S16: the top's final stages on run C3's routed database
##########################################################################

1. Runs
=======

The runs of this record were made on the 15-core machine in the build
folder of ``stx_c3.rst``, on C3's routed top and T6's tile (signed off
in S14). Nothing before the top's route stage was run again.

======  ==============================================================
Run     What it is
======  ==============================================================
V1      the top's threshold swaps run again on the tile's final views,
        and its final stage with the final tile abstract
E1      a repeater ECO on V1's swapped database for the slew pins of
        S15; stopped in its detailed route, not used
S16     the top's sign-off on V1's final database
S17     a partial sign-off run on the final database after the
        core-area fix of section 3
G1      the route stage's commands up to detailed routing on C3's
        clock-tree database, with a second slew repair after the
        incremental global route (section 5)
W1      the grid stage on C3's floorplan with paired M7 straps, and a
        drop analysis of the tiles on both grids (section 6)
C4      the top from synthesis on the committed flow of 42e0e95 (the
        changes of sections 3, 5 and 6), stopped at the start of
        detailed routing (section 8)
======  ==============================================================

2. Tile views of the swap stage
===============================

The swaps, the final stage and sign-off are meant to read the tile's
final views. In ``flow/top.mk`` the swap and final stages set
``TOP_TILE_VIEWS`` to the final views in an ``env`` ahead of
``$(TOP_OPENROAD8)``, which sets it again to the clock-tree views, and
the inner setting wins. C3's swap stage therefore read the clock-tree
views. The stages on the routed database now have commands of their own
(``TOP_FINAL_OPENROAD8``). V1's swaps on the final views end as C3's
did, with hold at FF 0.3 ps better in the middle of the rounds
(``reports/7_vt_summary.txt``):

===========  ==========  ==========  ==========  ==========
Step         Setup WNS   Hold SS     Hold FF     Slew pins
===========  ==========  ==========  ==========  ==========
routed       -12.0       +17.5       +4.7        17
setup 1      +2.3        +13.8       +2.7        17
slew 0       +2.3        +13.8       +2.7        10
extracted    +2.3        +13.8       +2.7        10
===========  ==========  ==========  ==========  ==========

3. Final tile abstract
======================

S15 failed ``macros`` on ``lef/stx_tile``: the top's stages through
routing read the abstract of the tile's clock-tree database, and the
final abstract differs from it. The final stage now writes the DEF,
reads it again with the final abstract in place of the earlier one
(``final/relink.tcl``, 25 s) and writes the final database from that.
The stream already used the final abstract and the tile's final GDS. A
run of ``lock`` and ``macros`` on that database (folder
``stx_top_macros``) passes, 23 of 23 items.

A DEF carries no core area, and ``read_def`` takes the bounding box of
the rows, which leave out the tiles (core 108.702 to 274.914 um wide in
place of 0.918 to 382.698 um). S16's figures show it (``core_area_um2``
50,756 against 116,580 recorded, utilization 167%), and ``make
floorplan-top`` failed on V1's first final database with 10 of 18 macros
outside the core. The final stage now sets the floorplan's core area
again after the DEF is read; ``make floorplan-top`` then passes on the
final database (18 of 18 macros inside the core, 0.042 um from its edge).

Each abstract blocks one rectangle on each of its ten obstructed layers
(the four threshold implants and M1 to M6), from the bounding box of the
tile's content, and that box grew after the clock tree:

==================  =============================  ===================
Abstract            Blocked rectangle (um)         Source
==================  =============================  ===================
clock tree          0 1.057 106.650 70.763         ``views_cts``, T6
final               0 1.021 106.650 70.943         ``views``, T6
==================  =============================  ===================

The final one is 0.18 um taller at the top and 0.036 um at the bottom.
The top was routed against the smaller rectangle, so with the final
abstract in the database sign-off's ``routing`` finds 38 markers where
top wires reach into that strip, at the corners of the tiles next to the
channels (for example a short on M3 between ``cand_data[446]`` and
``u_tile2`` at 108.687, 149.637 um, on the final rectangle's edge at
y = 149.663 um). The decision of ``stx_chain.rst`` (section 2) therefore
holds for the pins only: the blocked area must not depend on the tile's
content. Both abstract writers now set every obstruction to the whole
outline (0 0 107.73 71.82 um, ``flow/views/outline_obstruction.tcl``),
so the clock-tree and final abstracts block the same area, as
``stx_chain.rst`` assumed. The tile halo of the top's floorplan (1.08 um)
keeps the top's cells clear of the wider blockage. The clock-tree
abstract is an input of every top stage, so the top must be rebuilt from
synthesis on it; that was not run.

4. Slew ECO (run E1)
====================

``flow/stx_top/eco.tcl`` takes every load pin whose extracted slew is
within 10% of the 320 ps limit (47 pins on 30 nets), puts a BUFx6f
(SLVT) halfway between the net's driver and those loads, legalizes the
new cells with every other cell locked, removes the wires of the changed
nets and of the nets of every cell within 2 um, and routes them again
(``eco_legalize_and_reroute`` of ``flow/common/eco.tcl``, as in the
tile's ECO).

The 30 nets run from the west of the SRAM column to the east of it
(drivers at x = 146 to 155 um, loads at x = 229 to 264 um, or the
reverse), so the halfway points fall over the SRAMs and the repeaters
were legalized into the channel between them. 1,480 nets lost their
wires. The first detailed route stopped after 18 minutes on a pin with no
access point (``DRT-1231``, ``u_writer.rcp_tag[16]`` SE); 144 more nets
were cleared and the second attempt ran:

=========  ===========  ==============================================
Iteration  Violations   Time
=========  ===========  ==============================================
0          11,277       26.0 min
1          5,158        30.3 min
2          4,925        4.9 min
3          4,709        3.7 min
4          4,702 (60%)  stopped
=========  ===========  ==============================================

At iteration 3 the markers were 1,863 shorts, 1,453 end-of-line
keep-outs, 373 spacing, 262 end-of-line and 258 cut-spacing, spread over
M2 to M6 (808 shorts on M3, 509 on M2, 453 on M4, 309 on M5, 218 on M6),
not near the 30 repeaters alone. The route stage's full detailed route
of the same design went from 26,207 to 4,770 in one iteration and to 0
in five. The ECO's count stalls as release 1.0's ECO stage did (2,506
markers through 64 iterations), so the run was stopped and its database
not used. The cause of the stall is not known; the router's marker file
is written only at the end, which the run did not reach.

The nets themselves explain the slew. Their routed length is 1.7 to 2.2
times their half-perimeter (V1's swap database):

==========================================  =======  =====
Net                                         Routed   HPWL
==========================================  =======  =====
``pmem_rd1[207]``                           274.2    162.0
``pmem_rd1[40]``                            268.7    177.1
``_11835_``                                 221.0    115.3
``net14485``                                196.4    122.9
``net19650``                                188.8    98.9
``net14438``                                173.5    87.9
``net19743``                                172.6    79.3
``u_hub.g_half[0].u_half.word_now[391]``    163.2    88.6
==========================================  =======  =====

Lengths are in um. Each crosses the SRAM column, where no cell can
stand, so a routed ECO has to fit its repeaters into the channel between
the SRAMs. The flow keeps ``make top-eco`` as a target outside the
chain, and the final stage takes the swaps' database.

5. Slew repair after the incremental global route (run G1)
==========================================================

G1 ran the route stage's commands up to detailed routing on C3's
clock-tree database (eight threads in place of ten) and read the slews
on the global routes after each step. It reproduced C3's figures, and
showed that C3 entered detailed routing with 16 pins over the limit,
among them the worst pins of S16 (``_60332_/A2`` 434.4 ps,
``place19649/A`` 349.2 ps): the repair before the incremental global
route saw none of them, and the incremental route after it, with the
repair's 204 new cells in place, lengthened these nets. A second
``repair_design`` with the same margins after the incremental route,
followed by another incremental route, left no pin over:

==========  ==========  ==========  ==========  ==========
Step        Setup WNS   Hold WNS    Slew pins   Cells
==========  ==========  ==========  ==========  ==========
global      -25.2       -4.0        0           76,399
repair      -24.8       +5.9        16          76,603
second      -24.7       +5.9        0           76,744
==========  ==========  ==========  ==========  ==========

Setup is at SS and hold at FF, in ps, on global-route parasitics. After
the second step ``_60332_/A2`` reads 51.1 ps and ``_60701_/A2`` 83.9 ps.
``flow/stx_top/route.tcl`` now makes that second repair and logs the
slew count at each step. Detailed routing, extraction and sign-off of a
top routed so have not been run.

6. Power grid
=============

S15's drop maps give each tile's terminal at the tile's centre (for
``u_tile7``, 328.791 and 35.52 um on VSS). The analysis feeds the whole
tile's current there (12.15 mW, about 17 mA), on the tile's M6 pin
straps, which run the tile's full width at a pitch of 6.48 um with VSS
0.384 um below VDD. The current then reaches the top's grid at the
nearest M6-to-M7 crossings of its rail. The top's M7 straps have a pitch
of 12.96 um with VSS 6.48 um from VDD, and counted on the grid database:

======  ===========  ====================  ====================  ========  ========
Tiles   Centre x     VDD M7 (um)           VSS M7 (um)           VDD mV    VSS mV
======  ===========  ====================  ====================  ========  ========
west    54.825       55.726 to 56.270      49.246 to 49.790      5.2-5.5   9.3-9.4
east    328.791      327.886 to 328.430    334.366 to 334.910    3.4-3.6   10.1-10.6
======  ===========  ====================  ====================  ========  ========

At every tile a VDD strap passes within 0.4 to 1.4 um of the feed point,
and the nearest VSS strap is 5.0 to 6.8 um away, so the VSS current runs
that far along one 0.288 um M6 strap before it can rise. That is the
whole gap between the rails: no standard cell reads more than 6.0 mV on
VSS, and the bump pattern is symmetric. The tile's real current enters
its grid over the whole outline, so the figure at the feed point is an
upper bound set by the strap phase, but it is the figure that sign-off
judges.

Run W1 tried the fix at the grid stage. ``flow/stx_top/pdn.tcl`` now
puts the M7 straps in VDD-VSS pairs 0.5 um apart, centred between the
two tile columns' centres modulo the pitch (offset 2.448 um, so each
tile centre lies 0.38 um from one rail's strap and 1.43 um from the
other's). The grid stage was run on C3's floorplan, and OpenROAD's
``analyze_power_grid`` was run on that grid database and on C3's, with
the eight tiles at 12.15 mW and the SRAMs at 1.5 mW as the only loads
and sources on every M9 strap (``-source_type STRAPS``). This is an
exploration to compare the two grids, not a sign-off figure: the cells'
current and the bumps are left out. Drop at the tiles' feed nodes (mV):

======  ==========  ==========  ==========  ==========
Tiles   VDD, C3     VSS, C3     VDD, W1     VSS, W1
======  ==========  ==========  ==========  ==========
west    2.76        7.53-7.60   1.38        4.14-4.22
east    1.84        7.66-7.73   3.16        2.50-2.59
======  ==========  ==========  ==========  ==========

The worst tile node falls from 7.7 to 4.2 mV, and the grid stage gives
the same warnings as C3's (110 PDN-0110 and 183 PDN-0195, all between M4
and M5 at the SRAMs). The M8 and M9 straps, and so the bump feed points,
are unchanged. A top built on this grid has not been routed or signed
off.

7. Sign-off S16
===============

S16 ran after S14 (the tile's run) on V1's final database with the
final abstract, before the core-area fix of section 3. Its verdict is
SIGNOFF FAIL, 25 checks passed, in 5,600 s (DRC the longest):

- failed ``routing``: the 38 markers of section 3 (row
  ``stx_top:routing:rules/*`` added after the run);
- failed ``macros``, only on its pending row ``lef/stx_tile``, under
  which nothing failed (row removed);
- open ``electrical``: the ten slew pins of S15, unchanged (worst
  ``_60332_/A2`` 477.6 ps at SS, 444.9 ps at FF);
- open ``ir``: VSS 1.5084% at ``u_tile7`` (section 6);
- open ``record``: excepted endpoints (4,533 against 4,503), wire length
  (1.0857e6 against 1.1367e6 um) and the core area of section 3.

DRC passes (0 markers judged, 232,551 markers in the 18 rules that stock
blocks break too), as do LVS, levels, bench, gatesim, coverage, mutants
(26 of 30, 17 of 20), equiv, rtl, crossings, clocks, sdc, placement,
grid and power (192.9 mW, each tile at its own 12.15 mW). Setup and hold
equal S15's: functional mode +2.3 ps at SS, +155.7 ps at TT, +216.6 ps at
FF; shift +107.6 ps at SS; hold +13.8, +6.5 and +2.7 ps at SS, TT and FF
in both modes.

A partial run on the final database with the core-area fix (S17:
``lock``, ``size``, ``placement``, ``macros``, ``routing`` and
``record``, folder ``stx_top_s17``) passes ``macros`` (23 of 23), reads
the core area as recorded (116,580 um2) and leaves ``routing`` (the 38
markers) and ``record`` (wire length alone) open under their rows.

``make views`` rebuilt the top's hand-off views from V1's final database
before the core-area fix, and ``make views-check`` passes (link, pins,
SDC read-back with a largest difference of 0.0000 ps, Liberty): the
top's views are at most 0.42, 0.34 and 0.31 ps pessimistic at SS, TT
and FF, the tile's final views at most 3.20, 1.99 and 1.29 ps, and no
port is optimistic.

``make own-checks`` on V1's final database: ``xprop``, both scan
flushes and both SLVT shares pass (top 0.73%, whole block 0.66%).
``floorplan-top`` failed on the core area of section 3 and passes on the
fixed final database. ``make flat-timing`` (V1 and T6, original SDC)
fails only on slew, on the same ten pins at SS and two at FF in both
modes; setup and hold are met (worst slack, ps):

=====  ======  ========  ========  ========  ========
Mode   Check   inside    into a    out of a  top only
               a tile    tile      tile
=====  ======  ========  ========  ========  ========
func   setup   +11.8     +100.6    +365.5    +2.3
func   hold    +7.7      +9.3      +27.2     +2.7
shift  setup   +4,178.8  +127.9    +2,546.1  +107.6
shift  hold    +7.7      +9.3      +27.2     +2.7
=====  ======  ========  ========  ========  ========

Hold into a tile is 2.8 ps less than on C3's swaps (+12.1), which read
the clock-tree views.

8. Run C4 to global route
=========================

C4 rebuilt the top from the tile's clock-tree views (now blocked over the
whole outline) through the route stage's repairs on commit 42e0e95, in
its own build folder, and was stopped once detailed routing had begun,
since it could not have ended in the time left. Stage times: tile views
337 s, synthesis 166 s, floorplan 21 s, grid 149 s, scan 93 s, placement
1,388 s, clock tree 697 s, route stage to detailed routing about 22
minutes. Figures (SS setup, FF hold, ps; slew pins over 320 ps):

==================  ==========  ==========  ==========  ==========
Step                C3 setup    C3 hold     C4 setup    C4 hold
==================  ==========  ==========  ==========  ==========
placement           -30.7       --          -30.5       --
clock tree          -36.8       +7.6        -61.5       +9.1
global route        -25.2       -4.0        -18.4       -13.2
repair              -24.8       +5.9        -17.4       -8.0
second repair       -24.7 (G1)  +5.9 (G1)   -17.4       -8.0
==================  ==========  ==========  ==========  ==========

C4's slew count on the global routes went from 23 to 10 at the repair
and to 0 at the second repair, as in G1. Setup at global route is 7.3 ps
better than C3's, but the clock-tree stage reads the reset release into
``u_tile6`` and ``u_tile7`` 42 ps worse (-61.5 ps from
``u_comp_rst.release_late``), and hold at FF ends at -8.0 ps after the
route stage's repair, where C3's ended at +5.9 ps. Its cause was not
looked into, so the flow as committed enters detailed routing with a
hold miss at FF on global-route parasitics.

9. Not run or open
==================

- The slew pins of S15 remain in S16. E1 did not converge. The second
  repair of section 5 was judged at global route only; no top has been
  routed or signed off with it.
- The 38 router markers against the final tile abstract (section 3): the
  abstracts now block the whole outline, and no top has been built on
  them.
- The VSS drop (section 6): the paired M7 straps were judged on the grid
  database alone; no top has been built on them.
- The top's hand-off views were rebuilt from V1's final database before
  the core-area fix, which changes no view's content.
- C4's hold at FF after the route stage's repair (-8.0 ps) and its
  reset-release paths at the clock tree (section 8).
- No clean chain, no release 1.1.
