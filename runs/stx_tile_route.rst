..
   ==========================================================================
   stx_tile_route.rst: tile clock tree, routing and slew ECO, run T2
   ==========================================================================

##############################################
Run T2: tile clock tree, routing and slew ECO
##############################################

1. Setup
========

The placed tile of run T1 went through ``make tile-cts``, ``tile-route``,
``tile-eco`` and ``tile-final`` at five threads. Both corners were loaded
for every repair. The SDC was read again once the tree stood, with
``::clock_tree_built`` set, so that the port budgets count from the
register nearest the mean arrival.

2. Clock tree
=============

The tree builder stopped at once with CTS-0118: the dummy loads that it
picks to balance branches (INVx6 in SLVT, then CKINVDCx5p33) have no layout
in its view of the libraries. The tree is built with ``-dont_use_dummy_load``.
It holds 1,007 LVT buffers (806 BUFx12, 201 BUFx8), with clock wires
estimated on M5 and routed on M4 to M6.

The 38 clock gates each get a subtree of three levels. The 32 row-state
gates carry 120 flops each and the six running-minimum gates 28 each, and
the running-minimum flops are also the output registers of ``cand_data``.
The ungated port registers got two delay buffers at the root, and every
register on a port path stays within the bar:

::

    port_skew/func/SS/comp_clk pass 0.018167 ns (at most 0.04165),
        u_min.g_class[5].best_cost[0]$_SDFF_PP1_/CLK at 0.2539, mean 0.2358

Hold repair at the fast corner with a 10 ps margin first took 5,833
BUFx2. With the kit's delay cells freed for that step alone it took 4,137
HB4xp67 for the same area (+9.3%). The worst hold endpoints are the input
port registers (the budgets start at 0 ps before the mean arrival) and the
scan inputs. Delay cells on port paths cost setup at SS, so setup is
repaired first with a 15 ps margin and hold repair may leave 5 ps.

3. Routing
==========

Global routing on M2 to M6 (clock M4 to M6, adjustment 0.25) finished
without overflow; ``global_route`` stops on overflow, and no congestion
report was written. Detailed routing converged in 64 minutes:

=========  ==========
Iteration  Violations
=========  ==========
0          10,384
1          1,384
2          1,036
3          23
4 to 6     4, 4, 0
=========  ==========

Most of the early markers were on M2 and M3 (end-of-line keep-out and
shorts). The kit has no antenna rules, so ``check_antennas`` finds nothing
and there is nothing to repair.

4. Slew ECO
===========

The first full sign-off run found 33 pins at SS (46 at FF) over the
320 ps slew limit, all loads of one net of 111 pins driven by a BUFx10
(worst 362 ps at FF). The estimates of global routing had shown none.
``eco.tcl`` reads the route stage's SPEF for both corners and runs
``repair_design -slew_margin 20`` with every other cell locked. It
buffered that net and three more within the margin (four buffers), and
the wires of the eight nets that they touch were removed and routed again:
0 violations after five iterations, 39 minutes in all. Sign-off then
found no pin over the limit.

5. Slack by stage
=================

Setup at SS, hold at FF, ps. CTS figures use placement parasitics with
clock wires on M5, route figures the extracted SPEF, and the last row
sign-off's own extraction.

=======================  ==========  ==========  ==========  ==========
Stage                    func setup  func hold   shift setup shift hold
=======================  ==========  ==========  ==========  ==========
CTS, repaired            +8.5        +6.0        +1,680      +9.2
global route, repaired   -3.0        +8.9        --          --
detailed route           +16.7       +7.0        +1,694      +7.7
ECO                      +18.1       +6.9        --          --
sign-off, after the ECO  +18.2       +6.9        +1,685      +6.9
=======================  ==========  ==========  ==========  ==========

TNS is 0 in every row but global route (-3.0 ps on one endpoint). The worst
``func`` path at CTS and global route was the enable of a running-minimum
clock gate, which is clocked about 100 ps before the flops that feed it;
after routing it is ``rst`` into ``u_state.write_valid``, which carries two
hold cells. In the flow's own mode, with ``scan_en`` free at 833 ps, setup
stays at -19.7 ps on ``scan_en`` into the scan-enable pins; neither
sign-off mode times that path.

6. Not checked
==============

Hold margin in the tile is 6.9 ps; flat timing at the top was not run.
The GDS was checked by sign-off's decks only on 36 of the 88 windows that
its DRC draws.
