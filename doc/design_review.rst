..
   ==========================================================================
   design_review.rst: faults found in the plan and their cover
   ==========================================================================

##########################
Porphyry-STX design review
##########################

1. Method
=========

The plan was read against the requirements with concrete cases worked
through it step by step and its budgets recomputed, and only faults that
could be shown with a failing case were kept. Nothing was run at that
stage. The plan was then corrected, and each fault below names the test or
run of this repository that covers it.

2. Findings
===========

The findings and their cover are listed in the table below. Severity is
serious where results are wrong or the block stops, and moderate where a
budget or a rule is missed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 22-bit squared-disparity sum loses 8 bits at 256 rows, and the
       rounded reciprocal makes a flat segment negative (six rows at
       40.0 px), so objects lose to every other class.
     - serious
     - Squared sum exact at 30 bits, residuals 16 bits, variance signed and
       clamped at zero before saturation (specification 3.2).
     - model test of flat segments of every length; bench run ``flat``
   * - DR-2
     - The top row's state returns onto E[0] of the next column, and the
       top row's best class is stored nowhere.
     - moderate
     - No row state at v = 255, the top class goes into record 255, E[0]
       always from START_PRIOR (specification 3.4).
     - bench run ``consecutive``
   * - DR-3
     - After a reset of one domain the bridge replays the last write or
       invents an access to address 0.
     - serious
     - Each side's bridge state is reset by its own reset and by the other
       domain's flag (specification 7.6).
     - bench run ``bridge``; bridge tests in ``tests/cdc``
   * - DR-4
     - A masked start row cannot be told from a saturated cost, so the walk
       never reaches row 0 and the credits stop.
     - serious
     - Legal costs saturate at 2^20-2, 2^20-1 marks a masked row, ties go
       to the lower start row then the lower class (specification 3.3).
     - model tests of saturation and ties; bench run ``saturate``
   * - DR-5
     - Settings and ground-table writes take effect mid-column, and a byte
       write overwrites a whole ground word.
     - moderate
     - Shadow bank per slot loaded at the column start, ground writes only
       out of a frame and only as words (specification 5, interface 4).
     - bench run ``settings``
   * - DR-6
     - Prefix macros between hub and tiles block the tile buses, since only
       M6 crosses them.
     - serious
     - Prefix columns back to back on the spine, half hubs between them and
       the tiles (floorplan document).
     - top global route without overflow at macro and channel edges
       (run P2: no overflow on any layer, congestion map in the run
       record)
   * - DR-7
     - The tile outline was sized without the scan flops and would start
       above 62% utilization.
     - moderate
     - Outline derived from the synthesized area with scan flops
       (floorplan document).
     - ``scripts/check_floorplan.py`` on the placed tile, and its
       utilization on the routed tile (67.7%, run T3)
   * - R2-1
     - A backtracker that needs prefix reads finds none after row 88, so a
       column of 256 one-row stixels with a slow sink takes about 5,900
       cycles.
     - serious
     - Records hold SD and N of P[v+1], so the backtracker never reads the
       prefix tables (specification 4.3).
     - bench run ``height1`` with one word per 8 fabric cycles
   * - R2-2
     - A reset can look like an acknowledge or a request one cycle before
       the reset flag arrives, answering OKAY for a lost write.
     - serious
     - Received toggles pass two more flops than the reset flag, which
       cancels the access; held payload registers are not reset
       (specification 7.6).
     - skewed-crossing bridge tests in ``tests/cdc``; bench run ``bridge``
   * - R2-3
     - After a compute reset the sender holds old and new credits and can
       overflow the buffer, and a cut column is taken from row 0.
     - serious
     - The compute reset clears the sender's credits, beats are discarded
       until ``col_sof`` (interface 2).
     - bench run ``reset_comp``; feeder tests in ``tests/units``
   * - R2-4
     - A compute reset alone can resend a delivered stixel or withdraw a
       presented one.
     - serious
     - The write pointer crosses one flop later than the reset flag, and
       the presented word is kept until accepted (specification 7.5).
     - queue tests in ``tests/cdc``; bench run ``reset_comp``
   * - R2-5
     - An AHB access just after ``fab_rst_n`` rises is taken by the bus but
       lost by the slave.
     - moderate
     - Address capture and the wait response work during the release
       delay (interface 4.1).
     - bench run ``reset_fab``; release tests in ``tests/cdc``
   * - R2-6
     - The reset's asynchronous assertion reaches plain flops with no setup
       relation, so a refused ground write can hit another row.
     - serious
     - The reset passes two plain flops after its synchronizer, so its
       assertion is synchronous; after such an ERROR the addressed word may
       hold the old or new value (specification 6.2, interface 4.1).
     - reset synchronizer test in ``tests/cdc`` (assertion on the second
       edge, release on the fourth); the distributed reset is timed as a
       register path at placement; bench run ``bridge``

