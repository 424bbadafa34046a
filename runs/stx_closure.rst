..
   ==========================================================================
   stx_closure.rst: closure of both levels from one chain
   ==========================================================================

##################################################
Runs T5, S11, P4 and S12: closure from one chain
##################################################

1. Chain
========

``make signoff`` builds the tile to its final from the ECO stage, writes its
views, builds the top on exactly those views and that GDS, and then runs
both sign-off runs, the own checks and the hand-off views side by side.
The runs of this record were made from committed files in the folders
``build/stx_tile_ir`` (tile) and ``build/stx_top_p4`` (top).

===========  ================================================================
Run          What it is
===========  ================================================================
T5           the tile's ECO stage, final and views remade by the chain from
             the route stage of run T3 with the committed ECO script
S11          full sign-off run of T5, recorded: SIGNOFF PASS, 27 checks
P4           the top from synthesis on the views of T5, with the prefix
             reset, the new slew margins, the ECO stage in the chain and a
             clock buffer at each tile's clock pin
S12          full sign-off run of P4 with every group, and the own checks,
             from ``make -k signoff`` (section 9)
===========  ================================================================

T5 repeated run T4 exactly. Its ECO stage stopped on the same pin without
an access point (``base_q[2][83]$_DFF_P_/SE``), cleared the same 192 nets
and routed on the second attempt. The final netlist and all four views
(LEF and the Liberty view of each corner) are byte for byte those of T4,
and the stage's figures are the same::

   routed     setup WNS   -36.9 TNS   -7411.4  hold WNS     7.4 TNS      0.0 ps  slew over  47  cells  33870
   eco        setup WNS   -36.6 TNS   -6374.7  hold WNS     7.7 TNS      0.0 ps  slew over   0  cells  33875
   func       setup WNS     8.3 TNS       0.0  hold WNS     7.7 TNS      0.0 ps  slew over   0  cells  33875

Only the GDS differs from T4's, in its time stamp.

2. Four-state simulation on the netlists
========================================

Cause. ``u_feeder.prefix`` (168 flops) had no reset. The first row of a
column loads it without reading the old value in the RTL, but the netlist
folds that old value into the adder's carry logic twice (an OA21 after an
OAI21, which reduce to the old value AND its inverse). Icarus keeps such
an expression unknown, and the unknown reached ``stx_valid`` at 4.26 us
through the prefix SRAMs, the tiles, the hub, a backtrack record and the
queue (diagnosed on the netlists of P2).

Fix. A synchronous reset on the prefix register (``rtl/stx_feeder.sv``).
This failing check is the reason for the RTL change after freeze. The top
synthesizes to 57,403 cells (57,608 before). The bench passes on the new
RTL with 4,615 cycles a column, as before.

Result. ``make xprop`` on the final netlists of P4 and T5 (in the chain of
section 9) passes: no control output is unknown after reset, with 5,180
compute and 2,590 fabric samples. The bench, gatesim, coverage and mutants
of S12 ran on the changed RTL and pass.

3. Flat timing
==============

Two paths missed in flat timing of P3 (functional mode, SS) that the top's
own sign-off met on the tile's Liberty view.

Out of a tile, -14.6 ps. The chain's last register of tile 0 reached the
port ``scan_out[1]`` against the functional-period port budget. The port
carries scan data only, which the tester samples in scan shift at 200 MHz,
and the interface leaves it undefined while ``scan_mode`` is low. The port
is therefore a false path in the functional mode alone
(``constraints/stx_top.common.tcl``, with its reason), and keeps its
budget in the shift mode. A retiming register at the chain's end was not
chosen: it would move the chain lengths and the scan check for a port that
nothing captures in this mode.

Inside a tile, -4.8 ps (+3.4 ps in the tile alone). The flat report of P3
shows the cause. The top's tree reached each pair of tiles from one
``BUFx16f`` over a leaf wire of about 60 ps, and the tile's ``clk`` pin saw
a 200 ps edge, where the tile had been closed with a BUFx4 at that pin::

     4   39.2   19.0   26.9  223.2 ^ wire15957/Y (BUFx16f_ASAP7_75t_SL)
               200.6   66.6  289.8 ^ u_tile4/delaybuf_5_comp_clk/A (BUFx12_ASAP7_75t_L)
   ...
               199.4   60.0 1090.8 ^ u_tile4/clkbuf_0_clk/A (BUFx12_ASAP7_75t_L)

The launch and capture branches split inside the tile, right after its
pin, so that wire lay past the last common point and took the 5% derate on
both sides, and the slow edge slowed the tile's first buffers. The paths
inside the tile read 8.2 ps worse for setup and 6.5 ps worse for hold flat
than alone. The top's ECO stage now puts a ``BUFx12`` next to each tile's
clock pin (``flow/stx_top/eco.tcl``), which moves the long wire ahead of
the common point and gives the tile a sharp edge: on the routed database
of P3 the slew at ``u_tile4/clk`` fell from 195 to 25 ps.

A third cause was found by the views' read-back check: ``write_timing_model``
leaves the 5% derates out of a Liberty view, so the top's own timing of a
tile's boundary paths is optimistic by the derate of the tile's part of
each path. Flat timing is the check that counts for those paths.

