..
   ==========================================================================
   integration.rst: notes for chip integration
   ==========================================================================

##############################
Porphyry-STX integration notes
##############################

1. Block
========

``stx_top`` is a hard macro with every signal pin on its south edge, in the
order of ``flow/pin_order.txt``, which follows the neighbouring
vision-interconnect port. It is fed on its M9 straps and routes signals up
to M7. It holds ten SRAM macros and eight placed copies of ``stx_tile``.

2. Hand-off views
=================

The views below are built by ``make`` from a clean checkout. None of them is
kept in the repository.

==================  ==============================================
View                Made by
==================  ==============================================
GDS                 ``make tile-final`` and the top's final stage
LEF abstract        ``flow/stx_tile/views.tcl`` and the top's views
Liberty             one corner a session, from an SDC without a
                    driving cell
netlist             written from the final database
SPEF                extracted by the sign-off run
SDC                 ``constraints/stx_top.func.sdc`` and
                    ``constraints/stx_top.shift.sdc``
==================  ==============================================

3. Clocks and resets
====================

``comp_clk`` (833 ps) and ``fab_clk`` (1,666 ps) are asynchronous and must
come from unrelated sources or be declared asynchronous at the chip level.
Both resets are asynchronous, active low and independent. Each must be held
low for at least 24 fabric cycles (40 ns). The sender of the column stream
must clear its credit count while ``comp_rst_n`` is low.

4. Timing at the boundary
=========================

The block's port budgets are those of the specification: column stream
input 375 ps and credit output 330 ps on ``comp_clk``, stixel stream output
750 ps and AHB-Lite input 910 ps and output 830 ps on ``fab_clk``, and 40%
of the clock period for ``stx_ready`` and the scan ports. Inputs are timed
with a BUFx4 driver and outputs with a 4 fF load. Port delays count from
the mean clock arrival at the port registers.

5. Test
=======

Scan is full, with 17 chains: 16 on ``comp_clk``, each through one of the
two chains of a tile, and one on ``fab_clk``. ``scan_mode`` high bypasses
the reset synchronizers and holds every SRAM disabled, and ``scan_en`` high
shifts. Shift runs at 200 MHz on both clocks.

6. Power
========

For IR analysis each SRAM macro draws 1.5 mW. The static drop budget of 2%
is split into 1.5% for the top and 0.5% for each tile.
