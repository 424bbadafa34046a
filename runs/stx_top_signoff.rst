..
   ==========================================================================
   stx_top_signoff.rst: first full sign-off run of the top, run S5
   ==========================================================================

##########################################
Run S5: first full sign-off of the top
##########################################

1. Setup
========

The top of run P2, made final from its threshold-swap database with fill
and a stream merged with the tile's, was checked in full
(``signoff run signoff/stx_top.toml -j 4 --out build/signoff/stx_top``).
Its tiles are those of run T2, on the grid before run T3.

A first attempt on the route stage's database (before the swaps) was
stopped once its timing checks had reported. It showed four faults of the
configuration and the flow, which were mended before run S5:

* ``structure``: 45 unread inputs, the reserved bits 63 to 42 of each
  column-stream cell and ``ahb_htrans[0]``, now listed under ``[[allow]]``
  with their reasons.
* ``equiv`` and ``rtl``: the 16 tile scan inputs that the top's chains
  drive differ from the RTL, which passes the scan ports straight to the
  tiles. They are held at 0 in the functional comparison.
* ``sdc``: a maximum delay of 5 ns on the reset pins in shift mode, against
  the specification's limit of one compute period. The bound is 833 ps in
  every mode again.
* ``parasitics``, ``power`` and ``ir``: the SPEF readers could not match the
  16 scan drivers named with bare brackets, which the swap stage now
  renames.

2. Result
=========

The run ended ``SIGNOFF FAIL`` after 69 minutes: 25 checks pass, four
fail and ``levels`` is open. The checks are listed below.

==============  ======================================================
Check           Result
==============  ======================================================
structure       pass
equiv, rtl      pass
crossings       pass (12 schemes)
bench           pass (12 runs)
gatesim         pass (24 items)
coverage        pass
placement       pass
macros, grid    pass
routing         pass
lvs             pass
power           pass (estimate: the SRAMs have typical views only)
clocks          pass
sdc             pass
constrained     pass
exceptions      pass
slack           fail: setup/shift/SS -6.2 ps, 21 endpoints on the reset bypass
electrical      fail: 3 pins over the slew limit at SS, 4 at FF
ir              fail: VDD 6.45%, VSS 6.41% against 1.5%
mutants, drc    pass
record          error: no row for the top in runs/signoff.csv
levels          open: the tile's passing run on the same stream is missing
==============  ======================================================

Setup in the functional mode and hold in both modes pass at every
corner. The drop is 22 to 26 mV over the whole die and 45 mV at the queue
register file, so the mesh between the bump feed points is the first
cause. Each miss stands in ``signoff/pending``.
