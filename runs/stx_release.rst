..
   ==========================================================================
   stx_release.rst: release 1.0 of stx_top and stx_tile
   ==========================================================================

#######################################
Runs P5, S13 and R13: release 1.0
#######################################

1. Release
==========

The figures of release 1.0 come from commit 6a18046, whose
``make -k signoff`` ran in a clean work tree (``git status`` showed no change and no
untracked file), in the build folders ``build/stx_tile_ir`` and
``build/stx_top_p4``, whose stages it found current by their content
hashes except the top's final stage, which the new ``top-fix`` stage
ahead of it made stale. Commit 28e0be6 adds the ``make release`` target
and the pending list with which the release runs ran; neither changes an
input of a flow stage or of a check. The runs of this record are listed in
the table below.

===========  ================================================================
Run          What it is
===========  ================================================================
P5           P4 with the ``top-fix`` stage after the threshold swaps
             (section 2), and a new final database, GDS and views
S13          ``make -k signoff`` at 6a18046: both levels to their final,
             both sign-off runs, the own checks, the views and their
             read-back; the top's sign-off run was made again with
             ``--record``, which writes the top's figures to
             ``runs/signoff.csv``
R13          ``signoff run --release`` on both levels, on the databases of
             S13 (``make signoff-tile`` and ``make signoff-top`` with
             ``SIGNOFF_FLAGS=--release``, which ``make release`` now runs)
===========  ================================================================

The chain was meant to run once with ``SIGNOFF_FLAGS="--release
--record"``. The sign-off command refuses that pair ("CI and releases
compare figures with the record; write it in a run of your own"), so both
sign-off runs of the chain stopped at once and were made again on the same
databases: the top with ``--record`` (S13) and both levels with
``--release`` (R13). The tile's release run started at once, the top's
after S13 had passed its timing checks, with the stale slew row removed
from ``signoff/pending``; it compared its figures with the record that S13
wrote. The own checks, the views and their read-back ran in the chain
itself.

A first try ran the chain in a fresh clone in another folder, on the same
build folders. The synthesis stages name the checkout's absolute path in
their commands, so their hashes differed and the tile's and the top's
synthesis started again; the chain was stopped within two minutes. Both
were made again from the original work tree, and their databases came out
byte for byte as before, so no later stage went stale. A build folder is
therefore tied to the path of its checkout.

The verdicts are given in the table below.

=========  =======================================================  ======
Level      Verdict                                                  Run
=========  =======================================================  ======
stx_tile   SIGNOFF PASS with the release bars, 28 checks            R13
stx_top    SIGNOFF FAIL with the release bars, 28 checks pass;      R13
           fails on slack (setup) and ir (VSS), the two open
           items, which a release run fails
stx_top    SIGNOFF FAIL, 26 checks pass; open on slack (setup) and  S13
           ir (VSS); failed on electrical only through the pending
           slew row, which this run showed to be stale and which
           was then removed; recorded
=========  =======================================================  ======

**The block is not signed off.** The top misses setup by 12.5 ps on one
path and its VSS drop is 0.008 points over its share; flat timing and the
Liberty read-back also fail (section 4).

2. Long wires on the routed top (run P5)
========================================

Cause. The two setup misses of P4 (S12) and its one slew pin lay on single
wires of the ECO stage's reroute. The worst path read, at SS in the
functional mode (``7_vt`` database with its SPEF)::

     2   61.9   34.1  239.8  792.9 v u_sram_prefix1.u_macro/rd_out[130] (fakeram7_64x256)
                45.4  240.5 1033.4 v _59372_/A2 (OA21x2_ASAP7_75t_SL)
   ...
                             -33.5   slack (VIOLATED)

The read pin sits on the west edge of the prefix array and drives 61.9 fF:
72 um east across both macro columns to hub half 1, and 49 um west to
``u_tile2``. The macro's Liberty view gives a fixed clock-to-output delay
(218 ps, 239.8 ps with the SRAM derate) whatever the load, and the delay
calculator then puts the long wire's charge into the wire's own delay,
240.5 ps. The second miss (-6.4 ps, to ``end_q[127]``) and the near misses
under 10 ps crossed the array through repeaters 50 ps apart. The slew pin
``_65359_/A2`` (376 ps) is the far end of a 121 um wire from the repeater
``wire15839`` across the array. That wire ran mostly on M2 and M3 (156 of
196 um of drawn wire), while the read pin's net used every layer from M2 to
M7; the stage script's comment names M2 and M3 for both.

