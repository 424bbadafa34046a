..
   ==========================================================================
   stx_c3.rst: hub controls per tile group and the top to sign-off
   ==========================================================================

#####################################################################
Runs S14 and C3: the tile's sign-off, and the top on the changed hub
#####################################################################

1. Runs
=======

The runs of this record were made on the 15-core machine in the build
folder of the runs in ``stx_chain.rst``. The tile's databases are those
of run T6; the top was rebuilt from synthesis.

======  ==============================================================
Run     What it is
======  ==============================================================
S14     the tile's sign-off on T6's final database (``make
        signoff-tile-final``), after its final views
C3      the top from synthesis on the changed hub (section 2), with the
        tile balancing step counting the routed tile's insertion
        (section 3), through its final stage, and its sign-off (S15)
======  ==============================================================

2. Hub issue controls (design review CL-7)
==========================================

Run C2's worst paths after its detailed route ended in the end word of hub
half 1 (``u_hub.g_half[1].u_half.end_q``):

- from ``u_hub.u_issue.word_load``: -112.9 ps. The one register drove the
  read-data selects and word enables of all eight tile groups, 2,688
  loads, through a buffer tree whose last stage (a BUFx10 to 49 loads)
  alone took 129 ps, and the path then crossed between the halves and
  back through the end-word OR (about 340 ps of wire and repeaters);
- from ``u_hub.u_issue.row_q[2]``: -75.5 ps, through the end-select decode
  in the same cycle.

The word load now has one register for each tile group, each driving that
group's 168 selects and 168 enables (``(* keep *)`` keeps synthesis from
merging them; the top's netlist has ``word_load[0]`` to ``word_load[7]``).
The end select is decoded from the row's next value and registered, so it
equals the former decode of ``row_q`` in every cycle; the row register
takes that next value. Checks on the change: the hub unit bench
(``tests/hub``, three runs) and ``make bench`` pass; a stuck load in one
group's copy and an end select read from ``row_q`` each fail the hub
bench; ``make function`` passes (mutants 26 of 30 and 17 of 20, lines
99.3% and branches 97.9%, as at release 1.0).

3. Tile clock balancing at the routed insertion
===============================================

The top's stages through routing read views of the tile's clock-tree
database. Their insertion delay is longer than the routed tile's: 249.4
against 231.1 ps at SS and 160.7 against 138.1 ps at FF (views of T6). A
tile balanced to the first figure clocks its registers about 20 ps earlier
at sign-off than the top planned, which costs hold on every path out of a
tile. The balancing step of ``flow/stx_top/cts.tcl`` now counts each tile
at the routed insertion (18.4 ps less at SS): in C3 it put two BUFx4 ahead
of ``u_tile6`` and of ``u_tile7`` and none ahead of the others, whose
registers stood between 588.5 and 631.4 ps against a register mean of
606.6 ps at SS.

4. Run C3
=========

C3 ran from synthesis through the final stage in the build folder of
run C2, with the tile's databases of T6, on 8 threads for placement, the
clock trees and the swaps and 10 for the route stage. Its figures are
given stage by stage in the table below, with C2 beside it. Setup is at
SS and hold at FF, with both modes' constraints and ``scan_en`` free
unless the line says functional mode.

=================================  ===========================  ===========================
Stage (report)                     C2                           C3
=================================  ===========================  ===========================
clock tree, after hold repair      -44.7 / +3.5 ps, 78,325      -36.8 / +7.6 ps, 76,399
global route                       -172.8 / -26.2 ps            -25.2 / -4.0 ps
route stage's repair               -67.7 / -4.5 ps, 79,276      -24.8 / +5.9 ps, 76,603
detailed route                     0 violations, 5 passes       0 violations, 5 passes
extracted after the route stage    -112.9 / -5.4 ps             -12.0 / +4.7 ps
threshold swaps (extracted,        not run                      +2.3 / +2.6 ps (+10.6 at SS),
final tile views)                                               10 pins over the slew limit
=================================  ===========================  ===========================

