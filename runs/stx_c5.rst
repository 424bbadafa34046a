..
   ==========================================================================
   stx_c5.rst: both levels rebuilt on the port fixes
   ==========================================================================

##########################################################################
Runs T7, C5, S18 and S19: both levels from an empty build folder
##########################################################################

1. Runs
=======

The runs of this record were made on the 15-core machine in an empty
build folder, with the RTL and flow of commit 5266fc5 (the AHB slave idle
through a fabric reset, the reset flags not cleared by the receiving
domain, the feeder's drop at its port, and the supply check in both
placement stages). The tile's RTL and flow are those of run T6, so T7
repeats T6's figures. The sign-off configuration is that of b7437ff, whose
top drop analysis takes the floorplan's bump map (38.88 by 50.4 um)
again. CI, the function group and the testbench runs ran beside the
chain.

======  ==============================================================
Run     What it is
======  ==============================================================
T7      the tile from synthesis through its ECO, final stage and views
C5      the top from synthesis through its threshold swaps and final
        stage, on T7's clock-tree views and then its final views
S18     the tile's sign-off on T7's final database (recorded)
S19     the top's sign-off on C5's final database (recorded)
======  ==============================================================

The chain was ``make tile-final-views tile-views`` and ``make top-route``
side by side, then ``make -k signoff SIGNOFF_FLAGS=--record``. The top's
first synthesis was stopped in placement for three further RTL changes
(the scan-mode release flag, the AHB slave's unused hold state and the
feeder buffer's unused full flag) and started again from synthesis, 12
minutes later than the tile.

2. Stage times
==============

Stage times (``stage_times.tsv`` of each folder) are given in the table
below. The top's swaps waited 24 minutes for the tile's final views.

==========================  ============  ==========================  ============
Tile stage (T7)             Time (s)      Top stage (C5)              Time (s)
==========================  ============  ==========================  ============
synthesis                   77            tile's clock-tree views     239
floorplan, grid, scan       45            synthesis                   119
placement                   276           floorplan, grid, scan       226
clock tree                  166           placement                   1,022
route                       4,545         clock tree                  317
ECO                         3,095         route                       3,970
final stage                 9             threshold swaps             211
views                       462           final stage                 44
==========================  ============  ==========================  ============

The tile's synthesis started at 13:56 and the top's final GDS was written
at 16:26, 2.5 hours later. The tile's sign-off (S18) took about 19
minutes and each run of the top's about an hour, beside the project's
own checks and the hand-off views.

3. Top stages
=============

C5's figures stage by stage are given in the table below, beside C4's
(stopped before detailed routing on the previous RTL) and C3's. Setup is
at SS and hold at FF, both modes, ``scan_en`` free; slew counts pins over
320 ps.

=================================  =====================  =====================  =====================
Stage (report)                     C3                     C4                     C5
=================================  =====================  =====================  =====================
clock tree, after hold repair      -36.8 / +7.6 ps        -61.5 / +9.1 ps        -12.2 / +8.8 ps
global route                       -25.2 / -4.0 ps        -18.4 / -13.2 ps       -103.8 / -18.6 ps, 38
route stage's repair               -24.8 / +5.9 ps        -17.4 / -8.0 ps        -10.6 / +3.9 ps, 0
second slew repair                 -24.7 / +5.9 ps (G1)   -17.4 / -8.0 ps, 0     -10.6 / +3.9 ps, 0
detailed route                     0 violations           not run                0 violations, 7 passes
extracted after the route stage    -12.0 / +4.7 ps        not run                -49.1 / +1.0 ps, 0
threshold swaps (extracted)        +2.3 / +2.6 ps, 10     not run                +2.1 / +1.9 ps, 0
=================================  =====================  =====================  =====================

The clock tree now ends 49 ps better than C4's: its worst path is an
SRAM read, ``u_sram_bt0.u_macro`` to ``u_backtrack.state[4]``
(``6_cts_setup.txt``), and the reset release into ``u_tile7`` has
+0.3 ps (C4 -61.5 ps). Hold
after the route stage's repair is met (+3.9 ps, C4 -8.0 ps). The cause of
C4's hold miss was not found; C5 differs from C4 in its RTL (the reset
flags and the slave's hold state) and in the supply join of the
placement stage.

Detailed routing lost 38.5 ps of setup. The worst path after it
(``7_route_setup.txt``) runs from ``u_feeder.high_row[2]`` to
``u_feeder.slot_total1[166]``: 800 ps of logic, with the launch clock
68 ps later than the capture clock. The swaps took it to +2.1 ps in two
SLVT rounds, and the hold round then brought FF hold from -1.0 to
+1.9 ps (``7_vt_summary.txt``). No pin was over the slew limit after
the route stage or the swaps, where C3 had ten.

The top's placement passed the supply check with 140,832 supply
terminals, the tile's with 57,228.

4. Sign-off
===========

S18, the tile's run on T7's final database, gives SIGNOFF PASS with 27
checks, with the figures of T6 and S14: +8.3 ps setup at SS and +7.7 ps
hold at FF, VDD drop 0.41% (2.90 mV), 12.15 mW, DRC 0.

The top's first run (S19, folder ``stx_top_s19``) passed every check and
failed only on four rows of ``signoff/pending`` under which nothing failed
any more (``electrical`` slew, ``ir`` VSS, ``routing`` rules and
``record``). The run was stopped after the first three were seen and
started again without them, and the second failed on the ``record`` row
alone; it had recorded the top's figures in ``runs/signoff.csv``. S20 is
the run without that row. Its figures, which S19 gave alike, are given in
the table below.

==========================  ==========================================
Figure                      S19 on C5
==========================  ==========================================
setup, func                 +2.1 ps SS, +133.2 ps TT, +201.4 ps FF
setup, shift                +70.8 ps SS
hold, both modes            +16.6 ps SS, +9.0 ps TT, +3.5 ps FF
slew                        no pin over 320 ps at any corner
static drop                 VSS 1.4817% (10.4 mV), VDD 1.146% (8.02 mV),
                            both worst at ``u_sram_queue.u_macro``
power                       192.9 mW (each tile at 12.15 mW)
DRC, LVS                    0 violations on 242 of 1,209 windows; pass
router violations           0 (``routing`` passes against the final
                            tile abstract)
cells                       70,557 placed, 57,364 after synthesis
wire length                 1,090,742 um
mutants, coverage           26 of 30 and 17 of 20; 99.6% lines, 98.4%
                            branches
==========================  ==========================================

S20 gives SIGNOFF PASS with 29 checks (``record`` not applicable, since
the run recorded its own figures). DRC ran on 242 of the die's 1,209
windows, which the check draws, and found no violation.

The drop is judged on the package's bump map (38.88 by 50.4 um) and
passes: the paired M7 straps moved the worst VSS node off the tiles, and
it now lies at the queue's register file, 0.018% inside the share.
``make ir-sum`` on S18 and S19 gives VDD 1.560% and VSS 1.777% for both
levels together (pass).

The project's own checks on the final databases, run by ``make -k
signoff``, are listed in the table below.

==============================  =====================================================
Check                           Result
==============================  =====================================================
``floorplan-tile-routed``,      pass
``floorplan-top``
``vt-tile``, ``vt-top``         pass; SLVT 0.64% of the tile, 0.89% of the top,
                                0.70% of the block
``scan-flush-tile``, ``-top``   pass
``flat-timing``                 fail: hold -0.5 ps at FF into ``u_tile3``
                                (2 endpoints, both modes); setup and slew met
``xprop`` (netlists)            fail: ``stx_valid`` unknown from 4,256 ns
``views``, ``views-check``      16 files built; link, pins and SDCs pass; the
                                tile's Liberty passes (at most 3.20 ps
                                pessimistic); fail on the top's Liberty, more
                                than 4 ps pessimistic on up to 7 ``ahb_hwdata``
                                inputs (7.56 ps at most), none optimistic