Result. ``make flat-timing`` on P4 with T5 (section 9):

=====================================  ===========  ===========
Worst slack, functional mode (ps)      P3 and T3    P4 and T5
=====================================  ===========  ===========
setup at SS, inside a tile             -4.8         +11.8
setup at SS, out of a tile             -14.6        +193.4
setup at SS, into a tile               +1.7         -76.1
setup at SS, top only                  +10.9        -33.5
hold at FF, inside a tile              +0.9         +7.7
hold at FF, top only                   +0.8         -10.4
=====================================  ===========  ===========

Inside a tile, flat now reads 3.5 ps better than alone for setup and the
same for hold (P3: 8.2 and 6.5 ps worse). Two misses are new.

Into a tile, -76.1 ps: ``u_hub.g_half[1].u_half.end_q[94]`` to
``u_tile7/in_end[94]``. The top's buffer ``place13117`` (BUFx5) drives
84.7 fF to three loads, and the tile's pin sees an 850 ps edge, which its
first cell (a hold buffer) turns into 279 ps. The tile's Liberty view has no
slew limit on its inputs and a setup constraint that does not depend on the
input slew, so neither the top's repair nor the top's sign-off saw it. The
views need a max_transition on every input pin (the 320 ps of the
specification), which the top's repair then honours. Not run.

Top only, hold at FF, -10.4 ps in both modes: ``scan_in[4]`` to
``u_feeder.slot_total1[124]/SI``. In the flat session the port budgets count
from the mean clock arrival over every port register, tiles included, which
lands on a tile register (305 ps), where the top's own sign-off counts from
its own registers and met hold. Top only, setup at SS, -33.5 ps, is the miss
of the top's own sign-off (section 9).

4. Top slew
===========

Cause. Extraction of P3 read 40.7 fF of wire on the 120 um net ``_11767_``
(``u_feeder.high_entry_low[158]`` to five loads), about 1.6 times what the
layer values of placement and global routing give. At a slew margin of
20% the route stage passed nets that ended at 418 ps once routed.

Fix. Slew margin 35% and capacitance margin 25% in the placement and
route-stage repairs, which buffer long nets while cells can still move,
and the ECO stage in the chain (route, ECO, threshold swaps, final) for
what remains on the extracted wires.