Fix. A stage after the threshold swaps, ``top-fix``
(``flow/stx_top/fix.tcl``), reads the routed database with its SPEF and
takes every wire of over 35 ps on a path with under 10 ps of slack, and
every wire whose far end is over the slew limit. A net driven by an SRAM
read pin gets a BUFx12f 3.5 um from the pin, which then drives every load.
Any other such wire gets a BUFx6f halfway along, moved along x until it is
3 um clear of every macro and tile; a wire that would keep over 80% of its
length on one side is left alone (one, across the whole array). The cells
are legalized with every other cell locked, and their nets and the nets
within 2 um are rerouted by the ECO stage's procedure.

Ten cells were added (two read-pin buffers, eight repeaters), and 1,217
nets were rerouted. The router stopped once on a pin without access point
(``u_feeder.staged[3][67]$_DFFE_PP_/SE``, the same pin in each of three
tries of the stage), cleared 180 nets around it and ended its 64th
iteration with 3,297 markers. The stage took 56 minutes. Its figures, from
``reports/7_fix_summary.txt``::

   vt         setup WNS   -33.5 TNS     -39.9  hold WNS slow   18.1 fast    4.2 ps  slew over   1  cells  76895
   fix        setup WNS   -12.5 TNS     -12.5  hold WNS slow   18.3 fast    4.2 ps  slew over   0  cells  76905

The path of -33.5 ps now meets. The remaining miss runs from the other
buffered read pin, whose buffer drives 43.4 fF to hub half 1, with 106 ps
to the next gate::

     1    3.1    8.2  239.8  852.8 v u_sram_prefix3.u_macro/rd_out[109] (fakeram7_64x256)
     2   43.4   22.7   18.5  871.3 v fix_repeater_724470/Y (BUFx12f_ASAP7_75t_SL)
     2    3.9   29.3  106.1  977.5 v _65437_/Y (OA21x2_ASAP7_75t_SL)
   ...
                             -12.5   slack (VIOLATED)

It read +7.8 ps before the stage. A repeater between that buffer and
``_65437_`` is the next step, in a second pass of the stage; it was not
run.

3. Tile inputs
==============

The tile's Liberty views carry no slew limit on their inputs, so the
top's repair stages and the top's sign-off do not judge the edge at a tile
pin. Reading the slew at every tile input on the database of P4 found 496
of the 3,928 over the cells' 320 ps limit, up to 878 ps, on the prefix-word
buses ``iss_end`` (263) and the row-state buses ``rs_data`` (190) that run
along the tiles' inner edges. In the tile each such pin drives a hold
buffer, whose input is then over its limit. ``make flat-timing`` now counts
every pin over its cell's limit and fails on any. It was seen to fail on
the final netlists of P4, with 500 pins (flat session, functional mode,
SS).

A first version of ``top-fix`` also split every tile input over 320 ps, with
496 more repeaters. Its reroute took 11,941 nets, the router ended its
first optimization pass with 26,152 markers and stopped twice on pins without
access point, and the run was stopped after an hour. The split was taken
out of the stage, which now only reports the tile inputs after its own
repeaters (``reports/7_fix_tile_inputs.txt``: 500 of 3,928 over 320 ps).
The fix that the repair stages would honour is a ``max_transition`` on every
input of the tile's views, and a top rebuilt from placement on them.


4. Results
==========

The layout picture of the final top of P5 is ``runs/images/stx_top_route.png``
(``flow/common/layout_image.py`` on ``final.def``), and that of the tile is
``runs/images/stx_tile_route.png`` (run T4, whose final database T5 repeated).

The checks of the chain and their results are given in the table below.

==========================  ================================================
Check                       Result
==========================  ================================================
``stx_tile`` sign-off       SIGNOFF PASS with the release bars, 28 checks
                            (R13); figures as recorded in S11
