..
   ==========================================================================
   stx_chain.rst: repair before routing and a chain beside the tile
   ==========================================================================

######################################################################
Runs X1, T6, C1 and C2: repair before routing, the top beside the tile
######################################################################

1. Runs
=======

Release 1.0 closed the top to -12.5 ps only through three stages on the
routed database (an ECO stage of 108 minutes that rerouted 22,636 nets,
the threshold swaps and ``top-fix``), and left 3,297 router markers. A
chain from an empty build folder took about 7.5 hours. The runs of this
record move the repair ahead of detailed routing, drop the rerouting
stages, and let the top run beside the tile. They were made in an empty
build folder on the 15-core machine, beside one another, so their stage
times are those of a loaded machine.

======  ==============================================================
Run     What it is
======  ==============================================================
X1      the top of release 1.0's flow on the tile's stand-in views,
        to CTS, and a global route of its clock-tree database
        (``flow/stx_top/wires.tcl``): the wire measurement of section 3
T6      the tile from RTL through its ECO, final stage and views, flow
        unchanged
C1      the new top flow (sections 2 to 5) on views of the tile's
        clock-tree database, to CTS and a global route
C2      C1's placement with the clock-wire estimate corrected
        (section 3): CTS again, then the route stage with its
        extraction
======  ==============================================================

2. Chain
========

Decision. The top's stages through routing read views of the tile after
its clock tree (``make tile-views``, from ``6_cts.odb``), and only the
threshold swaps, the final stage and sign-off read the final views. The
tile's abstract does not change after that stage: its pins are fixed at
its floorplan, and its abstract blocks M1 to M6 over the whole outline in
both. The clock-tree views carry the tile's insertion delay, which the
top's tree builder balances against; views of the placed tile have an
ideal clock and would not. The top's sign-off starts once the tile's has
passed (``make signoff``), so that each tile copy counts with its own
run's power.

Stage hashes no longer hold the checkout's path: ``stage.sh`` writes the
command with ``<checkout>`` in its place before hashing, so a clone in
another folder finds the same stages current (``tests/stage/run.sh``,
which fails on the former script).

The times of each stage, in an empty build folder with the top beside the
tile and the runs of this record beside both, are given in the table
below (``stage_times.tsv`` of each build folder).

==========================  ============  ==========================  ============
Tile stage (T6)             Time (s)      Top stage (C1, C2)          Time (s)
==========================  ============  ==========================  ============
synthesis                   145           tile's clock-tree views     335
floorplan, grid, scan       72            synthesis                   200
placement                   442           floorplan, grid, scan       356
clock tree                  231           placement                   2,055
route                       9,451         clock tree                  634
ECO                         8,605         route                       9,381
==========================  ============  ==========================  ============

The tile's ECO took 8,605 s against 58 minutes alone, and came out as in
release 1.0 (-36.6 ps with ``scan_en`` free, +8.3 ps setup and +7.7 ps
hold in the functional mode, 33,875 cells). The tile's route took 9,451 s
against 71 minutes (4,260 s) in the clean run
of release 1.0, with the top's placement, its clock trees and routing, the
measurements of section 3 and the checks of the new Liberty views beside
it on the 15 cores: detailed routing is slowed most by what runs beside
it. A chain of under 5 hours therefore needs the tile's route to keep its
cores, and has not been shown.

3. Wire model
=============

