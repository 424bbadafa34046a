..
   ==========================================================================
   stx_c8.rst: hold margins, column kind reset and port buffers
   ==========================================================================

##########################################################################
Runs C6, C7 and C8: the last misses of the project's own checks
##########################################################################

1. Runs
=======

Run C5 passed the sign-off command at both levels (S18, S20) and left
three of the project's own checks failing: flat timing (hold -0.5 ps into
``u_tile3``), the four-state simulation of the final netlists and the top's
Liberty read-back. The runs of this record take the tile of run T7
unchanged and rebuild the top. The tile's sign-off S18 stands.

======  ==============================================================
Run     What it is
======  ==============================================================
C6      C5's routed top, its threshold swaps run again with a hold
        margin into the tiles (commit 5925abf)
S21     sign-off of C6, stopped once the RTL of C7 was in the work tree
C7      the top from synthesis with the column kind reset (6240e3d)
S22     sign-off of C7, stopped to free memory for C8's route
C8      the top from synthesis with port buffers at the pins and a hold
        margin from the input ports (4890d49)
S23     sign-off of C8 (recorded)
S24     the tile's sign-off on T7's database with the present RTL
        (recorded)
S25     sign-off of C8 after S24 (recorded)
======  ==============================================================

2. Hold into a tile (C6)
========================

The flat miss was a scan path from ``u_hub.g_half[0].u_half.wire_data_q[635]``
through the RVT inverter ``u_tile3_scan_in_0_drive`` into
``u_tile3/in_prefix[6]/SI``, and a functional path from
``u_hub.u_issue.iss_mask[3]`` into ``u_tile3/in_issue[8]``. The swap stage
saw them at +1.95 and +2.06 ps on the tile's early view, so the view is
about 2.4 ps optimistic on these inputs. Both paths had only the launching
flop (LVT) and one RVT inverter in the top, so no further swap of a
combinational cell could help.

The swap stage now mends hold into a tile to a margin of 5 ps, on the data
path only, and may slow the launching scan flop to RVT. A first version,
tried in a scratch session, walked the path's clock pins too, so its swaps
could land on the launching clock's buffers, which move the capture edge
of every flop on them, and it missed the launching flop, whose database
name escapes its brackets. On C5's routed database the final version
swapped the two launching flops and nothing else:

====================================  ===========  ===========
Figure (``7_vt_summary.txt``)         C5           C6
====================================  ===========  ===========
setup, extracted, SS                  +2.1 ps      +2.1 ps
hold, extracted, FF                   +1.9 ps      +5.0 ps
flat hold into a tile, FF             -0.5 ps      +7.1 ps
flat hold, top only, FF               +5.0 ps      +5.0 ps
====================================  ===========  ===========

``make flat-timing`` on C6 passes in both modes (setup +2.1 ps at SS top
only, +87.4 ps into a tile; hold +7.1 ps into a tile and +7.7 ps inside a
tile at FF; no pin over its slew limit). S21 was started on C6, but the
RTL change of C7 was made in the work tree while it ran, so its ``rtl``
check compared C6's netlist with the new RTL and failed. It was stopped
after its timing groups, which passed (hold +5.0 ps at FF).

3. Column kind reset (C7)
=========================

The four-state failure was traced in the gate simulation to
``u_hub.out_state_q[18 + 20c]`` for each class c, which goes unknown at
the first column start (394.4 ns) where the RTL loads 0. The cell that
drives it is an AO21 whose two AND inputs are
``u_hub.u_issue.col_kind[0]`` and its inverse, so its output is 0 for
either value of the kind, but the kind register had no reset and the
four-state model gives x. The unknown bit runs through tile 0's row state,
its minimum, the hub's wire, edge and merge registers and the transition
adders into ``pair_cost_q`` (407.8 ns), and from there into every record.
Two netlist runs with the kind forced to 0 and to all ones until 394.6 ns
passed, so there is no second source. The register got a synchronous
reset (design review CL-15), like the feeder's prefix register before it
(CL-1).

C7 is the top from synthesis on that RTL, on T7's views. Its stages gave
the figures below (setup at SS and hold at FF, ``7_route_summary.txt`` and
``7_vt_summary.txt``).

=================================  =====================  =====================
Stage                              C5                     C7
=================================  =====================  =====================
clock tree, after hold repair      -12.2 / +8.8 ps        -22.4 / +7.6 ps
global route, after the repairs    -10.6 / +3.9 ps        +2.8 / -2.7 ps
detailed route                     0 violations           0 violations
extracted after the route stage    -49.1 / +1.0 ps        -20.1 / +2.6 ps
threshold swaps (extracted)        +2.1 / +1.9 ps         +5.6 / +1.6 ps
=================================  =====================  =====================

``make xprop`` on C7's final netlists passes (5,180 compute and 2,590
fabric samples, one stixel word, no control output unknown). C7's other
own checks were stopped once C8 was under way.

S22's timing group failed on one endpoint: hold -1.05 ps at FF in both
modes from
``scan_in[14]`` into ``u_feeder.u_buffer.entries[4][27]/SI``, through a
hold buffer and the port's input buffer. The swap stage had seen every
hold path at +1.6 ps or better, so sign-off reads this port's budget at
least 2.6 ps tighter than the stage, which has both corners loaded.

4. Port buffers and port hold (C8)
==================================