``stx_top`` sign-off        S13: DRC (0 judged violations on 242 windows,
                            46 minutes), LVS, routing, levels, bench,
                            gatesim, coverage (99.3% of lines, 97.9% of
                            branches), mutants (26 of 30, 17 of 20), equiv,
                            rtl, crossings, power and macros pass; slack and
                            ir open; recorded. R13: SIGNOFF FAIL, 28
                            pass, fails on slack and ir; electrical, drc
                            and record pass
``make xprop`` (netlists)   pass, 5,180 compute and 2,590 fabric samples
``scan-flush-tile``, -top   pass (2 and 17 chains, no bit wrong)
``vt-tile``, ``vt-top``     pass: top 1.29%, tile 0.64%, whole block 0.78%
                            SLVT
floorplan checks            pass at both levels
``make flat-timing``        fail: -76.1 ps into ``u_tile7``, -12.4 ps top
                            only, -8.9 ps hold at FF at a scan input port;
                            501 pins over their slew limit at SS, 103 at FF
``make views``              13 files in ``build/views``
``make views-check``        link, pin order (324 pins) and both standalone
                            SDC files (0.0000 ps from the sourced ones)
                            pass; the Liberty views fail on output hold
                            (16.04, 12.19 and 9.68 ps from the netlist
                            without derates at SS, TT and FF)
``make ir-sum``             fail: VDD 1.17% + 0.41% = 1.59%, VSS 1.51% +
                            0.30% = 1.80%, the top's VSS over its share
``.ci/run``                 12 passed, 0 failed, 815 s, in a clean clone of
                            28e0be6 with an empty home, beside R13
==========================  ================================================

The top's slack by mode and corner in S13, in ps:

=======  ======  =======  =======  =======
Mode     Check   SS       TT       FF
=======  ======  =======  =======  =======
func     setup   -12.5    +102.8   +128.6
func     hold    +18.3    +10.6    +4.2
shift    setup   +13.3    +175.0   +248.9
shift    hold    +18.3    +10.6    +4.2
=======  ======  =======  =======  =======

The main figures against the targets are given in the table below.

===================================  ============  ===========================  ======
Figure                               Target        Measured                     Run
===================================  ============  ===========================  ======
cycles per column, workload run      at most 5000  4,615                        S13
recursion turnaround                 at most 12    10 cycles                    CI
top setup at SS, functional          at least 0    -12.5 ps, 1 of 29,408        S13
                                                   endpoints
top hold at FF                       at least 0    +4.2 ps                      S13
top slew                             320 ps        no pin over                  S13
top static drop                      1.5% a rail   VDD 1.17%, VSS 1.508%        S13
top power (estimate)                 none          192.0 mW                     S13
top cells                            none          76,905 placed, 57,385        P5, S13
                                                   synthesized
tile setup at SS, hold at FF         at least 0    +8.3 ps, +7.7 ps             S11
tile static drop                     0.5% a rail   VDD 0.41%, VSS 0.30%         S11
tile power                           none          12.15 mW                     S11
===================================  ============  ===========================  ======

5. Open
=======

- Top setup at SS, -12.5 ps on one path from a prefix SRAM read pin
  (section 2). A second pass of ``top-fix`` was not run.
- Top VSS drop, 1.508% against 1.5%, unchanged from P4; the grid and the
  bumps were not changed in this release.
- Tile inputs over the slew limit (section 3), which flat timing now
  counts, and -76.1 ps of flat setup into ``u_tile7``. The fix is in the
  tile's views and needs a top rebuilt from placement; not run.
- Flat hold at FF, -8.9 ps at a scan input port, where the flat session's
  port budget counts from a tile register.
- The Liberty views carry no derate and one late clock-to-output arc, so
  ``make views-check`` fails on output hold.
- The top's router ended ``top-fix`` with 3,297 markers (P4: 2,506 after the
  ECO stage); sign-off's DRC, routing and LVS pass on the final GDS.
- The chain was not run from an empty build folder (about six hours), and
  a build folder is tied to its checkout's path (section 1).