The stages of P4 read as follows (slew at SS over the 320 ps limit, the
flow's own reports):

==========================  ============  ============
Stage                       P3            P4
==========================  ============  ============
route, extracted            53 pins       7 pins (worst 404 ps)
ECO stage, extracted        not run       1 pin (380 ps)
final (threshold swaps)     15 pins       1 pin (376 ps, ``_65359_/A2``)
==========================  ============  ============

Placement found 980 slew violations and inserted 4,642 buffers in its
first repair (941 and 4,452 in P3), and the ECO stage buffered or resized
173 more nets on the extracted wires. The sign-off run S12 reads the same pin: 376 ps at SS, 372 ps at TT and
370 ps at FF. It is driven over a long single-load wire by the repeater
``wire15839`` (BUFx12) on a prefix-table read bit into hub half 1.

5. Tile release bars
====================

The tile's design bench ran the top bench's ``random`` run alone and caught
73% of the tile's mutants, so the bars held only with the tile's own bench,
which does not count at a release. Runs of the mutants check with the
tile's configuration less its own bench gave:

=================================================  ===========  ===========
Design bench runs                                  Drawn (26)   Control (14)
=================================================  ===========  ===========
all twelve runs of the top bench                   24 of 30     19 of 20
consecutive, saturate, workload, reset_fab         24 of 30     19 of 20
the four and ``flat`` on the precision case        29 of 30     19 of 20
=================================================  ===========  ===========

The survivors showed that no fixed case brought an object-term error of
one unit to a decision. The precision case (``tests/cases/precision``,
written by ``model/gen_cases.py``) has three columns that sit one cost unit
from a tie: two classes over all 256 rows with the object term just below
its next step, the same with a set carry bit of the product tree, and a
sky segment whose costs have bit 10 set with one-row candidates five units
behind. The five runs take 3.8 s together. Run S11 confirms it with the
committed configuration: 96.7% of the drawn mutants and 95% of the control
mutants by the design bench alone, lines and branches 100%. The workload
run now gives the tile's power, 12.16 mW (11.16 mW from the random run).

Two survivors stay. ``g_level[2].row[325]`` of the product tree stuck at 1
needs a product that no column of real data reaches (W times R stays below
about 2^45, and the row holds bit 50); a sampled check of 4,000 extreme
columns never changed the term, which is not a proof. The class-3 compare
against ``COST_MASK`` stuck at 0 (control) cannot show at the top's ports,
since a saturated class 3 always loses the tie to a lower class; this is
reasoning, not a proof.

6. Drop of both levels
======================

The tile's rails hang from the top's, so the drops add. ``make ir-sum``
reads the ir check of both sign-off reports and fails above 2% a rail, or
above the shares of 1.5% (top) and 0.5% (tile). It was seen to fail on
report excerpts with a level over its share, an unreadable drop, a check
not run, a missing check and a missing file (``tests/ir_sum/run.sh``).

From the chain of section 9 (S12 reports of both levels):

======  ========  ========  ========  ================================
Rail    Top       Tile      Sum       Verdict
======  ========  ========  ========  ================================
VDD     1.17%     0.41%     1.58%     pass
VSS     1.51%     0.30%     1.80%     top over its 1.5% share
======  ========  ========  ========  ================================

The sum stays within the specification's 2% on both rails, but the top's
VSS drop (10.6 mV at ``u_tile7``) is 0.008 points over its share. It read
1.41% on P3 (S9) with the same grid and bumps; P4 has 76,895 cells against
72,842.

7. Hold
=======

The top's own sign-off of P4 meets hold in both modes at every corner; the
ECO stage ended at +5.0 ps at FF and the threshold swaps at +4.2 ps. The
tile's hold is +7.7 ps at FF alone and inside the flat top. Flat timing
reads -10.4 ps at FF on the scan input port path of section 3, in both
modes, which comes from where the flat session counts the port budget
from and is listed open.

8. Continuous integration
=========================

CI ran its twelve steps one after another, about 21 minutes on the last
run. The steps now run in three lanes side by side: the tests, the
function group, and the flow (tile placement and its checks, then the
top's synthesis and pin order, since the top reads the placed tile's
views). A clean clone run at commit 8027618 with an empty home folder, on
a machine busy with the top's ECO and the tile's sign-off, took 1,167 s:

==============  ===========  ==============  ===========
Step            Seconds      Step            Seconds
==============  ===========  ==============  ===========
model-test      18           tile-place      900
cases-check     14           tile-check      2
unit-tests      245          vt-tile         1
turnaround      26           tile-early      39
xprop           25           top-early       211
function        854          check-pins      14
==============  ===========  ==============  ===========

The flow lane binds. The script now also fails when make cannot give its
step list: a broken include had given "0 passed, 0 failed" and a pass. A
second clean clone run at commit 5f983d7, beside the views' read-back
alone, took 601 s with all twelve steps passing (flow lane: tile-place
370 s, top-early 177 s; function 467 s).

9. Whole run
============

The chain ran as ``make -k signoff TILE_BUILD=build/stx_tile_ir
TOP_BUILD=build/stx_top_p4 SIGNOFF_FLAGS=--record`` from commit 6a1cb4d,
in the build folders of T5 and P4 rather than from an empty build folder:
every flow stage was found current by its content hash. Both sign-off
runs, the own checks and the views then ran side by side (about 50 minutes, the
top's DRC the longest at 46). The recipe stopped after that group failed,
so the drop sum and the views' read-back were run by hand with the same
variables; the recipe now runs them whatever the group's result.

==========================  ================================================
Check                       Result
==========================  ================================================
``stx_tile`` sign-off       SIGNOFF PASS, 27 checks, recorded
``stx_top`` sign-off        SIGNOFF FAIL, 26 checks pass; fails on slack
                            (setup/func/SS -33.5 ps), ir (drop/VSS 1.508%)
                            and record (the pending row that this run made
                            stale); open on electrical (one slew pin); DRC,
                            LVS, routing, levels, bench, gatesim, coverage,
                            mutants (26 of 30, 17 of 20), equiv, rtl and
                            crossings pass; recorded
``make xprop`` (netlists)   pass
``scan-flush-tile``, -top   pass (2 and 17 chains, no bit wrong)
``vt-tile``, ``vt-top``     pass: top 1.28%, tile 0.64%, whole 0.78% SLVT
floorplan checks            pass at both levels
``make flat-timing``        fail (section 3)
``make views``              13 files
``make ir-sum``             fail: VSS top 1.51% over its share (section 6)
``make views-check``        fail on the Liberty views alone: output hold from
                            the netlist without derates 16.05 ps (SS) and
                            12.21 ps (TT) off, the 5% derates 24 to 46 ps;
                            link, pin order and both standalone SDC files
                            (0.0000 ps from the sourced ones) pass
==========================  ================================================

The top's slack by mode and corner in S12, in ps:

=======  ======  =======  =======
Mode     Check   SS       FF
=======  ======  =======  =======
func     setup   -33.5    +80.6
func     hold    +18.1    +4.2
shift    setup   +13.3    +248.7
shift    hold    +18.1    +4.2
=======  ======  =======  =======

Top setup lost against P3 (+9.3 ps in S8). The clock-tree stage of P4 read
-8.8 ps (P3 +15.2), the route stage's global routes -279.8 ps before repair
(P3 -144.9), and the ECO stage's reroute of 22,636 nets stopped twice on a
pin without access point (``u_hub.u_issue.col_trans[53]/SE`` and
``u_feeder.slot_total1[48]/SI``) and took 126 minutes. The two misses run
from the read pins of ``u_sram_prefix1`` over 61.9 fF of wire to hub half
1; a buffer at those pins before routing is the next step and was not run.
The larger slew margins added about 2,000 buffers (76,895 cells against
72,842), which also raised the top's VSS drop.
