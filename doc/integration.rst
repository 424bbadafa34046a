..
   ==========================================================================
   integration.rst: notes for chip integration
   ==========================================================================

##############################
Porphyry-STX integration notes
##############################

1. Block
========

``stx_top`` is delivered as a hard macro of 383.616 by 307.020 um. It holds
ten SRAM macros and eight placed copies of the tile ``stx_tile``. Every
signal pin is on M5 on the south edge, west to east in the order of
``flow/pin_order.txt``, which follows the neighbouring vision-interconnect
port. The block routes its signals on M2 to M7 and is fed through its M8 and
M9 supply straps, which are its VDD and VSS pins. The chip may route over
the block on M8 and M9 between the straps.

Figures in this document name the run that made them. The runs are listed
in the table of implementation runs (section 1 of "Porphyry-STX runs").
Setup figures are at SS (0.63 V, 100 C) and hold figures at FF.

2. Hand-off views
=================

2.1 Views
---------

``make views`` builds every view from the final databases of both levels
(``$(TOP_BUILD)/final`` and ``$(TILE_BUILD)/final``, with the tile's Liberty
views from ``$(TILE_BUILD)/views``) into one folder, ``build/views`` unless
``VIEWS_OUT`` names another. Work files and logs go to ``$(VIEWS_OUT)_work``.
No view is kept in the repository. The views are listed in the table below.

