..
   ==========================================================================
   spec.rst: Porphyry-STX specification
   ==========================================================================

############################
Porphyry-STX specification
############################

1. Design
=========

Porphyry-STX is the multi-layer stixel extractor of a front stereo-camera
ECU. It turns each 256-row column of a 960-column disparity and
semantic-score map into a list of stixels. Each stixel carries a start row,
an end row, a class and a mean disparity. The segmentation is found by exact
dynamic programming over every start and end row, with transition priors
between ground, object and sky and a programmable maximum segment height.

The block is implemented on ASAP7 as one top level, ``stx_top``, holding ten
SRAM macros and eight instances of one hardened segment-cost tile,
``stx_tile``. The compute clock ``comp_clk`` runs at 1.2 GHz and the fabric
clock ``fab_clk`` at 600 MHz, asynchronous to it. There is one extractor per
ECU.

The Python reference model (``model/stx_model.py``) is the executable form of
sections 2 to 4. The RTL is bit-exact against it.

1.1 Units
---------

The units are listed in the table below.

========================  ===========  ===============================================
Unit                      Clock        Function
========================  ===========  ===============================================
``stx_feeder``            comp         takes the column stream, forms row quantities,
                                       accumulates prefix sums, writes prefix tables,
                                       owns the ground table and the settings banks
``stx_tile`` (x8)         comp         evaluates one start row per cycle for six
                                       classes, keeps the running minimum, holds the
                                       row state of its eighth of the rows
``stx_hub``               comp         issues prefix words, holds the end word,
                                       reduces the eight candidates, applies the
                                       transitions, returns row state, writes
                                       backtrack records
``stx_backtrack``         comp         walks the previous column's records from the
                                       top row
``stx_writer``            comp         forms stixel words and writes the queue
``stx_regs``              comp         register file, compute side of the bridge
``stx_ahb``               fab          AHB-Lite slave, fabric side of the bridge
``stx_queue``             comp, fab    two-clock stixel queue
``stx_sram_*``            macro        SRAM wrappers
``stx_icg``               gate         clock-gate wrapper (ICGx1)
``stx_sync``              any          two-flop synchronizer
``stx_rst_sync``          any          reset synchronizer
========================  ===========  ===============================================

2. Formats
==========

2.1 Cell and beat
-----------------

A beat of the column stream carries two cells. The low half
(``col_data[63:0]``) holds row 2k and the high half (``col_data[127:64]``)
holds row 2k+1, where k is the beat number within the column (0 to 127).
Rows are numbered from 0 at the bottom of the image to 255 at the top.

Each 64-bit half holds one cell as follows.

=========  =====================================================
Bits       Field
=========  =====================================================
[10:0]     disparity d, unsigned 7.4 fixed point
[11]       valid
[41:12]    six 5-bit negative log-probabilities, class c at
           [12+5c +: 5]
[63:42]    reserved, ignored
=========  =====================================================

2.2 Row quantities
------------------

The feeder forms the following quantities for row r, where g is bits [10:0]
of ground-table word r (an expected ground disparity in 7.4).

=========  ===============================================  ======
Quantity   Value                                            Bits
=========  ===============================================  ======
s_c        score of class c                                 5
n          valid                                            1
sd         valid ? d : 0                                    11
sq         valid ? d*d : 0                                  22
rg         valid ? min(floor(abs(d - g) / 4), 255) : 0      8
rs         valid ? min(floor(d / 4), 255) : 0               8
=========  ===============================================  ======

2.3 Prefix entry
----------------

P[r] is the exclusive prefix of the row quantities over rows 0 to r-1, so
P[0] = 0 and a segment from start row u to end row v uses P[v+1] - P[u]. An
entry is 168 bits wide, with the fields below. No field overflows at
ROWS = 256.

=============  ===========  ======================================
Bits           Field        Content
=============  ===========  ======================================
[13c+12:13c]   S_c          sum of s_c, c = 0 to 5
[86:78]        N            valid count
[105:87]       SD           disparity sum
[135:106]      SQ           squared disparity sum (exact)
[151:136]      G            ground residual sum
[167:152]      K            sky residual sum
=============  ===========  ======================================