``ir-sum``                      pass (run by hand on S18 and S19, since the
                                chain's run came before the top's report)
==============================  =====================================================

The flat hold miss is a scan path from
``u_hub.g_half[0].u_half.wire_data_q[635]`` through the RVT inverter
``u_tile3_scan_in_0_drive`` into ``u_tile3/in_prefix[6]/SI``. The swap
stage, on the tile's early Liberty view, ended at +1.9 ps hold there, so
the view is 2.4 ps optimistic on this input in the flat session.

The four-state failure was traced in the gate simulation, with monitors
on the flops, the SRAM ports and the logic cones, run by hand: the
backtracker's state goes unknown at 4,242 ns, when it reads records from
``u_sram_bt0`` and ``u_sram_bt1`` with unknown bits; the hub wrote the
first record (410 ns) with the predecessor-class bits of each class field
unknown, from ``u_hub.u_trans.pair_cost_q``, unknown at the first row.
The prefix SRAMs are written and read with no unknown bit. The source
register before ``pair_cost_q`` was not found. The RTL passes the same
bench, and sign-off's gatesim passes on the same netlist from three random
starts and from all ones.

5. What was not done
====================

- The four-state failure of the netlists and the flat hold miss above
  (rows ``xprop_netlist`` and ``flat_timing`` of ``signoff/pending``).
- ``make release`` was not run, so release 1.1 was not made.
- No ECO for the flat hold miss was written or run.
- The global route's overflow was not read: the route stage's log does
  not report it, and no congestion report file was written.