Cause. In the clean run of release 1.0 the top read -8.8 ps after CTS and
-279.8 ps at global route. ``flow/stx_top/wires.tcl`` writes the
placement and the global-route parasitics of one clock-tree database, and
``scripts/wire_rc.py`` gives their median R and C per micron of net
outline by length. On X1 (the kit's values at placement, M5 for clocks):

The median figures by length class are given below (``make top-wires``
on X1's clock-tree database; R in ohm and C in fF per micron of outline).

::

    signal nets
    outline um   nets               placement                  global
                          C fF/um    R ohm/um     C fF/um    R ohm/um
       0-20      28157       0.173       48.07       0.229      101.45
      20-50       4139       0.173       33.84       0.188       46.43
      50-100      2493       0.173       32.80       0.182       32.58
     100-200      2114       0.173       32.61       0.179       24.77
     200-400       261       0.173       32.50       0.200       23.92
     400-inf       155       0.273       51.24       0.305       36.67
    clock nets
    outline um   nets               placement                  global
                          C fF/um    R ohm/um     C fF/um    R ohm/um
       0-20       1424       0.232       62.66       0.301      142.13
      20-50        152       0.216       43.95       0.246       60.41
      50-100        21       0.186       26.82       0.219       32.85
     100-200         8       0.172       20.29       0.210       24.24
     200-400         0           -           -           -           -
     400-inf         0           -           -           -           -

Signal nets of 20 to 400 um took 1.03 to 1.16 times the kit's
capacitance, and the short ones 1.32 times with twice the resistance, for
their vias; long nets were routed high and took 0.74 times the
resistance. ``flow/stx_top/wire_rc.tcl`` sets 0.040 kohm/um and
0.200 fF/um for signals, and placement's slew and cap margins drop from
35% and 25% to 20% and 15%, the spread that remains.

The same per-net scales for clocks (1.8 in resistance, 1.25 in
capacitance) made C1's tree 50% longer than the kit's figures (mean
register arrival 697.5 ps at SS against 453.4 ps on X1), while X1's
global routes had made the latencies only 12% longer. The tiles then
stood 90 ps ahead of the registers at SS and 128 ps at FF, and hold repair
at CTS added 7,300 cells and still ended at -122.4 ps. C2 estimates clock
wires at 1.2 times the M5 resistance and 1.15 times its capacitance (mean
register arrival 603.2 ps at SS), and hold repair ended at +3.5 ps with
5,900 cells.

On C2 the estimate now matches the global routes per micron within about
10% for signal and clock nets of 20 um and more:

The same table on C2's clock-tree database, whose placement column now
uses the flow's values, is given below.

::

    signal nets
    outline um   nets               placement                  global
                          C fF/um    R ohm/um     C fF/um    R ohm/um
       0-20      32115       0.200       53.84       0.222       94.50
      20-50       4709       0.200       41.40       0.186       46.14
      50-100      4975       0.200       40.45       0.185       27.67
     100-200      1970       0.200       40.34       0.181       24.06
     200-400         5       0.200       40.19       0.214       21.70
     400-inf         0           -           -           -           -
    clock nets
    outline um   nets               placement                  global
                          C fF/um    R ohm/um     C fF/um    R ohm/um
       0-20       1480       0.262       71.47       0.296      141.45
      20-50        136       0.267       39.62       0.265       63.44
      50-100        41       0.203       25.17       0.205       30.08
     100-200         7       0.197       23.50       0.215       25.18
     200-400         0           -           -           -           -
     400-inf         0           -           -           -           -

The stage figures of each run, setup at SS and hold at FF in the flow's
mode (``scan_en`` and ``scan_mode`` free), are given in the table below,
in ps. The release 1.0 column is a run of that flow from an empty build
folder (commit 4773134).

.. list-table::
   :header-rows: 1
   :widths: 22 11 11 11 11 11 11

   * - Stage
     - 1.0 setup
     - 1.0 hold
     - C1 setup
     - C1 hold
     - C2 setup
     - C2 hold
   * - CTS, after repair
     - -8.8
     - +7.7
     - -53.5
     - -122.4
     - -44.7
     - +3.5
   * - Global route
     - -279.8
     - \-
     - -201.7
     - -41.6
     - -172.8
     - -26.2
   * - Route-stage repair
     - -67.3
     - -40.1
     - \-
     - \-
     - -67.7
     - -4.5
   * - Detailed route, extracted
     - -91.6
     - -21.5
     - \-
     - \-
     - -112.9
     - -5.4

C1 was stopped at global route, since its tree was wrong (below). C2's
detailed route ended with no violation after five passes (27,742, 5,142,
3,972, 6, then 0), and its extracted figures are the last row: TNS
-3,319.8 ps against -5,603.9 ps, hold -5.4 ps on one endpoint against
-21.5 ps, and two pins over their slew limit (``_59357_/A2`` at 546.6 ps,
``u_tile2/iss_prefix[25]`` at 312.2 ps against the view's 300 ps). Its
worst path is again ``u_hub.u_issue.word_load`` into
``u_hub.g_half[1].u_half.end_q[113]``; the bridge's crossing into
``u_regs.br_rdata[0]`` follows at -56.6 ps. The
gap between CTS and global route fell from 271 ps to 128 ps, and the route
stage's repair now enters detailed routing with hold met within 4.5 ps
(40.1 ps in release 1.0) and setup 67.7 ps short (67.3 ps).

The model per micron is not the cause of the rest. The worst paths at
global route are the hub's control fan-out into ``g_half[1].u_half.end_q``
(-172.8 ps): ``u_hub.u_issue.row_q[1]`` and ``word_load`` drive 25 to 72
loads through four buffers, then a BUFx5 drives 42.3 fF on one wire to an
OR3x1 (197.5 ps), launched 82 ps later than the capture clock (643.3
against 561.3 ps). Single wires of 33 to 59 fF and the skew of a 600 ps
tree are what the placement estimate does not see. The eight worst
endpoints are registers of hub half 1, and on the two paths read in full
the capture clock came 82 and 120 ps before the launch. With a mean
register arrival of 603 ps at SS for an 833 ps period, the 5% derates on
the two clock paths cost about 60 ps, of which the reconvergence credit
gives back about 40 ps on such paths. A copy of the word-load and row
controls for each hub half is an RTL change that this report would
justify; it was not made.

The placement of C1, which C2 took over, is shown in
``runs/images/stx_top_place_c1.png``.

4. SRAM read pins
=================

The SRAM views give 218 ps from clock to output whatever the load, so a
long read net showed only as wire delay (240 ps for 62 fF on P4). After
global placement each read pin now drives a BUFx4 3 um outside the
macro's halo, which drives the net (1,634 pins on C1 and C2), so repair
sizes the buffer for the wire. On C2 at global route the read pin of
``u_sram_prefix1.u_macro/rd_out[203]`` sees 1.4 fF, and its BUFx4 drives
50.0 fF with a 116 ps edge. That path to hub half 1 still misses by
169.5 ps at global route, mainly through the skew of section 3: the SRAM
is clocked at 666.2 ps and the capturing register at 546.0 ps. The
buffer's size is left to repair, which kept the BUFx4 on this net.

5. Tile clock pins
==================

The buffer at each tile's clock pin, which release 1.0's ECO stage added
after routing, is now added after the tree. A step that should then delay
each tile's pin until its registers are at most 20 ps ahead of the mean
register arrival read the arrival in the wrong unit and added no buffer
in C2; the tiles' registers stood from 47 ps ahead to 44 ps behind that
mean at SS. The unit is mended in ``flow/stx_top/cts.tcl``. Tried on C2's
clock-tree database in a session of its own, the step put one BUFx4 ahead
of ``u_tile6`` and of ``u_tile7`` (to 583.6 and 603.0 ps against a mean of
603.2 ps); it has not run in a flow stage.

6. Result
=========

The state of each part of the closure work is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Class
     - State
     - Run
   * - Wire model and repair order
     - Estimates per micron within about 10% of the global routes for
       nets of 20 um and more; CTS to global route 128 ps apart (271 ps
       in release 1.0), against a target of about 20 ps. The route stage
       enters detailed routing 67.7 ps short of setup and 4.5 ps of hold,
       and ends at -112.9 ps and -5.4 ps extracted. Not met.
     - X1, C1, C2
   * - Tile views
     - Every tile input carries a slew limit. At C2's CTS one tile input
       is over it (``u_tile7/iss_valid``, 317.8 ps against 300 ps), where
       release 1.0 had 500 inputs over 320 ps after routing. Flat timing
       not run.
     - C2
   * - SRAM read nets
     - Every read pin buffered at placement; the read paths into hub
       half 1 still miss through skew.
     - C1, C2
   * - Power grid
     - Not changed (section 7).
     - \-
   * - Route
     - No stage reroutes the routed top, and C2's detailed route ended
       with 0 violations (release 1.0: 3,297 markers after ``top-fix``).
       Its setup at SS is -112.9 ps, so the swaps and the final stage,
       which read the tile's final views, were not run.
     - C2
   * - Views
     - Late and early views of both levels with derates; the tile's pass
       ``views-check`` on its clock-tree database. The top's hand-off
       views were not built, since no final top was made.
     - stand-in database
   * - Flat timing
     - Not run.
     - \-
   * - Chain time
     - Not shown (section 2).
     - T6, C2
   * - Reproducibility
     - Stage hashes free of the checkout's path (``tests/stage``).
     - CI
   * - Hold
     - +3.5 ps at CTS, -4.5 ps after the route stage's repair and
       -5.4 ps extracted (one endpoint); not checked flat.
     - C2
   * - Sign-off order
     - ``make signoff`` follows it; no sign-off run was made.
     - \-

**Release 1.1 was not made, and the block is not signed off.** The
databases of release 1.0 (runs P5, S13, R13) stay its best signed
figures; the flow of this record no longer rebuilds them.

7. Not run or open
==================

- The word-load and row controls of the hub's issue stage fan out to
  both halves, and the registers of hub half 1 are clocked 80 to 120 ps
  before their launches at global route. A copy of the controls for each
  half (an RTL change that section 3 justifies) and a shallower register
  tree are the next steps; neither was made.
- The step that delays each tile's clock pin to the register mean was
  mended after C2 and has not run in a flow stage (section 5).
- C2 set its clock-wire values in ``flow/stx_top/cts.tcl``; they now stand
  in ``flow/stx_top/wire_rc.tcl`` beside the signal ones, which changes
  the placement stage's input but not its result, since placement times
  ideal clocks.
- Power grid. Each bump of release 1.0's floorplan stood over two M9
  straps of its rail (700 feed points on each rail), and the tile's grid
  is the same on both rails (11 M6 straps, 429 M5-to-M6 vias each), so
  neither explains the VSS drop at ``u_tile7``. The drop maps of both
  rails need a sign-off run of a final top, which this record did not
  make.
- The sign-off command's ``[[macro]]`` entry takes one Liberty file a
  corner and no early view, so the top's sign-off times hold from a tile
  output with the late clock-to-output arc (on the tile's clock-tree
  views, up to 30 ps optimistic at SS and 15 ps at FF). Flat timing judges
  those paths.
- The tile's clock-tree views that C1 and C2 read were written before the
  output limit of the views went from 40 fF to 30 fF and before the last
  changes to the view writer, so a chain at the committed writer rebuilds
  them and the top.
- Runs X2 (C1's placement on stand-in views) stopped on a script error
  before its clock tree and is not recorded further.