Prefix word w of a column holds P[8w] to P[8w+7], entry j at bits
[168j +: 168]. P[256], the column total, has no word and is held in a
register for each column slot.

2.4 Candidate, row state and record
-----------------------------------

The candidate bus of a tile carries, for class c at bits [28c +: 28], a
20-bit cost in [19:0] and an 8-bit start row in [27:20]. The row state E[r]
is six 20-bit costs, class c at [20c +: 20].

The backtrack record of end row v is laid out as follows.

===========  ================================================
Bits         Field
===========  ================================================
[11c+7:11c]  best start row of class c for end row v
[11c+10:     predecessor class of E[v+1][c] (0 at v = 255)
11c+8]
[68:66]      lowest-cost class of the top row (record 255 only,
             else 0)
[87:69]      SD of P[v+1]
[96:88]      N of P[v+1]
[127:97]     zero
===========  ================================================

2.5 Stixel word
---------------

Each stixel leaves the block as one 64-bit word.

=========  ===================================================
Bits       Field
=========  ===================================================
[7:0]      start row u
[15:8]     end row v
[18:16]    class
[29:19]    mean disparity, 7.4
[38:30]    valid count of the segment
[48:39]    column index within the frame
[49]       last stixel of the column (u = 0)
[63:50]    zero
=========  ===================================================

Stixels of a column leave from the top down, so the first has v = 255 and
the last has u = 0. Columns leave in the order they arrived.

3. Recursion
============

3.1 Reciprocals
---------------

The reciprocal of a count N (0 to 256) at F fraction bits is
R_F(N) = round(2^F / N), computed as floor((2^F + floor(N/2)) / N), with
R_F(0) = 0. Costs use F = 16 (17 bits, R_16(1) = 65536) and the mean
disparity uses F = 24 (25 bits). No N in the range gives an exact half, so
the rounding needs no tie rule.

3.2 Data cost
-------------

For a segment from u to v let Q = P[v+1] - P[u], field by field. The object
term is computed as follows.

1. W = N * SQ - SD * SD, as a signed number (N times the squared deviation
   sum, exact).
2. O = 0 if W <= 0, else floor(W * R_16(N) / 2^22).

The term for class c depends on its kind: G for ground, O for object, K for
sky. The data cost is D_c = min(S_c + term, 2^20 - 2).

W is formed before the division by N, so a flat segment gives exactly zero
and no rounded reciprocal can make the variance negative. The clamp at zero
is kept for the signed form. Forming SQ - SD * SD * R_16(N) / 2^16 instead
would leave flat segments up to 29,616 above zero (245 rows at 127.9375 px),
because R_16(N) rounds down for 143 of the counts.

3.3 Costs, masking and minimum
------------------------------

Legal costs saturate at COST_SAT = 2^20 - 2. The value COST_MASK = 2^20 - 1
marks a masked start row and loses every comparison.

The effective maximum height is H = 1 if HMAX = 0, ROWS if HMAX > ROWS,
else HMAX. A start row u is legal for end row v when u <= v and
v - u + 1 <= H. The candidate cost of a legal start row is

   C[u][v][c] = min(E[u][c] + D_c(u, v), COST_SAT)

and that of an illegal one is COST_MASK.

cost[v][c] is the minimum of C[u][v][c] over all u, with the start row that
gave it. Ties go to the lower start row, at every level of the tile's
running minimum and of the hub's reduction.

3.4 Transitions
---------------

