..
   ==========================================================================
   floorplan.rst: top-level floorplan and power grid of stx_top
   ==========================================================================

#############################
Porphyry-STX top floorplan
#############################

1. Outline
==========

The top level ``stx_top`` holds eight copies of the hardened tile
``stx_tile`` in two columns of four, with a spine between them that holds
the ten SRAM macros and the top's own logic. The outline follows from the
tile, as derived below, and is 1.25:1 with the long edge south. Every
signal pin is on the south edge. The figures in this document are for the
tile outline of 107.73 by 71.82 um. ``flow/stx_top/floorplan.tcl`` derives
them again from the tile abstract that it reads, so they follow the tile.

The derivation is as follows.

1. The top's power grid repeats every 12.96 um (48 rows), twice the pitch
   of the tile's M6 supply straps. Each tile stands on a multiple of that
   period, so that the grid lies over the same straps of every copy
   (section 6).
2. The tile pitch in a column is the smallest multiple of 12.96 um that is
   at least the tile height: 6 x 12.96 = 77.76 um. The channel between two
   tiles is then 77.76 - 71.82 = 5.94 um, within the limit of 12 um.
3. A margin of 0.96 um, a common period of the M4, M6 and M8 tracks, keeps
   the outer rails inside the die and the tile pins on the top's tracks.
4. The height is 3 x 77.76 + 71.82 + 2 x 0.96 = 307.02 um.
5. The width is 1.25 times the height, rounded to 0.432 um (a common
   multiple of the site width and the M5 pitch): 383.616 um.
6. The spine is the width less two tiles and two margins:
   383.616 - 2 x (107.73 + 0.96) = 166.236 um.

==========================  ============  =============================
Item                        Size (um)     Area (um2)
==========================  ============  =============================
die                         383.616 x     117,778
                            307.020
tile (x8)                   107.73 x      61,897 in all
                            71.82
prefix SRAM (x6)            33.25 x 46.8  9,336 in all
backtrack SRAM (x2)         16.72 x 84.0  2,809 in all
ground SRAM                 8.36 x 42.0   351
queue register file         8.36 x 28.0   234
top standard cells          about 9,000   after scan, before repair
==========================  ============  =============================

The spine is wider than its cells need, since about 9,000 um2 of cells
fill a quarter of its free rows. Its width is set by the buses to the
tiles: each tile has 662 signal pins on one 69 um edge, and each half hub
has to turn four such buses towards its SRAM column.

2. Tiles and channels
=====================

Tiles 0 to 3 form the west column and tiles 4 to 7 the east one, with
tiles 0 and 4 at the north edge and tiles 3 and 7 at the south edge. Tile
k of a column stands in row k counted from the north. Each tile turns its
pin edge to the spine. The tile has its pins on its west edge as drawn, so
the west tiles are mirrored about the vertical axis (MY) and the east
tiles stand as drawn (R0).

==========  ===========  ============  ============
Tile        x (um)       y (um)        Orientation
==========  ===========  ============  ============
u_tile0     0.960        234.240       MY
u_tile1     0.960        156.480       MY
u_tile2     0.960        78.720        MY
u_tile3     0.960        0.960         MY
u_tile4     274.926      234.240       R0
u_tile5     274.926      156.480       R0
u_tile6     274.926      78.720        R0
u_tile7     274.926      0.960         R0
==========  ===========  ============  ============

The channels between the tiles of a column are 5.94 um high and carry
wires only. Each has a hard placement blockage and loses its rows, so it
gets neither cells nor taps. A halo of 1.08 um around each tile and
2.16 um around each SRAM keeps rows and cells off the macro edges.

3. Macros
=========

The macros are placed by the data flow of the schedule in section 4 of the
specification.

* The six prefix SRAMs stand in two columns back to back on the spine's
  centre line, 1.92 um apart, with their pin edges outward. Macros 0 to 2
  serve tiles 0 to 3 and face the west half hub, macros 3 to 5 serve
  tiles 4 to 7 and face the east one. Macros 0 and 3 are the northern
  ones, beside tiles 0 and 4, since entry k of a prefix word goes to
  tile k. No tile bus, write bus or end-word refill crosses an SRAM.
* The half hubs lie between each SRAM column and its four tiles, in
  strips 48.9 um wide, with the spine-edge registers in front of the tile
  pins.
* The two backtrack SRAMs stand at the north end of the spine and face
  each other across a channel of 28.8 um, which holds the backtracker and
  the writer.
* The south band, below the prefix columns, holds the feeder, the hub
  centre, the register block, the AHB slave and the queue beside the pins.
  The ground SRAM stands west of the centre facing east to the feeder, and
  the queue register file east of it facing west to the queue logic.

All SRAM pins are on one edge, on M4. Every macro stands on the 0.96 um
period in y, so its pins are on the top's M4 tracks.

