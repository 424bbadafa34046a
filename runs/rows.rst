..
   ==========================================================================
   rows.rst: first synthesis counts and the choice of ROWS
   ==========================================================================

################################
First synthesis and ROWS choice
################################

1. Counts
=========

Both levels were synthesized at ROWS = 256 from their first complete RTL
with the project's ORFS settings (``make tile-synth``, ``make top-synth``).
The counts are compared with the planned sizes in the table below. The top's
count holds its own cells and the 18 macro instances (ten SRAMs, eight
tiles).

==========  =========  ==========  ============================
Level       Planned    Synthesis   Flops
==========  =========  ==========  ============================
stx_tile    28,000     27,713      5,678 (3,840 row state)
stx_top     20,000     57,608      about 12,000
==========  =========  ==========  ============================

2. Choice
=========

ROWS stays at 256. ROWS sets the tile's row state at ROWS/8 entries of 120
bits, so 248 would remove 120 flops and their read multiplexer from each
tile and move it further from its planned 28,000 cells. The top's size
hardly depends on ROWS.

The top is far above its estimate because of stages that the plan itself
requires. The hub holds the 1,344-bit end word, a 1,344-bit wire stage and
a 1,344-bit spine-edge register for the candidate buses (quick synthesis:
28,482 cells), and the feeder holds the 1,344-bit staging word, two settings
banks, the 8-beat buffer and its totals (13,775 cells). The specification's
size limit for the top is 40,000 cells, and sign-off allows a synthesized
netlist of 1.5 times that, buffers and ties aside, so 57,608 cells fit.

3. Planned size after the RTL freeze
====================================

The top's synthesized size with the hub's three 1,344-bit word registers and
the feeder's staging word is now the planned size of ``stx_top``. The last
RTL change, a synchronous reset on the feeder's 168-bit prefix register,
gave the count below (``make top-synth`` of run P4).

==========  =========  ======================================
Level       Planned    Synthesis
==========  =========  ======================================
stx_top     57,608     57,403 (run P4, after the prefix reset)
stx_tile    28,000     27,713 (runs T3 and T4, tile RTL unchanged)
==========  =========  ======================================