Clock tree to global route now differs by 11.6 ps (C2: 128.1 ps; the
aim was about 20 ps), and the route stage entered detailed routing
24.8 ps short of setup on 7 endpoints with hold met (the stage's log
does not report the global route's overflow, so it was not read).
Detailed routing then gained 12.8 ps (C2 lost 45.2 ps there).

- The word-load paths of C2 are gone: the worst path after the route
  stage is the 4-to-1 minimum of hub half 0
  (``edge_data_q[610]`` to ``red_data[111]``, -12.0 ps), 654 ps of logic
  captured 91 ps before its launch by the register tree. At global route
  the worst path was an SRAM read, ``u_sram_bt0.u_macro`` to
  ``u_backtrack.state[3]`` (-25.2 ps): the SRAMs' clock pins, hung on the
  nearest leaf of the register tree, arrive 65 to 116 ps after the
  register mean (``6_cts_latency.txt``: 720.8 ps at ``u_sram_bt0`` against
  604.8 ps).
- The bridge's crossings into ``u_regs.br_rdata``, -56.6 ps in C2, have
  +80 ps at C3's clock tree and are not among the worst after routing.

The swap stage is meant to read the tile's final views in place of the
clock-tree views; in C3 it still read the clock-tree views, through the
order of two ``env`` settings (``stx_e1.rst``, section 2). In its first run it stopped (signal 6) in ``get_property`` on a
hold path found before a swap: ``vt_fix_hold`` now lists the endpoints
first and finds each path again by name. The same run showed that
``insert_buffer`` had given a tile clock-delay buffer and its output net
one name (``u_tile7_clock_delay22385``), so the SPEF reader took that
net's nodes for pins of the buffer (STA-1652, 40 warnings on two nets):
the stage now renames such a net before it reads anything (two nets in
C3), and extracts again. Its second run, with SLVT swaps for setup and
slew and RVT swaps for hold, ended at +2.3 ps setup and +2.6 ps hold at FF
(+10.6 ps at SS) extracted.

Ten pins remain over the 320 ps slew limit at SS (478.2 ps at
``_60332_/A2``, on ``pmem_rd1[207]`` from the SLVT BUFx4 beside
``u_sram_prefix1``'s read pin; 386.7 ps behind
``u_feeder.high_entry_low[30]``; the rest from 2 to 67 ps over), three
at TT and two at FF. Their drivers are already SLVT, so only a larger
driver or a repeater mends them, which needs a routed ECO stage; none was
written. The route stage's repair at global route saw these nets within
its margins.

Stage times in this folder, beside CI and the view and check runs of
this record: synthesis 236 s, floorplan 34 s, grid 201 s, scan 161 s,
placement 1,851 s, clock tree 650 s, route 7,744 s, swaps 341 s (second
run), final 68 s. From synthesis to the final GDS, 11,286 s.

5. Sign-off
===========

S14 is the tile's run on T6's final database: SIGNOFF PASS, 28 checks,
with the figures of release 1.0 (+8.3 ps setup and +7.7 ps hold, VDD
drop 0.41%, 12.15 mW, 32,839 placed cells).

S15 is the top's run on C3's final database, after S14 and with the
tile's final views written with the 0.25 ps guard (section 6):
SIGNOFF FAIL, 25 checks passed. It fails on:

- ``slack``: nothing failed under the row ``stx_top:slack:setup/func/SS``
  any more, so the row was removed;
- ``electrical``: the ten slew pins of section 4 (row added);
- ``macros``: ``lef/stx_tile`` finds 10 differences between the final
  tile's abstract and the one the layout was made with, one for each
  obstructed layer (the four threshold implants and M1 to M6). The top's
  stages through routing read the abstract of the tile's clock-tree
  database. This record first took the differences for the implant
  layers and M1 alone; ``stx_e1.rst`` (section 3) shows that the blocked
  rectangle itself grew on every layer, so the decision of
  ``stx_chain.rst`` (section 2) does not hold as it stands. The final
  stage did not take in the final abstract (row added);
- ``record``: the excepted endpoints (4,533 against 4,503) and the wire
  length (1.086e6 against 1.137e6 um) of release 1.0's recorded run
  (row added; only a recorded run of a clean chain updates it);

and stays open on ``ir`` (VSS, section 8). DRC, LVS, routing (0 router
violations), levels, gatesim, bench, coverage, mutants, equiv, rtl,
crossings, power (192.9 mW, the tiles at 12.15 mW each), clocks, sdc and
parasitics pass. 69,803 placed cells, 72.9% utilization, 57,466 cells
after synthesis.

With the pending list of this record, a run of ``lock``, ``slack``,
``electrical`` and ``ir`` alone (folder ``stx_top.pending_c3``) reads
slack PASS and electrical and ir OPEN.

Setup at sign-off (slack of the worst path in each report): functional
mode +2.3 ps at SS, +155.7 ps at TT and +216.6 ps at FF; shift mode
+107.6 ps at SS. Hold +13.8 ps at SS, +6.5 ps at TT and +2.7 ps at FF
in both modes. The sign-off times the tile by its late views in both
analyses (``tile_early_views``).

6. Views
========

``make views-check``'s Liberty step on the final tile's views (T6):
with a guard of 0.1 ps each view was pessimistic against the netlist by
at most 3.05 ps at SS and 1.84 ps at TT, but the FF early view gave
``cand_data[30]`` an output hold 0.004 ps better than the netlist, and
the check failed. With the guard at 0.25 ps, the FF views passed on every
port (0.14 to 1.29 ps pessimistic); S15 read the final views written
so. C3's swap stage, meant to read them too, read the clock-tree views
(``stx_e1.rst``, section 2). C3's stages through routing read clock-tree
views written with the former guard.

``make views`` built the top's hand-off views from C3's final database for
the first time on the present flow, and ``make views-check`` read them
back: netlist and abstract link (324 pins, none open), pin order passes,
and the standalone SDCs reproduce every figure of the original constraints
(1,312 figures a mode, largest difference 0.0000 ps). Its Liberty step
passes the tile's final views at every corner (pessimistic by at most
3.20 ps at SS, 1.99 ps at TT and 1.29 ps at FF, no port optimistic).
The top's own views read back at SS, TT and FF with no port optimistic
(pessimistic by at most 0.39, 0.37 and 0.33 ps; 478 port figures and 324
port limits each, no pin over). ``make views-check`` passes as a whole
(link, pins, sdc, liberty) on both levels.