========================  =====================================================
File                      Content
========================  =====================================================
``stx_top.gds``           the top with the tile layout merged in, as sign-off
                          judges it (the top's final stream, copied); the SRAM
                          cells are empty, since the kit has no SRAM layout
``stx_top.lef``           abstract: outline, 324 signal pins, VDD and VSS on
                          M8 and M9, obstructions on M1 to M7
``stx_top_slow.lib``      late timing model at SS, functional mode
``stx_top_typical.lib``   late timing model at TT, functional mode
``stx_top_fast.lib``      late timing model at FF, functional mode
``stx_top_*_early.lib``   early timing model of each corner (section 2.4)
``stx_top.v``             final netlist of the top, with scan; it instantiates
                          ``stx_tile`` eight times
``stx_tile.v``            final netlist of the tile, with scan
``stx_top_slow.spef``     top parasitics, for the SS timing corner
``stx_top_fast.spef``     top parasitics, for the FF timing corner
``stx_tile_slow.spef``    tile parasitics, for the SS timing corner
``stx_tile_fast.spef``    tile parasitics, for the FF timing corner
``stx_top.func.sdc``      functional-mode constraints, standalone
``stx_top.shift.sdc``     scan-shift constraints, standalone
========================  =====================================================

Each Liberty corner is written in an OpenROAD session of its own,
because with several corners loaded every view gets the slow delays. The
session writes a late and an early view of the corner, which section 2.4
describes. The SRAMs have a typical view only, which stands in at every
corner (section 9).

The kit has one extraction rule set. Each level is extracted once from its
final database, and the file is written under the names of both timing
corners, which is how the flat timing script takes them::

   python3 scripts/flat_timing.py --out FOLDER \
       --top-netlist build/views/stx_top.v --top-spef 'build/views/stx_top_{corner}.spef' \
       --tile-netlist build/views/stx_tile.v --tile-spef 'build/views/stx_tile_{corner}.spef'

Each tile copy takes the tile's SPEF with ``read_spef -path u_tileN``.

2.2 Constraints
---------------

The project's constraints are written for its own flow:
``constraints/stx_top.func.sdc`` and ``constraints/stx_top.shift.sdc`` set
a mode variable and source ``constraints/stx_top.common.tcl``, which counts
the port delays from a procedure of the sign-off tool's SDC library. The two standalone
files are generated from them by ``scripts/expand_sdc.tcl``, which runs the
sourced files with every SDC command recorded and every branch, loop and
variable resolved. Each file contains plain SDC commands and no ``source``,
procedure or variable, and its banner names the generator. Times are in ps
and loads in fF.

The port delays count from the clock arrival at one register clock pin, the
one nearest the mean arrival of the clock's registers at every corner
(``-reference_pin``). That pin is chosen on the final netlist by the
original constraints in an OpenSTA session, so the standalone files belong
to the netlist they were generated with and must be regenerated with it.

2.3 Read-back checks
--------------------

``make views-check`` reads every view back as the chip would, and
``make views-test`` shows that each check fails on a spoilt view and passes
on the good one (``tests/views/run.sh``). The checks are listed in the
table below.

==============  ===============================================================
Check           What is read and compared
==============  ===============================================================
link            the top netlist links in OpenROAD on the ASAP7 technology and
                cell LEFs, the SRAM LEFs and the tile abstract, with eight tile
                copies; the top abstract links as a macro in a wrapper of the
                netlist's ports with no pin open; its pins and directions match
                the netlist's ports, VDD and VSS have pins on M8 and M9, and the
                obstructions cover M1 to M7 and nothing above
pins            ``scripts/check_pins.py`` reads the abstract with the
                technology LEF and checks the south-edge order against
                ``flow/pin_order.txt``
sdc             each standalone file reads alone in OpenSTA on the final
                netlist and SPEF (SS and FF) without a warning, and gives the
                same worst slack as the sourced original within 0.1 ps, by
                corner, path group and port
liberty         the late and early Liberty views of each corner load in OpenSTA,
                every signal input carries a max_transition that its check
                tables reach and every output a max_capacitance, and no early
                clock-to-output arc is later than the late one; both views
                together then time the boundary of the tile and of the top,
                port by port, against the tile's netlist and the flat top
                netlist with their SPEF at the same corner, all with the 5%
                derates; with each port at its view's limit, no cell on the
                port's net passes its own slew or load limit
==============  ===============================================================

For the Liberty check both sides get the same port constraints: the
functional clocks and uncertainty, a BUFx4 driver on the data inputs,
4 fF on the outputs and port delays of 0 against the clock at its port, so
that each figure is the block's own share of the port path. The views are
timed as a parent times them, with the late view for setup and the early
view for hold, and with the derates set on the block's cell. A view may
show no more slack than the netlist on any port, and at most 4 ps less.
Most of that allowance is taken by input hold, since the early view counts
only half of each input's wire into the pin's capacitance (section 2.4).

The views of release 1.0 were built and read back in run S13 (the top of
run P5, the tile of run T5). The standalone constraints gave the worst
slack of the sourced originals at SS and FF with no difference in any path
group or port (1,312 figures a mode), for example -12.5 ps of setup at SS
and +4.2 ps of hold at FF in the functional mode. Those Liberty views were
written by ``write_timing_model`` alone, without derates and with one
clock-to-output arc, and a check of that release held them to the netlist
timed without derates. They differed from the netlist as shown in the
table below, where a positive figure means that the view shows more slack
than the netlist (the largest difference over the ports of each kind).

======  =============  =====  ==============  ==================
Corner  Port check     Ports  View less       View less
                              netlist (ps)    sign-off (ps)
======  =============  =====  ==============  ==================
SS      input setup    139    -1.6            +34.3
SS      input hold     139    +1.7            +36.4
SS      output setup   100    +0.2            +31.3
SS      output hold    100    +16.0           +46.1
TT      input setup    139    -1.1            +26.8
TT      input hold     139    +1.1            +28.4
TT      output setup   100    +0.2            +24.5
TT      output hold    100    +12.2           +35.8
FF      input setup    139    -0.8            +22.7
FF      input hold     139    +0.9            +24.1
FF      output setup   100    +0.2            +20.7
FF      output hold    100    +9.7            +29.6
======  =============  =====  ==============  ==================

A chip that holds views of release 1.0 must keep, on each port path of
``stx_top``, a margin of at least the last column for its kind and corner,
or time the block from its netlists and SPEF (section 2.1).

2.4 Liberty views
-----------------

Each corner has two views of the block's one cell, the late view
(``stx_top_slow.lib``, and ``stx_tile_slow.lib`` for the tile) and the
early view (``stx_top_slow_early.lib``). A tool that takes a library for
each analysis reads the late view for setup and the early view for hold,
as OpenSTA does with ``read_liberty -max`` and ``read_liberty -min``. The
two views differ in their clock-to-output arcs and in the capacitance of
their inputs.

The views are written by ``flow/views/timing_model.tcl``, which the view
scripts of both levels share. ``write_timing_model`` gives the frame of
the cell, its pins and clock tree arcs. Its timing arcs leave
``set_timing_derate`` out (it writes the same file with and without the
derates), give each output one clock-to-output arc, the late one, and give
each input scalar checks taken at one input slew. The script replaces these
figures with ones timed in the same session with the block's derates on,
as the table below lists.

=======================  =====================================  ===========================
Figure                   Late view                              Early view
=======================  =====================================  ===========================
input setup and hold     the block's derated check, as a table  as the late view
                         over the input slew from 5 ps to the
                         pin's max_transition
clock to output          the latest derated arrival, divided    the earliest derated
                         by 1.05                                arrival, divided by 0.95
output transition        the slowest                            the fastest
input capacitance        the larger edge, with the whole wire   the smaller edge, with half
                         to the first cells                     that wire
output capacitance       none, the tables count the load        as the late view
                         outside the block
=======================  =====================================  ===========================

Each table is timed at its index points and at the midpoints between
them. Every value is then moved, towards the pessimistic side, so that
the timer's straight line between two points is no better than the
figure at their midpoint, and by a further 0.25 ps. The parasitics are
read again after each change of the output load, because a net's reduced
model does not follow a later ``set_load``.

The views leave to the parent the derate of the block's cell. The top
derates every cell, the tile's cell included, by 1.05 late and 0.95 early
with ``-cell_delay`` (``constraints/stx_top.common.tcl``), and the chip is
expected to do the same to ``stx_top``. That derate brings each
clock-to-output arc back to the block's derated arrival, so these arcs
carry none of their own. It does not act on setup and hold checks, so the
input checks carry the block's derates inside. No arc is thus derated
twice or left without a derate. The top's arcs keep the 10% derate of the
SRAMs (section 9), as only the 5% common to all cells is divided out. A
chip that derates the block's cell by other factors must scale the
clock-to-output arcs by the ratio.

Every signal input carries a ``max_transition`` and every output a
``max_capacitance``, so that a parent's repair keeps its edges and loads
within what the block's port cells were characterized for. The figures are
given in the table below. They are the same at every corner, since the
slow corner binds.

==========  ==========================  ==========================  =====================
Level       max_transition, data (ps)   max_transition, clock (ps)  max_capacitance (fF)
==========  ==========================  ==========================  =====================
stx_tile    300                         250                         30
stx_top     200                         150                         30
==========  ==========================  ==========================  =====================

The tile's figures were taken at SS on its clock-tree database with
placement parasitics. Every data input of the tile drives a hold buffer
(``HB4xp67``) or, for ``scan_en``, a ``BUFx16f``, whose input limit in the
kit is 320 ps, the top of its tables. The wire between the pin and that
cell adds at most 2.2 ps, so 300 ps leaves room for the routed wire. The
clock pin's wire to its first buffer adds 31.7 ps, and the clock pin gets
250 ps. A slower edge also costs the tile's input paths time, which the
check tables carry to the top's timing. At 300 ps most inputs still meet
the tile's own 40% share of the period at SS, but four inputs that fan out
across the tile do not (``rst`` from 80 ps, ``scan_en`` from 130 ps,
``rs_we`` from 180 ps and ``iss_valid`` from 240 ps). At TT every input
meets its share up to 300 ps. Each output of the tile is driven by a
``BUFx2``, and the slowest of them, with the longest wire to its pin,
reaches the kit's 320 ps limit at about 37 fF of outside load at SS.

The top's figures follow the same rule. They were taken on a trial top at
its clock-tree stage, where the scan inputs reach their first repeaters
over wires that add up to 120 ps and the clock pins reach their root
buffers over wires that add up to 160 ps. ``make views-check`` holds both
levels' figures to their netlists (section 2.3).

The top's own flow reads the tile's late view with ``-max`` and the early
view with ``-min`` at each corner (``flow/stx_top/libraries.tcl``).
Synthesis reads the late view alone, which serves for mapping.

The sign-off command takes one Liberty file for each corner of a macro
(``lib = { slow, typical, fast }``, by role or corner name, in its
``[[macro]]`` entry) and has no entry for an early view. It therefore
times the top with the tile's late views in both analyses, and its hold
figures on paths that start at a tile output count the late
clock-to-output arc under the early derate. On the tile's clock-tree
database with placement parasitics this makes them up to 30 ps optimistic
at SS and up to 15 ps at FF. Flat timing (``make flat-timing``) judges
those paths from the netlists.

3. Clocks
=========

The two clocks are asynchronous to each other. Either may run slower than
its rated frequency, in any ratio to the other. The clocks are given in the
table below.

=============  ==================  =================  ===================
Clock          Functional period   Scan shift period  Setup uncertainty
=============  ==================  =================  ===================
``comp_clk``   833 ps (1.2 GHz)    5,000 ps           25 ps
``fab_clk``    1,666 ps (600 MHz)  5,000 ps           50 ps
=============  ==================  =================  ===================

The hold uncertainty is 8 ps on both clocks. Both clock trees are built
inside the block, so the chip sees the insertion delay of each clock
port. In run P3 the mean arrival at the compute registers was 556.4 ps at
SS at the clock-tree stage, with the tiles' clock pins at 288.8 to 351.2 ps
and the SRAM clock pins at 593.8 to 686.7 ps. Sign-off of that layout (run
S8) reported a clock skew of 108.9 ps and a latency of 460.6 ps. The
Liberty views give each clock port its minimum and maximum insertion delay
(``min_clock_tree_path`` and ``max_clock_tree_path``).

The block's crossings are synchronized inside it, and its constraints bound
each of them by ``set_max_delay`` to 833 ps with no hold check
(``constraints/stx_top.common.tcl``). The bounded crossings are the two
reset flags, the queue's Gray pointers, the bridge's request and
acknowledge toggles, and the fields that the bridge holds with them
(``br_addr``, ``br_write``, ``br_size``, ``br_wdata``, ``br_rdata`` and
``br_err``). The chip must keep these bounds. If it declares the two clocks
unrelated, it must do so with false paths that leave out these crossings,
never with ``set_clock_groups``, which would take them out of timing.

4. Resets
=========

``comp_rst_n`` and ``fab_rst_n`` are asynchronous, active low and
independent. They may be asserted at any time and in any order. Each is
taken into a two-flop synchronizer and then two plain flops. The
synchronized reset rises at the second edge after the pin falls, so
registers take their reset values at the third edge. A beat or an AHB
transfer presented at the first or second edge has no effect, and a stixel
word presented before the third edge may still be accepted there. The
synchronized reset falls at the fourth edge after the pin rises, so the
fifth edge is the first at which the domain acts on its inputs. The one
exception is an AHB address phase taken at the fourth fabric edge after
``fab_rst_n`` rises, which is held with ``ahb_hreadyout`` low and completed
after the release. Each domain's reset reaches the other domain as a flag,
through a plain two-flop synchronizer that the receiving domain's reset
does not clear.

Each reset must be held low for the longer of 24 fabric cycles and 48
compute cycles, which is 40 ns at the rated frequencies. This covers the
reset pipeline, the other domain's flag synchronizer and one return trip
through the register bridge. An AHB access taken at the first fabric edge
after ``comp_rst_n`` rises ends with ERROR and has no effect.

The reset pins are timed by a bound of 833 ps from the pin to every
register it reaches, with no hold or removal check. In scan mode
(``scan_mode`` high) the pins reach the registers directly, past the
synchronizers, and must then be held steady while the chains shift.

5. Column stream credits
========================

The column stream is credit based. The sender may present one beat
(``col_valid`` high for one cycle) for each credit it holds, and gains one
credit for each cycle in which ``col_credit`` is high. The block buffers 8
beats. After the compute reset is released it returns 8 credits in 8
consecutive cycles, and then one for each beat that it has taken out of its
buffer.

The sender must clear its credit count while ``comp_rst_n`` is low and send
only on credits returned after the reset. The block ignores ``col_valid``
during the compute reset, and after it discards beats, returning their
credits, until a beat with ``col_sof``. A beat that arrives while the beats
taken and not yet consumed fill the buffer is dropped at the port, and it
changes nothing but STATUS.OVERFLOW.

6. Port budgets
===============

The budgets are the external delays of the standalone SDC, counted from the
clock arrival at the reference register (section 2.2). An input budget is
the time after the clock edge that the chip takes before the data reaches
the pin, and an output budget is the time that the chip needs after the
pin, before the capturing edge. Every minimum delay is 0. Inputs are timed
with a BUFx4_ASAP7_75t_R driver and outputs with a 4 fF load. The budgets
by interface are given in the table below.

=====================  ==========================================  =========  ==============  ==========
Interface              Ports                                       Clock      Functional      Scan shift
=====================  ==========================================  =========  ==============  ==========
column stream in       ``col_valid``, ``col_sof``, ``col_eoc``,    comp_clk   375 ps          2,000 ps
                       ``col_data``
column credit out      ``col_credit``                              comp_clk   330 ps          2,000 ps
stixel stream out      ``stx_valid``, ``stx_data``                 fab_clk    750 ps          2,000 ps
stixel ready in        ``stx_ready``                               fab_clk    666.4 ps        2,000 ps
AHB-Lite in            ``ahb_hsel``, ``ahb_haddr``,                fab_clk    910 ps          2,000 ps
                       ``ahb_htrans``, ``ahb_hwrite``,
                       ``ahb_hsize``, ``ahb_hwdata``,
                       ``ahb_hready``
AHB-Lite out           ``ahb_hreadyout``, ``ahb_hresp``,           fab_clk    830 ps          2,000 ps
                       ``ahb_hrdata``
scan in, chains 0-15   ``scan_in[15:0]``, ``scan_en``,             comp_clk   333.2 ps        2,000 ps
                       ``scan_mode``
scan out, chains 0-15  ``scan_out[15:0]``                          comp_clk   false path      2,000 ps
scan in, chain 16      ``scan_in[16]``                             fab_clk    666.4 ps        2,000 ps
scan out, chain 16     ``scan_out[16]``                            fab_clk    false path      2,000 ps
=====================  ==========================================  =========  ==============  ==========

Budgets that the specification does not name keep 40% of their clock
period. In functional mode every ``scan_out`` port is a false path:
``scan_out`` is defined only while ``scan_mode`` is high, and the tester
samples it only in scan shift, so no capture of these ports exists in that
mode. In functional mode ``scan_en`` and ``scan_mode`` are held at 0 by case
analysis.

7. Test
=======

Scan is full at both levels, with SDFH scan flops everywhere except the
four asynchronous flops of the two reset synchronizers. The chains are
given in the table below (scan flush of the final netlist of run P5 in
S13, no bit wrong).

==========  =========  =======================================  ==============
Chains      Clock      Path                                     Length (flops)
==========  =========  =======================================  ==============
0 to 15     comp_clk   ``scan_in[n]``, top flops, then scan     3,567 to 3,585
                       input ``n mod 2`` of tile ``n/2``,
                       whose chain ends at ``scan_out[n]``
16          fab_clk    ``scan_in[16]`` to ``scan_out[16]``      207
==========  =========  =======================================  ==============

Each tile chain holds 2,839 flops. A chain passes its input unchanged: SDFH
shifts through QN, and an inverter or buffer at the end of each chain
restores the polarity. Chains stay within one clock domain, so no lockup
latch is needed.

Shift runs at 200 MHz on both clocks, with ``scan_mode`` and ``scan_en``
high. ``scan_mode`` high bypasses the reset synchronizers and holds every
SRAM enable low. Capture is with ``scan_en`` low and ``scan_mode`` high.
The clock gates are ICGx1 cells whose SE input is ``scan_en``.

8. Power
========

The block is fed on its M9 straps from the package's bump map, which the
drop analysis assumes. Its bumps of 16 um stand on a grid of 38.88 by
50.4 um, VDD and VSS in a checkerboard (``flow/stx_top/power_sources.py``).
Each bump's pad joins every M9 strap of its net that lies wholly under it,
along the whole 16 um that it covers. The M8 and M9 straps are 1.6 um wide,
and each net repeats every 6.48 um on both layers.

The static drop budget of 2% of the supply is split between the levels,
since the two add. The drops measured on the present databases are given
in the table below.

=========  ======  ===========================================  =========
Level      Share   Measured                                     Run
=========  ======  ===========================================  =========
top        1.5%    VDD 1.156% (8.09 mV), VSS 1.489% (10.4 mV),  S23
                   both at ``u_sram_queue.u_macro``
tile       0.5%    VDD 0.41% (2.9 mV), VSS 0.30%                S18
sum        2%      VDD 1.570%, VSS 1.785%                       S18, S23
=========  ======  ===========================================  =========

The sum adds the worst figure of each level by rail, so it bounds the
drop at any point (``make ir-sum`` on the reports of runs S18 and S23).
The tile's worst point need not lie under the top's.

The top's drop was computed with each SRAM macro drawing 1.5 mW. The
power of the top at sign-off was 192.9 mW (run S23). Release 1.0's top
(run S13) was judged with bump rows 43.2 um apart and missed the VSS share
(1.51%).

9. Estimates
============

The SRAMs have a typical Liberty view only, which stands in at SS and FF
under a derate of 10%, twice the derate of the cells. Every figure that
includes an SRAM arc is therefore an estimate: the slack of paths to and
from the SRAMs at SS and FF, the arcs of the SS and FF Liberty views that
pass through an SRAM, the power (192.0 mW, run S13) and the drop at the
SRAMs (run S13, with 1.5 mW assumed for each macro).

10. Open items and limits of the checks
=======================================

The items below are open or were not checked.

- The GDS is a copy of the top's final stream and was not read back here.
  DRC and LVS pass on the final GDS of run P5 (run S13).
- The Liberty views model functional mode only. Scan shift is timed from
  the netlist, the SPEF and ``stx_top.shift.sdc``, and the scan ports carry
  no arcs in the views.
- The reset ports are not compared between the Liberty views and the
  netlist, and their arcs are those of ``write_timing_model``, without
  derates.
- The views are written with an ideal edge at each clock pin, so their arcs
  do not follow the slew of the clock that the parent drives in.
- The top of release 1.0 was built on tile views without input slew
  limits. In it 500 of the 3,928 tile inputs see an edge over the cells'
  320 ps limit (up to 878 ps), and flat timing of run P5 counts 501 pins
  over their limit at SS, most of them the hold buffers behind those
  inputs, and finds -76.1 ps of setup into ``u_tile7``. The limits of
  section 2.4 act only on a top rebuilt from placement on the present
  views.
- The sign-off command times the top with the tile's late views for hold
  as well (section 2.4).
- The standalone constraints were compared at SS and FF, not at TT.
- The abstract carries no antenna data.
- The top is not signed off (runs S13 and R13): setup misses by 12.5 ps on
  one path from a prefix SRAM to the hub, and the VSS drop is 1.508%
  against the top's 1.5% share.
