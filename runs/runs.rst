..
   ==========================================================================
   runs.rst: table of implementation runs
   ==========================================================================

##################
Porphyry-STX runs
##################

1. Table
========

Every run that reached a stage worth recording is listed below. Setup
figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
specification's uncertainty, in the ``func`` mode unless stated. Slack at
placement uses wire parasitics estimated from placement and ideal clocks.
Hold is at the fast corner. A dash marks a figure that the stage does not
give.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 10 10 10 10 8 12 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - T1
     - stx_tile
     - detailed placement
     - +39.7
     - 0
     - 0.0 (ideal)
     - --
     - --
     - 4,323
     - 28,582
   * - T2
     - stx_tile
     - detailed route, ECO
     - +16.7 (router's parasitics)
     - 0
     - +7.0
     - 0
     - 0
     - 4,996
     - 33,846
   * - S1
     - stx_tile
     - full sign-off run on the routed tile
     - +18.2
     - 0
     - +7.0
     - 0
     - 0 (drc and lvs pass)
     - --
     - 32,806 placed
   * - S2
     - stx_tile
     - sign-off of logic, layout, decks and timing after the slew ECO
     - +18.2
     - 0
     - +6.9
     - 0
     - 0 (drc and lvs pass)
     - --
     - --
   * - S3
     - stx_tile
     - full sign-off run after the slew ECO: SIGNOFF OPEN
     - +18.2
     - 0
     - +6.9
     - 0
     - 0 (drc and lvs pass)
     - --
     - --
   * - P1
     - stx_top
     - detailed placement
     - +13.0
     - 0
     - -36.5 (ideal)
     - --
     - --
     - 83,812 (with macros)
     - 57,608 (synthesis)

2. Records
==========

The runs that decided something have a record of their own:

- ``stx_tile_place.rst``: first tile placement (run T1).
- ``stx_top_place.rst``: first top placement (run P1).
- ``rows.rst``: first synthesis counts and the choice of ROWS.
- ``stx_tile_route.rst``: tile clock tree, routing and slew ECO (run T2).
- ``stx_tile_signoff.rst``: first full sign-off run of the tile (runs S1 and S2).
- ``stx_tile_signoff_eco.rst``: the slew ECO and the full run after it (run S3).
