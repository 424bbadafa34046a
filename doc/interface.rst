..
   ==========================================================================
   interface.rst: ports, registers and port behaviour
   ==========================================================================

##########################
Porphyry-STX interface
##########################

1. Ports
========

Every port is on the south edge, in the order of ``flow/pin_order.txt``.
Every input ends at a register and every output starts at one.

=================  ======  =========  ==================================================
Port               Dir     Clock      Function
=================  ======  =========  ==================================================
comp_clk           in                 compute clock, 1.2 GHz
comp_rst_n         in      async      compute reset, active low
fab_clk            in                 fabric clock, 600 MHz
fab_rst_n          in      async      fabric reset, active low
col_valid          in      comp       a beat is presented
col_sof            in      comp       first beat of a frame
col_eoc            in      comp       last beat of a column
col_data[127:0]    in      comp       two cells (section 2.1 of the specification)
col_credit         out     comp       one credit returned, a one-cycle pulse each
stx_valid          out     fab        a stixel word is presented
stx_data[63:0]     out     fab        stixel word (section 2.5 of the specification)
stx_ready          in      fab        the word is accepted when valid and ready are high
ahb_hsel           in      fab        AHB-Lite slave select
ahb_haddr[11:0]    in      fab        byte address
ahb_htrans[1:0]    in      fab        transfer type
ahb_hwrite         in      fab        write
ahb_hsize[2:0]     in      fab        transfer size
ahb_hwdata[31:0]   in      fab        write data
ahb_hready         in      fab        bus ready
ahb_hreadyout      out     fab        slave ready
ahb_hresp          out     fab        ERROR response when high
ahb_hrdata[31:0]   out     fab        read data
scan_en            in                 scan shift enable
scan_mode          in                 test mode: reset synchronizers bypassed, SRAMs
                                      disabled
scan_in[16:0]      in                 scan chain inputs (0 to 15 compute, 16 fabric)
scan_out[16:0]     out                scan chain outputs, defined only while scan_mode
                                      is high; sampled in scan shift only
=================  ======  =========  ==================================================

2. Column stream
================

2.1 Credits
-----------

The stream is credit based. The sender may present one beat (``col_valid``
high for one cycle) for each credit it holds, and gains one credit for each
cycle in which ``col_credit`` is high. The block holds 8 beats. After the
compute reset is released it returns 8 credits in 8 consecutive cycles, and
then one for each beat that it has taken out of its buffer.

``comp_rst_n`` also clears the sender's credits. The sender must send only
on credits returned after the reset, and the block ignores ``col_valid``
while the compute domain is in reset.

A beat that arrives while the beats taken and not yet consumed fill the
8-beat buffer is dropped at the port. It sets STATUS.OVERFLOW and changes
nothing else. It is not counted as a beat of the column, does not start or
end a frame and captures no settings.

2.2 Framing
-----------

A column is exactly 128 beats taken at the port, counted by the block.
``col_sof`` on beat 0 resets the column index to 0 and starts a frame.
``col_eoc`` must be high on beat 127 and low elsewhere.

The count alone decides the rows. A ``col_sof`` on a beat other than beat 0
of a column, a ``col_eoc`` on a beat other than 127 and a missing
``col_eoc`` on beat 127 each set STATUS.FRAME_ERR, and the beat is otherwise
taken as counted.

After a compute reset the block discards beats, returning their credits,
until a beat with ``col_sof``, which becomes beat 0. Discarded beats do not
set STATUS.FRAME_ERR.

A frame is in the feeder from the cycle in which its ``col_sof`` beat is
registered at the port until the feeder has read the ground table for the
last row of column FRAME_COLS - 1. A new ``col_sof`` beat on beat 0 starts a
new frame at column index 0. Columns that follow column FRAME_COLS - 1
without a new ``col_sof`` are computed, and their column index keeps
counting, but no frame is in the feeder while they are, so the ground table
is not protected from writes. The sender must start every frame with
``col_sof``. FRAME_COLS may be written only while STATUS.IN_FRAME is 0.

3. Stixel stream
================

``stx_valid`` and ``stx_data`` follow the valid/ready rule. Once
``stx_valid`` is high it stays high, with ``stx_data`` unchanged, until the
word is accepted, unless the fabric domain is reset. A compute reset alone
flushes the queue but keeps the presented word until it is accepted. Words
of the queue may still be presented until the flush reaches the fabric side,
at most 2 compute cycles plus 3 fabric cycles after ``comp_rst_n`` falls.
``stx_valid`` is low while the fabric domain is in reset.

A fabric reset discards the words in the queue, the presented word and the
word read ahead for it, at most 66 words.

The queue holds 64 words. When it is full, and while the fabric domain is in
reset, the writer waits, and computation stops once the backtracker can no
longer take a column.

4. AHB-Lite slave
=================

4.1 Transfers
-------------

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high at a fabric clock edge. Only word transfers (``ahb_hsize`` = 2)
to word-aligned addresses are supported. The slave takes transfers from
the fourth fabric edge after ``fab_rst_n`` rises; the ERROR rules for the
compute reset below apply only to the accesses it takes. Every access taken
waits with ``ahb_hreadyout`` low while it crosses to the compute domain and
back, and ends with OKAY or with a two-cycle ERROR response.