Each class has a kind (CLASS_KIND register): 0 ground, 1 object, 2 sky. The
value 3 acts as object. The transition prior TRANS[a][b] applies when a
segment of kind a lies directly below one of kind b. For v < ROWS - 1,

   E[v+1][c] = min over c' of min(cost[v][c'] + TRANS[kind c'][kind c], COST_SAT)

and the c' that gave it is the predecessor class. Ties go to the lower c'.
E[0][c] is START_PRIOR[c] for every column.

At v = ROWS - 1 no row state is formed. The class with the lowest
cost[ROWS-1][c] (the lower class on ties) is the class of the top stixel.

3.5 Backtracking
----------------

The walk starts at v = ROWS - 1 with the top stixel's class c. The stixel is
(u, v, c) with u the best start row of class c for end row v. If u = 0 the
column is finished. Otherwise the next stixel ends at v = u - 1 and has the
predecessor class stored for class c in record u - 1.

3.6 Mean disparity
------------------

For a stixel from u to v, SDs = SD(P[v+1]) - SD(P[u]) and Ns = N(P[v+1]) -
N(P[u]). The mean is 0 if Ns = 0, else
min(floor((SDs * R_24(Ns) + 2^23) / 2^24), 2047).

4. Schedule and throughput
==========================

4.1 Issue order
---------------

Tile k evaluates the start rows u with u mod 8 = k. For end row v the hub
issues prefix words 0 to floor(v/8) in ascending order, one a cycle, with
the end prefix P[v+1] and a mask bit for each tile. Start rows outside the
height window are masked, not skipped, so the schedule does not depend on
HMAX.

The end prefix comes from an end-word register in the hub. It is loaded from
word 0 before end row 0 and from word (v+1)/8 before each end row v with
v mod 8 = 7. At v = ROWS - 1 it comes from the slot's column total.

4.2 Turnaround
--------------

The last word of end row v+1 holds start row v+1, which needs E[v+1]. The
turnaround runs from the cycle in which a tile's running minimum takes the
last candidate of end row v to the cycle in which E[v+1] can be added to a
candidate of end row v+1. It is at most 12 cycles. The hub issues the last
word of end row v+1 no earlier than TURNAROUND cycles after the last word of
end row v.

The budget is shown below.

===================================================  ======
Stage                                                Cycles
===================================================  ======
tile output port register                            1
wire stage into the spine                            1
spine-edge register in the half hub                  1
4-to-1 reduction in each half, then 2-to-1           2
transition adds, 6-way minimum with its argument     2
hub output register                                  1
wire stage out to the tile                           1
tile input port register, bypass into the E adder    1
total (TURNAROUND)                                   10
spare                                                2
===================================================  ======

4.3 SRAM port order
-------------------

The prefix macros are single-port. A feeder write takes the port first, and
the issue stalls for that cycle. End-word loads take one issue cycle each.
The backtracker reads only the backtrack tables, which hold the disparity
sum and valid count of P[v+1] in each record, so it never needs the prefix
port.

A column slot is written by the feeder, then read by the issue, and is free
for the feeder again once the issue of that column has ended. The two
backtrack tables alternate by column. The hub starts a column only when its
backtrack table has been walked and its previous column's last record has
been written.

4.4 Cycle count
---------------

The cycle count of one column at ROWS = 256 with a turnaround of T cycles is
as follows.

=============================================  ===========
Part                                           Cycles
=============================================  ===========
candidate words, 8 times the sum of 1 to 32    4,224
waits in end rows with fewer than T words      8 (T-1)T/2
end-word loads                                 32
feeder writes                                  32
column change (pipeline drain)                 about T + 8
=============================================  ===========

5. Settings
===========

The settings are HMAX, CLASS_KIND, START_PRIOR0 to 5 and TRANS. The register
block holds the live values. When the first beat of a column is registered
at the port, the live values are captured. When the feeder starts that
column they are copied into the shadow bank of its prefix slot, and the
whole column is computed with that bank.

A settings write whose AHB response has completed before the first beat of
a column is presented applies to that column. One whose address phase
starts after that beat is registered applies to the next column at the
earliest.

6. Clocks and resets
====================

6.1 Clocks
----------

The clocks are given in the table below.

=============  =========  =============================================
Clock          Period     Use
=============  =========  =============================================
``comp_clk``   833 ps     feeder, tiles, hub, backtracker, writer,
                          register file, queue write side
``fab_clk``    1,666 ps   AHB-Lite slave, queue read side, stixel port
=============  =========  =============================================

Either clock may run slower than its rated frequency, in any ratio to the
other.

6.2 Resets
----------

``comp_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each is
asserted asynchronously into a two-flop synchronizer and then passes two
plain flops, so that every other flop sees a reset that is synchronous in
both directions. Each domain's synchronized reset also reaches the other
domain as a flag, through a plain two-flop synchronizer that the receiving
domain's reset does not clear.

The synchronized reset rises at the second edge after the pin falls, so
registers take their reset values at the third edge. A beat or an AHB
transfer presented at the first or second edge has no effect, and a stixel
word presented before the third edge may still be accepted there. The
synchronized reset falls at the fourth edge after the pin rises, so the
fifth edge is the first at which the domain acts on its inputs. The one
exception is an AHB address phase taken at the fourth fabric edge, which is
held and completed after the release (section 4.1 of the interface
document).

Each reset must be held low for the longer of 24 fabric cycles and 48
compute cycles, which is 40 ns at the rated frequencies. This covers the
reset pipeline, the other domain's flag synchronizer and one return trip
through the register bridge.

A compute reset alone clears every compute-side register, including the
settings, counters and columns in progress. The ground table keeps its
contents. The queue is flushed. Words of the queue may still be presented
until the flush reaches the fabric side, at most 2 compute cycles plus 3
fabric cycles after the pin falls, and a word already presented with
``stx_valid`` stays until it is accepted. While the compute domain is in
reset, every AHB access that the slave takes ends with ERROR and has no
effect; the slave takes accesses from the fourth fabric edge after
``fab_rst_n`` rises (interface document, section 4.1). An access taken that
meets the compute reset flag ends with a two-cycle ERROR, and has no effect
if it met the flag at its address phase or while it was held before its
request was sent. After release the feeder returns 8 credits in 8 consecutive cycles
and discards beats, returning their credits, until a beat with
``col_sof``.

A fabric reset alone clears the AHB slave and the queue's read side. The
compute side sees its flag, flushes the queue's write side and holds the
queue full until release, so the writer waits and no stixel is lost beyond
those in the queue. Computation continues.

Section 5 of the interface document gives what each port does around reset.

7. Internal interfaces
======================

All compute-domain units take ``clk`` (``comp_clk``) and ``rst``, the
synchronous active-high reset from ``stx_rst_sync``. Port lists are those in
``rtl/stx_top.sv``.

7.1 Tile
--------

The hub presents one issue a cycle at the tile inputs: ``iss_valid``,
``iss_first`` (first word of an end row), ``iss_last`` (last word),
``iss_mask``, ``iss_start`` (start row u), ``iss_kind`` (CLASS_KIND of the
column), ``iss_end`` (P[v+1]) and ``iss_prefix`` (P[u], straight from the
prefix macros). The tile registers all of them at its input.

The candidate of an issue reaches the add stage (E adder and running
minimum, one stage) a fixed number of cycles later. ``iss_first`` loads the
running minimum with the candidate unconditionally, later candidates replace
it only when strictly lower. One cycle after the add stage of an
``iss_last`` candidate, ``cand_valid`` is high for one cycle with the six
minima on ``cand_data``. The tile reads E[u] from entry u/8 of its row
state.

A row-state write presented on ``rs_we``, ``rs_index`` and ``rs_data`` in
cycle t is registered at the tile input and is used by a candidate whose add
stage is in cycle t+1 or later (bypass, then the stored entry). Row-state
entries are clock gated, one ``stx_icg`` for each entry.

7.2 Hub
-------

The hub sequences end rows as in section 4, with the turnaround of
section 4.2. It drives the prefix macros (``pmem_*``), giving the feeder's
write (``pf_we``, ``pf_waddr``) priority over its own reads. Read data
appears one cycle after the read on ``pmem_rdata``, and the hub presents the
issue controls in that cycle.

Before the first issue of a column the hub writes E[0] = START_PRIOR into
entry 0 of tile 0. For v < 255 it writes E[v+1] into entry (v+1)/8 of tile
(v+1) mod 8. It writes record v of the column into backtrack table
(column number mod 2) with ``rec_we``, and after record 255 pulses
``col_done`` with the table and the column index. It takes the oldest full
slot (``slot_full``), starting only when ``bt_busy`` of its table is low and
its previous column's last record is written, and pulses ``slot_release``
when the slot's last issue has been read.

7.3 Feeder
----------

The feeder registers the stream at the port, passes it north through two
pipeline registers and buffers 8 beats. It processes one row a cycle, reads
the ground table for that row and accumulates P. It writes prefix word w of
slot s at address 32s + w once P[8w+7] is known, and after row 255 stores
P[256] as ``slot_total`` and sets ``slot_full[s]``. Columns fill slots 0
and 1 alternately. A column starts only when its slot is free.

It owns the ground-table macro. Register-block ground accesses
(``gnd_req``) are done in one cycle when no frame is in the feeder and answered
with ``gnd_done``, or refused with ``gnd_done`` and ``gnd_err``.

7.4 Backtracker and writer
--------------------------

The backtracker owns both backtrack macros, takes the hub's record writes to
the table that it is not reading, and walks a table after ``col_done``
(section 3.5), one record read a stixel. ``bt_busy[m]`` is high from
``col_done`` for table m until its walk has ended. It passes each segment to
the writer by valid/ready. The writer forms the stixel word (section 3.6)
and writes it into the queue when ``q_full`` is low.

7.5 Queue
---------

The queue is a 64-word FIFO on the register-file macro with 7-bit Gray
pointers. Each pointer crosses through three flops, one more than the reset
flag of its writer's domain, so the flag arrives first. The write side
reports full during its own reset and while ``w_other_rst`` is high, and
clears its pointers when ``w_other_rst`` is high. The read side clears its
pointers when ``r_other_rst`` is high, and keeps a word already presented at
the port until it is accepted.

7.6 Register bridge
-------------------

The fabric side captures an access, holds ``br_addr``, ``br_write``,
``br_size`` and ``br_wdata`` (never reset) and toggles ``br_req``. The
compute side synchronizes ``br_req`` through four flops, two more than the
fabric reset flag, performs the access in one cycle, and toggles ``br_ack``
with ``br_rdata`` and ``br_err`` held. The fabric side synchronizes
``br_ack`` through four flops, two more than the compute reset flag.

Each side resets its toggles and its record of the other side's last toggle
to 0 on its own reset and while the other domain's reset flag is high. The
fabric side answers ERROR to every access it takes that meets the compute
reset flag between its address phase and its response.

8. Test, floorplan and power
============================

8.1 Test
--------

Scan is full at both levels. Every flop except the four asynchronous flops
of the two reset synchronizers is an SDFH scan flop. Chains stay within one
clock domain, so no lockup latch is needed. The tile has two chains of
2,839 flops, and the top stitches 17: 16 on ``comp_clk``, each threading one
tile chain, and one on ``fab_clk``. Clock gates are ICGx1 cells with SE on
``scan_en``. ``scan_mode`` bypasses the reset synchronizers and holds every
SRAM enable low. Shift runs at 200 MHz.

8.2 Floorplan
-------------

The tile is 107.73 by 71.82 um (1.5:1), sized from its synthesized cell
area with scan flops at 58% utilization, with every pin on its west edge
and routing on M1 to M6. The top is 383.62 by 307.02 um (1.25:1) with the
long edge south, two columns of four tiles with 5.94 um channels, and the
prefix macros back to back on the spine. The floorplan document derives
both outlines and counts the routing tracks at every macro and channel
edge.

8.3 Power
---------

The tile carries M6 straps every 6.48 um. The top's M8 and M9 straps are
1.6 um wide and repeat every 6.48 um. Its M7 straps are 0.544 um wide and
stand in VDD-VSS pairs 0.5 um apart, one pair every 12.96 um, centred
modulo that pitch midway between the centres of the two tile columns.

The static drop budget of 2% per rail is split into 0.5% for the tile and
1.5% for the top, since the two add. Each SRAM macro is taken to draw
1.5 mW.