===================  ==================  ==================  ============
SRAM                 Lower left (um)     Upper right (um)    Orientation
===================  ==================  ==================  ============
u_sram_prefix0       157.598, 168.000    190.848, 214.800    R0
u_sram_prefix1       157.598, 119.040    190.848, 165.840    R0
u_sram_prefix2       157.598, 70.080     190.848, 116.880    R0
u_sram_prefix3       192.768, 168.000    226.018, 214.800    MY
u_sram_prefix4       192.768, 119.040    226.018, 165.840    MY
u_sram_prefix5       192.768, 70.080     226.018, 116.880    MY
u_sram_bt0           160.688, 220.800    177.408, 304.800    MY
u_sram_bt1           206.208, 220.800    222.928, 304.800    R0
u_sram_ground        145.048, 13.584     153.408, 55.584     MY
u_sram_queue         230.208, 20.592     238.568, 48.592     R0
===================  ==================  ==================  ============

4. Pins
=======

Every signal port stands on the south edge, on M5, in the order of
``flow/pin_order.txt`` from west to east: clocks and resets, the column
stream with its credit, the stixel stream, the AHB-Lite slave, and scan.
The 324 pins are 0.48 um apart (every tenth M5 track), centred on the
spine, from x = 114.300 um to 269.340 um. ``scripts/check_pins.py`` fails
unless the placed pins follow that order exactly.

5. Routing tracks
=================

Signals route on M2 to M7 and the supply mesh uses M8 and M9. The SRAMs
obstruct M1 to M4 and the tiles M1 to M6, so only M5 to M7 pass over an
SRAM and only M7 over a tile. The table gives the tracks that cross each
macro and channel edge, by layer and direction, before the supply straps
take their share (section 6). M2 counts its seven tracks a row.

=========================================  =======  =====  ====  =====  ====  =====  ====
Edge                                       Length   M2 H   M3 V  M4 H   M5 V  M6 H   M7 V
                                           (um)
=========================================  =======  =====  ====  =====  ====  =====  ====
tile pin edge (662 pins)                   71.82    1862   -     1496   -     1122   -
tile, over it north to south               107.73   -      -     -      -     -      1683
tile channel mouth                         5.94     154    -     123    -     92     -
prefix SRAM pin edge (521 pins)            46.80    1213   -     974    -     731    -
prefix columns, over them east to west     144.72   -      -     -      -     2261   -
prefix columns, over them north to south   68.42    -      -     -      1425  -      1069
gap between prefix and backtrack SRAMs     6.00     155    -     125    -     93     -
backtrack SRAM pin edge (267 pins)         84.00    2177   -     1750   -     1312   -
backtrack channel, along it                28.80    -      800   -      600   -      450
backtrack SRAM, over it north to south     16.72    -      -     -      348   -      261
ground SRAM pin edge (75 pins)             42.00    1088   -     875    -     656    -
queue register file pin edge (208 pins)    28.00    725    -     583    -     437    -
half hub, along it north to south          48.91    -      1358  -      1018  -      764
south edge of the spine (324 pins)         166.24   -      4617  -      3463  -      2597
=========================================  =======  =====  ====  =====  ====  =====  ====

The buses that cross the prefix columns are the two 168-bit half minima,
the 120-bit row state and the 168-bit end prefix, 624 wires in all on M6,
against 2,261 tracks. The tile pins use one M4 track in four and one M6
track in three along 63.6 um of the pin edge.

6. Power grid
=============

The grid runs from the M1 and M2 rails up to a mesh on M8 and M9, which
the bumps feed. M5 and M6 have the same straps in the tile and in the
spine. M6, M8 and M9 hold one VDD and one VSS strap every 6.48 um. The M7
straps stand in VDD-VSS pairs 0.5 um apart, one pair every 12.96 um,
centred modulo that pitch midway between the centres of the two tile
columns. This brings both rails onto the tiles' M6 straps near the tile
centres, where the drop analysis feeds each tile's current.

The table below gives each layer of the grid.

=====  ==========  ==========  ==========  ============================================
Layer  Direction   Width (um)  Pitch (um)  Placement
=====  ==========  ==========  ==========  ============================================
M1     horizontal  0.018       0.54        rails on the rows
M2     horizontal  0.018       0.54        over the M1 rails
M5     vertical    0.120       2.70        tiles and spine, and over the SRAMs to their M4 pins
M6     horizontal  0.288       6.48        tiles and spine, the tiles' straps are their supply pins
M7     vertical    0.544       12.96       whole die, VDD-VSS pairs 0.5 um apart, over the
                                           tiles to their M6 straps
M8     horizontal  1.600       6.48        whole die, VDD over every VDD strap of the tiles
M9     vertical    1.600       6.48        whole die, supply pins of the top
=====  ==========  ==========  ==========  ============================================

The M8 VDD straps lie over the tiles' M6 VDD straps and drop onto them
through via stacks in M7. The M8 VSS straps lie half a pitch (3.24 um)
away and reach the tiles' M6 VSS straps along the M7 straps. The vias
above M6 use cut pitches of 0.078 um (V6 and V7) and 0.114 um (V8), to keep
to the deck's cut spacing.

The static drop budget is 2% of the supply, of which the top takes 1.5%
and each tile 0.5%, since the two add. The top is fed from the package's
bump map, which the drop analysis assumes. Its bumps of 16 um stand on a
grid of 38.88 by 50.4 um, VDD and VSS in a checkerboard, each feeding the
M9 straps of its net under it. ``flow/stx_top/power_sources.py`` prints
these feed points for the sign-off configuration.