An access taken ends with ERROR, and has no effect, when

- it is not a word transfer to a word-aligned address,
- its address is not in the register map,
- it meets the compute reset flag at its address phase or while it is held
  before its request is sent,
- it is a ground-table access while a frame is in the feeder.

The compute reset flag is the compute domain's synchronized reset, taken
into the fabric domain by a two-flop synchronizer that the fabric reset
does not clear. An access that meets the flag after its request has been
sent also ends with a two-cycle ERROR. It may still have reached a
ground-table word, which then holds either its old or its new value.
Settings and counters are cleared by that reset anyway.

The flag clears at most 4 compute cycles plus 3 fabric cycles after
``comp_rst_n`` rises. An access taken at the first fabric edge after the pin
rises ends with ERROR and has no effect.

An address phase taken at the fourth fabric edge after ``fab_rst_n`` rises,
the last edge of the synchronized reset, is held with ``ahb_hreadyout`` low
and is completed after the release. One presented while the fabric domain
is in reset, or at the first, second or third edge after the pin rises, is
not taken: it sees ``ahb_hreadyout`` high and ``ahb_hresp`` low, and has no
effect, also while the compute domain is in reset.

4.2 Register map
----------------

All registers are 32 bits wide. Unused bits read 0 and ignore writes.
Writes to read-only registers are ignored and end with OKAY.

=======  ===============  ======  ==========  ================================================
Offset   Name             Access  Reset       Content
=======  ===============  ======  ==========  ================================================
0x000    ID               RO      0x53545801  block identifier
0x004    STATUS           RW1C    0           [0] FRAME_ERR, [1] OVERFLOW (write 1 to clear),
                                              [2] IN_FRAME (read-only). An error in the
                                              compute cycle of a write that clears its bit
                                              leaves the bit set.
0x008    HMAX             RW      256         [8:0] maximum segment height
0x00C    CLASS_KIND       RW      0x954       [2c+1:2c] kind of class c
0x010    FRAME_COLS       RW      960         [9:0] columns in a frame, 0 for 1,024
0x014    COLUMNS          RO      0           columns finished by the hub
0x018    STIXELS          RO      0           stixel words written into the queue
0x01C    CYCLES           RO      0           [15:0] compute cycles from the last column's
                                              first issue read to its record 255 write
0x020    START_PRIOR0..5  RW      0           [19:0] E[0][c], at 0x020 + 4c
0x040    TRANS0..8        RW      0           [15:0] TRANS[a][b], at 0x040 + 4(3a + b)
0x400    GROUND0..255     RW      none        expected ground disparity of row r, 7.4 in
                                              [10:0], at 0x400 + 4r; all 32 bits stored
=======  ===============  ======  ==========  ================================================

4.3 Requests that meet
----------------------

The outcome of requests that meet on one resource is given below.

===============================================  =================================================
Case                                             Outcome
===============================================  =================================================
settings write while a column is computed        takes effect at the next column boundary
                                                 (section 5 of the specification)
ground-table write or read while a frame is in   ERROR, no effect. The access is judged in the
the feeder                                       compute cycle in which it reaches the feeder,
                                                 so one whose crossing meets the start or the
                                                 end of a frame may end either way, and one
                                                 that ends with OKAY took effect outside the
                                                 frame.
ground-table access of less than a word          ERROR, no effect
any access while the compute domain is in reset  ERROR, no effect, while the fabric domain is
                                                 out of reset
compute reset during an access                   ERROR; a ground-table word may hold the old or
                                                 the new value
feeder write and issue read on a prefix macro    the feeder write goes first, the issue waits
                                                 one cycle
hub record write and backtracker read            never on the same table: the tables alternate
                                                 by column
queue full                                       the writer waits
queue empty                                      ``stx_valid`` low
beat while 8 beats are taken and not yet         dropped at the port, only STATUS.OVERFLOW
consumed                                         set
===============================================  =================================================

5. Resets at the ports
======================

Both resets may be asserted at any time and in any order, and each must be
held low for the longer of 24 fabric cycles and 48 compute cycles (40 ns
at the rated frequencies). The synchronized reset rises at the second edge
of the domain's clock after the pin falls, so registers take their reset
values, and outputs show the reset, at the third edge. A beat or an AHB
transfer presented at the first or second edge has no effect, and a stixel
word presented before the third edge may still be accepted there. The
synchronized reset falls at the fourth edge after the pin rises, so the
fifth edge is the first at which the domain acts on its inputs, except for
the AHB address phase of section 4.1.

The ports behave around a reset as given in the table below.

=============  =====================================================================
Port           Around a reset
=============  =====================================================================
col_credit     low in compute reset; 8 credits in 8 cycles after release
col_valid      ignored in compute reset; beats discarded until col_sof after it
stx_valid      low in fabric reset; kept through a compute reset until accepted
ahb_hreadyout  high and ahb_hresp low in fabric reset, where a transfer has no
               effect; while the fabric domain is out of reset, ERROR for every
               access that meets the compute reset flag
=============  =====================================================================