7. Flat timing
==============

A first run read the top's standalone SDCs of ``make views`` in place of
the original SDC, so that the port budgets would count from the
reference register that the top's own timing chose (commit 6372dbd). In
the functional mode at SS it gave -109.0 ps inside ``u_tile0`` (a
clock-gate enable of ``u_min``) and 570 pins over their slew limit, nearly
all inside the tiles, where the same session on the original SDC gave
+11.8 ps and 10 pins. The cause of that difference was not found, so the
change was reverted (commit 4b87d80) and the scan-port question of
release 1.0 stays open.

With the original SDC, ``make flat-timing`` on C3's final database and
T6's tile (both netlists, the top's SPEF of the swap stage and the
tile's of its ECO stage) fails only on slew: the ten top pins of section
4 at SS and two at FF, in both modes. Setup and hold are met everywhere
(worst slack, ps):

=====  ======  ========  ========  ========  ========
Mode   Check   inside    into a    out of a  top only
               a tile    tile      tile
=====  ======  ========  ========  ========  ========
func   setup   +11.8     +100.6    +365.5    +2.3
func   hold    +7.7      +12.1     +27.2     +2.7
shift  setup   +4,178.8  +127.9    +2,544.8  +107.6
shift  hold    +7.7      +12.1     +27.2     +2.7
=====  ======  ========  ========  ========  ========

Setup is at SS and hold at FF. No tile input is over its limit, where
release 1.0 had 501 pins over at SS, nearly all behind tile inputs, and
-76.1 ps into ``u_tile7``. The scan-input hold of release 1.0 (-8.9 ps
at FF) does not appear: the worst hold on a top-only path is +2.7 ps, as
in the top's own sign-off. The tiles alone read +8.3 ps setup and +7.7 ps
hold.

8. Power grid
=============

S15 reads VSS 1.5084% (10.6 mV) at ``u_tile7``, as in release 1.0, and VDD
1.2146% (8.5 mV at ``u_sram_queue.u_macro``; 1.17% at release 1.0), with
the tile counted at its own 12.15 mW. The drop maps of S15
(``ir/VSS.voltage.csv``, ``ir/VDD.voltage.csv``) show where it lies:

- each tile's VSS terminal reads 9.3 to 10.6 mV and its VDD terminal 3.4
  to 5.5 mV, while no standard cell reads more than 6.0 mV on VSS or
  6.3 mV on VDD, and the cells around ``u_tile7`` read 1.5 to 2.6 mV;
- the sign-off places each tile's terminal at its centre
  (``u_tile7`` at 328.791, 35.52);
- the top's M7 straps over each tile give VDD one strap more than VSS:
  121 against 110 M6-to-M7 via arrays and 110 against 99 M7-to-M8 arrays
  in each tile's outline (counted on the grid database), from the M7
  pitch of 12.96 um against the tile's 107.73 um width. That is a 10%
  difference, which does not account for the factor of two to three
  between the tiles' VSS and VDD terminals.

The bump pattern is not the cause: u_tile7 stands under three VSS and
three VDD bumps. The grid was not changed in C3. The next step is to
find how the tile's VSS straps reach the top's grid compared with VDD
(the via arrays above are counted, not their resistance), and to shift
the M7 straps so that VSS gets the larger count.

9. Chain time
=============

No chain from an empty build folder was run. From the measured stage
times alone (T6's tile, whose route and ECO took 71 and 58 minutes when
alone, and C3's top beside other runs), the top's path from the tile's
clock tree to its final GDS is about 3.4 hours (views of the tile's
clock tree 335 s, then 11,286 s), the tile's path to its final views
about 2.6 hours, and the top's sign-off about 1.2 hours after both
(S15: 5,452 s, most of it DRC). A chain of about 4.8 hours is therefore plausible,
provided the tile's route and ECO keep their cores beside the top's
placement and route; it has not been shown.

10. Not run or open
===================

- The ten slew violations of section 4 (no routed ECO stage).
- The VSS drop at the tiles (section 8).
- The SRAMs' clock pins arrive 65 to 116 ps after the register mean;
  hanging them one level up the register tree is the next step.
- ``flow/stx_top/cts.tcl`` still names a tile clock-delay buffer and its
  net alike; the swap stage renames the net.
- No clean chain, no release 1.1.