3. Findings after the RTL freeze
================================

The closure runs found the faults below, each shown by a failing check.
CL-1, CL-7, CL-11 to CL-13 and CL-15 changed the RTL after freeze, the others
the constraints, the flow and the sign-off set-up. CL-8 to CL-10 were
judged before detailed routing only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-1
     - The feeder's 168-bit prefix register had no reset. The netlist folds
       its old value into the adder's carry logic as that value AND its
       inverse, so a four-state simulation of the gates kept it unknown
       after the first row's load, and ``stx_valid`` went unknown from
       4.26 us.
     - moderate
     - Synchronous reset on ``u_feeder.prefix``.
     - ``make xprop`` on the final netlists of both levels; bench, gatesim,
       coverage and mutants of the top's sign-off run on the changed RTL
   * - CL-2
     - In the functional mode, the chain's last register of tile 0 missed
       the functional-period budget of ``scan_out[1]`` by 14.6 ps in flat
       timing, while the top's own timing on the tile's view met it.
     - moderate
     - ``scan_out`` is defined only while ``scan_mode`` is high, so its
       ports are a false path in the functional mode and keep their
       budget in scan shift (interface section 1).
     - flat timing and the top's sign-off in the shift mode
   * - CL-3
     - The top's tree reached each tile's ``clk`` over a shared leaf wire of
       about 60 ps with a 200 ps edge, where the tile was closed with a
       BUFx4 at its pin. Paths inside a tile read 8.2 ps worse for setup
       and 6.5 ps worse for hold in flat timing than alone.
     - moderate
     - A clock buffer next to each tile's ``clk`` pin, placed by the top's
       clock-tree stage (by its ECO stage up to release 1.0).
     - flat timing of the final top (``make flat-timing``)
   * - CL-4
     - The tile's Liberty views set no slew limit on its inputs, so the
       top's repair let 500 of the 3,928 tile inputs see edges over 320 ps
       (up to 878 ps), and flat timing read -76.1 ps into ``u_tile7``.
     - serious
     - Every input of the tile's views carries a max_transition (300 ps,
       250 ps at ``clk``) and every output a max_capacitance (30 fF), from
       the tile's first and last cells (integration notes, section 2.4).
     - ``make views-check`` on the tile's views; the top's repair and
       electrical check on them (run C2)
   * - CL-5
     - The Liberty views wrote one late clock-to-output arc that also
       served hold, and no derate, so the top read hold from a tile up to
       15 ps better at FF than the netlist gives.
     - moderate
     - A late and an early view a corner, derated, written by
       ``flow/views/timing_model.tcl``; the top's flow reads the early one
       for hold.
     - ``make views-check`` and ``make views-test`` (tile level)
   * - CL-6
     - The SRAM views give a fixed clock-to-output delay, so a long read
       net showed only as wire delay, which repair did not size for
       (240 ps for 62 fF, run P4).
     - moderate
     - Each SRAM read pin drives a buffer placed beside the macro at
       placement.
     - the top's placement stage (1,634 pins, runs C1 and C2)
   * - CL-7
     - The hub's issue unit drove the word load of all eight tile groups
       (2,688 read-data selects and word enables) from one register, and
       decoded the end select from ``row_q`` in the cycle of its use. At the
       top's route stage (run C2) the end word of hub half 1 missed setup by
       112.9 ps from ``u_hub.u_issue.word_load`` (a buffer tree of 49 loads
       at its end and about 340 ps of wire between the halves) and by
       75.5 ps from ``row_q[2]``.
     - moderate
     - One word-load register for each tile group (kept apart in
       synthesis), and the end select decoded from the row's next value
       and registered, so that it equals the old decode in every cycle.
     - hub unit bench (``tests/hub``; a stuck copy of one group's load and
       an end select taken from ``row_q`` each fail it) and the top's bench;
       setup into the end word in the next top run
   * - CL-8
     - Each tile abstract blocked the bounding box of the tile's content,
       which grew by 0.18 um after the clock tree. The top, routed against
       the clock-tree abstract, reached into the final one: 38 router
       markers at the tiles' corners (run S16).
     - moderate
     - Both abstracts block the tile's whole outline.
     - sign-off ``routing`` and ``macros`` of the next top run
   * - CL-9
     - The route stage repaired slew once, before its incremental global
       route, which then lengthened nets across the SRAM column: 16 pins
       over 320 ps on the global routes (run G1) and 10 at sign-off, up to
       477.6 ps (run S16).
     - moderate
     - A second slew repair after the incremental global route (none over
       in G1).
     - the route stage's slew count, sign-off ``electrical`` of the next
       top run
   * - CL-10
     - The top's M7 straps placed VSS 5.0 to 6.8 um from each tile's
       centre and VDD 0.4 to 1.4 um, and the drop analysis feeds a tile's
       current there: VSS 1.5084% against the top's 1.5% share (run S16).
     - moderate
     - M7 straps in VDD-VSS pairs centred on the tile columns (worst tile
       node 7.7 to 4.2 mV on the grid alone, run W1).
     - sign-off ``ir`` of the next top run
   * - CL-11
     - The AHB slave took and held an address phase presented inside a
       fabric reset for up to four cycles, and its state had no reset, so
       ``ahb_hreadyout`` was low from the fourth to the eighth edge of a
       reset (a write to TRANS0 at the third edge).
     - major
     - In reset the slave is forced idle with ``ahb_hreadyout`` high. Only
       the fourth edge after the pin rises, which the reset pipeline
       already shows as released, takes an address phase.
     - ``tests/cdc`` (reset entry at the second to fourth edge, power-up)
       and bench runs ``reset_fab`` and ``bridge``
   * - CL-12
     - The compute reset flag's synchronizer was cleared by the fabric
       reset, and the slave decided a held access from the flag only after
       the release. A write to START_PRIOR0 taken while the compute domain
       was in reset ended OKAY and took effect (48 of 48 writes in a sweep
       of the compute release 0 to 2 fabric cycles after the fabric one).
     - major
     - Both reset-flag synchronizers are no longer cleared by the
       receiving domain's reset. An access taken in the release window
       while the flag is high is refused.
     - ``tests/cdc`` (release sweep of 48 writes) and bench run ``bridge``
   * - CL-13
     - The feeder numbered a beat at its port before the buffer dropped
       it two stages later. An extra beat into a full buffer at beat 9
       shifted every later beat by one, so no beat 9 reached the buffer
       and wrong stixels came out from there on.
     - major
     - The drop is decided at the port from the count of beats taken and
       not yet popped, so a dropped beat changes only STATUS.OVERFLOW.
     - ``tests/units`` feeder bench (drops in mid-column, with
       ``col_sof`` and at a column boundary) and bench run
       ``backpressure``
   * - CL-14
     - No CI step looked at supply connections, and the top's drop was
       judged with bump rows 43.2 um apart where the floorplan gives
       50.4 um.
     - moderate
     - The placement stages fail on any supply terminal that is not on a
       supply net of its type. The drop is judged on the floorplan's bump
       map.
     - ``tests/supply`` and CI's ``tile-place``; sign-off ``ir`` of the
       next top run
   * - CL-15
     - The hub's column kind register had no reset. The netlist loads bit
       18 of each class of the column's prior as that kind AND its
       inverse, so a four-state simulation of the gates took those bits as
       unknown from the first column, and ``stx_valid`` went unknown from
       4.26 us. A simulation with the kind forced known, either value,
       passed.
     - moderate
     - Synchronous reset on ``u_hub.u_issue.kind_q``.
     - ``make xprop`` on the final netlists of both levels; bench, gatesim,
       coverage and mutants of the top's sign-off run on the changed RTL
   * - CL-16
     - Hold into a tile missed by 0.5 ps at FF in flat timing on two
       endpoints, where the top's swaps, judged on the tile's early view,
       had left +1.9 and +2.1 ps. The view is about 2.4 ps optimistic
       there.
     - minor
     - The top's swap stage mends hold into a tile to a 5 ps margin over
       the early view, on data-path cells only, and may slow the launching
       scan flop to RVT.
     - ``make flat-timing`` on the next top run
   * - CL-17
     - Sign-off found hold -1.05 ps at FF from ``scan_in[14]``, where the
       top's swap stage, with both corners loaded, had seen every hold
       path at +1.6 ps or better.
     - minor
     - The swap stage mends hold from an input port to the same 5 ps
       margin.
     - sign-off ``slack`` of the next top run
   * - CL-18
     - The top's Liberty view was up to 7.56 ps pessimistic on seven
       ``ahb_hwdata`` inputs, whose first cell lay 45 um from the pin
       behind 1.3 kOhm of wire: timing-driven placement had buffered
       those port nets itself, so ``buffer_ports`` left them without a
       buffer at the pin.
     - minor
     - The placement stage puts a buffer at the pin of every input whose
       only load is a buffer more than 10 um away, and holds the port net.
     - ``make views-check`` on the next top run