The top's Liberty view times each input from an ideal source. In C5 seven
``ahb_hwdata`` inputs reached their first cell over 1.2 to 1.45 kOhm of
wire (``ahb_hwdata[13]``: 1,343 Ohm and 11.7 fF to a BUFx10 45 um in),
where every other input has about 25 Ohm. Timing-driven placement had
buffered those port nets itself, and ``buffer_ports`` then left them
alone. On such a wire the view adds the whole wire delay and grows the
slew, where a driven port does not, so the view was 4.7 ps pessimistic
for setup and 7.56 ps for hold at SS. A fixed offset in the view writer
was tried and rejected: fitted to the SDC's BUFx4 driver it was 6.5 ps
optimistic for hold with a BUFx16f driver. The placement stage now puts a
buffer at the pin of every input whose only load is a buffer more than
10 um away, and holds the port net. In C7 the ``ahb_hwdata`` inputs
already had their buffers at the pins, so the guard found only ten scan
inputs in C8.

The swap stage's hold margin of 5 ps now applies to paths from input
ports too. On C7's final database it swapped three cells of the
``scan_in[14]`` path to RVT, which took that path from under +1.6 ps to
+9.9 ps in the stage's timing, with setup unchanged.

C8 is the top from synthesis with both changes. Its first route stage was
killed out of memory in detailed routing, beside S22 (21 GB for the route
and 10 GB for the sign-off run), and was started again alone; S22 was
stopped. The stages gave the figures below beside C7's.

=================================  =====================  =====================
Stage                              C7                     C8
=================================  =====================  =====================
placement (s)                      1,113                  910
clock tree, after hold repair      -22.4 / +7.6 ps        -22.4 / +7.6 ps
global route, after the repairs    +2.8 / -2.7 ps         +5.9 / +2.4 ps
detailed route                     0 violations           0 violations
route stage (s)                    3,528                  3,454
extracted after the route stage    -20.1 / +2.6 ps        -16.7 / +3.3 ps
threshold swaps (extracted)        +5.6 / +1.6 ps         +7.0 / +2.4 ps
=================================  =====================  =====================

The picture of the routed top is ``runs/images/stx_top_route_c8.png``
(``flow/common/layout_image.py`` on ``final.def``, with the tile drawn as
its outline).

5. Sign-off
===========

S23, the top's run on C8's final database, passed 28 checks and failed
one: ``levels`` found that the tile's run S18 said PASS on files that have
changed since, namely ``rtl/stx_hub_issue.sv``, which the tile's bench
reads with the rest of the RTL. The tile's run was therefore made again on
the same tile database (S24), and the top's after it (S25). S23's figures
are given in the table below.

==========================  ==========================================
Figure                      S23 on C8
==========================  ==========================================
setup, func                 +7.0 ps SS, +155.6 ps TT, +235.7 ps FF
setup, shift                +59.6 ps SS
hold, both modes            +16.2 ps SS, +6.7 ps TT, +2.4 ps FF
slew                        no pin over at any corner (worst 269.7 ps
                            at SS against 300 ps)
static drop                 VSS 1.4894% (10.4 mV), VDD 1.1557%
                            (8.09 mV), both worst at
                            ``u_sram_queue.u_macro``
power                       192.9 mW (each tile at 12.15 mW)
DRC, LVS                    0 violations on 242 of 1,209 windows; pass
router violations           0
cells                       69,977 placed, 57,144 after synthesis
wire length                 1,079,767 um
mutants, coverage           26 of 30 and 17 of 20; 99.6% lines, 98.4%
                            branches
==========================  ==========================================

S24, the tile's run on T7's final database with the present RTL, gives
SIGNOFF PASS with 27 checks and S18's figures. S25, the top's run on C8
after it, gives SIGNOFF PASS, 29 checks. Both recorded their figures in
``runs/signoff.csv``.

The project's own checks on C8 and T7's final databases are listed in the
table below.

==============================  =====================================================
Check                           Result
==============================  =====================================================
``floorplan-tile-routed``,      pass
``floorplan-top``
``vt-tile``, ``vt-top``         pass; SLVT 0.64% of the tile, 0.72% of the top,
                                0.66% of the block
``scan-flush-tile``, ``-top``   pass
``flat-timing``                 pass: setup +7.0 ps top only, +84.3 ps into a
                                tile, +11.9 ps inside a tile at SS; hold +2.4 ps
                                top only, +28.9 ps into a tile, +7.7 ps inside a
                                tile at FF; no pin over its slew limit
``xprop`` (netlists)            pass
``views``, ``views-check``      16 files built; pass: link, 324 pins in order,
                                both SDCs, the tile's Liberty (at most 3.20 ps
                                pessimistic) and the top's (at most 0.40 ps
                                pessimistic at SS, 0.36 at TT, 0.31 at FF), none
                                optimistic
``ir-sum``                      pass: VDD 1.570%, VSS 1.785% (S18 and S23)
==============================  =====================================================

6. What was not done
====================

- ``make release`` was not run, so release 1.1 was not made. Its bars
  allow no open row, and the ``tile_early_views`` row is a fault of the
  sign-off command.
- The cause of the 2.6 ps by which the swap stage reads an input port's
  budget more generously than sign-off was not looked into; the stage's
  margin covers it.
- S21 and S22 were stopped before their end, so neither gives a verdict:
  S21's RTL no longer matched C6, and S22 was stopped to free memory for
  C8's route.
- C7's own checks were stopped after ``xprop`` and ``scan-flush-tile``
  (both pass), once C8 was under way.
- The picture of the placed top is not new: the placement stage's
  ``save_image`` drew C8 as it drew C5.
- The global route's overflow was not read; the route stage's log does
  not report it.
