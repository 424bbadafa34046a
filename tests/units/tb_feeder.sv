// ============================================================================
// tb_feeder.sv: feeder testbench against reference-model prefix words
// ============================================================================

`timescale 1ns/1ps

module tb_feeder;
  import stx_pkg::*;

  localparam int NCOL       = 14;
  localparam int FRAME_COLS = 3;
  localparam int TIMEOUT    = 60000;

  // ==========================================================================
  // Clock, reset and unit under test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic                 col_valid = 1'b0;
  logic                 col_sof   = 1'b0;
  logic                 col_eoc   = 1'b0;
  logic [127:0]         col_data  = '0;
  logic                 col_credit;
  logic [SET_W-1:0]     set_live  = '0;
  logic [COL_W-1:0]     frame_cols = COL_W'(FRAME_COLS);
  logic                 gnd_req   = 1'b0;
  logic                 gnd_write = 1'b0;
  logic [7:0]           gnd_addr  = '0;
  logic [31:0]          gnd_wdata = '0;
  logic                 gnd_done;
  logic                 gnd_err;
  logic [31:0]          gnd_rdata;
  logic                 gmem_ce;
  logic                 gmem_we;
  logic [7:0]           gmem_addr;
  logic [31:0]          gmem_wdata;
  logic [31:0]          gmem_rdata;
  logic                 pf_we;
  logic [WORD_W:0]      pf_waddr;
  logic [PWORD_W-1:0]   pf_wdata;
  logic [1:0]           slot_full;
  logic [1:0]           slot_release = 2'b00;
  logic [SET_W-1:0]     slot_set [2];
  logic [COL_W-1:0]     slot_col [2];
  logic [ENTRY_W-1:0]   slot_total [2];
  logic                 in_frame;
  logic                 err_frame;
  logic                 err_overflow;

  stx_feeder u_dut (
    .clk          (clk),
    .rst          (rst),
    .col_valid    (col_valid),
    .col_sof      (col_sof),
    .col_eoc      (col_eoc),
    .col_data     (col_data),
    .col_credit   (col_credit),
    .set_live     (set_live),
    .frame_cols   (frame_cols),
    .gnd_req      (gnd_req),
    .gnd_write    (gnd_write),
    .gnd_addr     (gnd_addr),
    .gnd_wdata    (gnd_wdata),
    .gnd_done     (gnd_done),
    .gnd_err      (gnd_err),
    .gnd_rdata    (gnd_rdata),
    .gmem_ce      (gmem_ce),
    .gmem_we      (gmem_we),
    .gmem_addr    (gmem_addr),
    .gmem_wdata   (gmem_wdata),
    .gmem_rdata   (gmem_rdata),
    .pf_we        (pf_we),
    .pf_waddr     (pf_waddr),
    .pf_wdata     (pf_wdata),
    .slot_full    (slot_full),
    .slot_release (slot_release),
    .slot_set0    (slot_set[0]),
    .slot_set1    (slot_set[1]),
    .slot_col0    (slot_col[0]),
    .slot_col1    (slot_col[1]),
    .slot_total0  (slot_total[0]),
    .slot_total1  (slot_total[1]),
    .in_frame     (in_frame),
    .err_frame    (err_frame),
    .err_overflow (err_overflow)
  );

  unit_sram #(.WIDTH(32), .ADDR_W(8)) u_ground (
    .clk   (clk),
    .ce    (gmem_ce),
    .we    (gmem_we),
    .addr  (gmem_addr),
    .wdata (gmem_wdata),
    .rdata (gmem_rdata)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [127:0]       beats    [NCOL*128];
  logic [31:0]        ground   [256];
  logic [PWORD_W-1:0] words    [NCOL*32];
  logic [ENTRY_W-1:0] totals   [NCOL];
  logic [SET_W-1:0]   settings [NCOL];

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string msg);
    errors++;
    $display("tb_feeder: ERROR at cycle %0d: %s", cycle, msg);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $fatal(1, "tb_feeder: FAIL, time-out");
    end
  end

  // ==========================================================================
  // Credits and error pulses
  // ==========================================================================

  int credits_gained = 0;
  int credits_used   = 0;
  int credit_pulses  = 0;
  int credit_first   = -1;
  int credit_last    = -1;
  int frame_errors   = 0;
  int overflows      = 0;
  int pf_writes      = 0;

  always @(posedge clk) begin
    if (!rst && col_credit) begin
      credits_gained <= credits_gained + 1;
      credit_pulses  <= credit_pulses + 1;
      if (credit_first < 0) begin
        credit_first <= cycle;
      end
      credit_last <= cycle;
    end
    if (!rst && err_frame) begin
      frame_errors <= frame_errors + 1;
    end
    if (!rst && err_overflow) begin
      overflows <= overflows + 1;
    end
  end

  // ==========================================================================
  // Prefix tables and hub stand-in
  // ==========================================================================

  typedef struct {
    int vector;
    int index;
  } column_t;

  logic [PWORD_W-1:0] pmem   [64];
  int                 wcount [64];
  column_t            expect_queue [$];
  int                 columns_checked = 0;
  int                 columns_total   = 0;
  int                 row0_cycles [$];
  int                 fastest_column  = 1 << 30;
  int                 slot_parity     = 0;
  bit                 hold            = 1'b0;
  int                 release_due [2] = '{-1, -1};
  logic [1:0]         full_seen = 2'b00;

  task automatic check_column(input int s);
    column_t col;
    if (expect_queue.size() == 0) begin
      fail($sformatf("slot %0d full with no column expected", s));
      return;
    end
    col = expect_queue.pop_front();
    if (s != slot_parity) begin
      fail($sformatf("column %0d in slot %0d, expected slot %0d", col.vector, s, slot_parity));
    end
    slot_parity = 1 - slot_parity;
    for (int w = 0; w < 32; w++) begin
      if (wcount[32*s + w] != 1) begin
        fail($sformatf("column %0d word %0d written %0d times", col.vector, w, wcount[32*s + w]));
      end
      if (pmem[32*s + w] !== words[32*col.vector + w]) begin
        fail($sformatf("column %0d word %0d differs", col.vector, w));
      end
    end
    if (slot_total[s] !== totals[col.vector]) begin
      fail($sformatf("column %0d total differs", col.vector));
    end
    if (slot_col[s] !== COL_W'(col.index)) begin
      fail($sformatf("column %0d index %0d, expected %0d", col.vector, slot_col[s], col.index));
    end
    if (slot_set[s] !== settings[col.vector]) begin
      fail($sformatf("column %0d settings bank differs", col.vector));
    end
    columns_checked++;
    columns_total++;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      full_seen = 2'b00;
      for (int a = 0; a < 64; a++) begin
        wcount[a] = 0;
      end
    end else begin
      if (pf_we) begin
        pf_writes++;
        if (slot_full[pf_waddr[5]]) begin
          fail("prefix write into a full slot");
        end
        pmem[pf_waddr]   = pf_wdata;
        wcount[pf_waddr] = wcount[pf_waddr] + 1;
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_full[s] && !full_seen[s]) begin
          if ((row0_cycles.size() > 0) && (cycle - row0_cycles[0] < fastest_column)) begin
            fastest_column = cycle - row0_cycles[0];
          end
          if (row0_cycles.size() > 0) begin
            void'(row0_cycles.pop_front());
          end
          check_column(s);
          release_due[s] = cycle + 3 + ($urandom % 40);
        end
        if (slot_release[s]) begin
          for (int w = 0; w < 32; w++) begin
            wcount[32*s + w] = 0;
          end
        end
      end
      full_seen = slot_full;
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      slot_release[s] = !hold && slot_full[s] && full_seen[s] && !slot_release[s]
                        && (cycle >= release_due[s]);
    end
  end

  // ==========================================================================
  // Frame flag reference
  // ==========================================================================

  // For each column taken by the feeder: the cycle of its beat 127 and
  // whether it is the last column of a frame.
  int  col_beat127 [$];
  bit  col_frame_end [$];
  int  last_start   = -1;
  int  ends_seen    = 0;
  bit  frame_ref    = 1'b0;
  bit  frame_check  = 1'b0;
  bit  start_now    = 1'b0;
  bit  proc_read;
  int  frame_rises  = 0;
  int  frame_falls  = 0;
  int  stale_ends   = 0;
  int  issue_stalls = 0;

  assign proc_read = gmem_ce && !gmem_we && !(gnd_req && !in_frame);

  always @(posedge clk) begin
    if (rst) begin
      frame_ref = 1'b0;
      ends_seen = 0;
      row0_cycles.delete();
    end else begin
      if (frame_check && (in_frame !== frame_ref)) begin
        fail($sformatf("in_frame %0b, expected %0b", in_frame, frame_ref));
      end
      if (frame_check && gnd_req && !in_frame && u_dut.cur_valid && !u_dut.skip) begin
        issue_stalls++;
      end
      if (proc_read && (gmem_addr == 8'd0)) begin
        row0_cycles.push_back(cycle);
      end
      if (proc_read && (gmem_addr == 8'd255)) begin
        if (ends_seen < col_frame_end.size()) begin
          if (col_frame_end[ends_seen] && (last_start < col_beat127[ends_seen])) begin
            frame_falls += frame_check ? 1 : 0;
            frame_ref = 1'b0;
          end else if (col_frame_end[ends_seen] && frame_check) begin
            stale_ends++;
          end
        end
        ends_seen++;
      end
      if (col_valid && start_now) begin
        frame_rises += (frame_check && !frame_ref) ? 1 : 0;
        frame_ref  = 1'b1;
        last_start = cycle;
      end
    end
  end

  // ==========================================================================
  // Column sender
  // ==========================================================================

  bit sender_abort = 1'b0;
  bit sender_done  = 1'b0;

  task automatic present(input logic [127:0] data, input bit sof, input bit eoc,
                         input bit frame_start, input bit use_credit);
    while (use_credit && (credits_gained - credits_used == 0) && !sender_abort) begin
      @(negedge clk);
    end
    if (sender_abort) begin
      return;
    end
    col_valid = 1'b1;
    col_sof   = sof;
    col_eoc   = eoc;
    col_data  = data;
    start_now = frame_start;
    if (use_credit) begin
      credits_used++;
    end
    @(negedge clk);
    col_valid = 1'b0;
    col_sof   = ($urandom % 2) == 1;
    col_eoc   = ($urandom % 2) == 1;
    col_data  = {$urandom, $urandom, $urandom, $urandom};
    start_now = 1'b0;
  endtask

  // Framing faults: sof_beat puts col_sof on that beat (-1 for none),
  // eoc_beat moves col_eoc from beat 127 to that beat.
  task automatic send_column(input int vector, input int index, input int sof_beat,
                             input int eoc_beat, input int gap_pct);
    column_t col;
    col.vector = vector;
    col.index  = index;
    expect_queue.push_back(col);
    col_frame_end.push_back(index == FRAME_COLS - 1);
    set_live = settings[vector];
    for (int k = 0; k < 128; k++) begin
      while (($urandom % 100) < gap_pct) begin
        @(negedge clk);
      end
      present(beats[128*vector + k], k == sof_beat, k == eoc_beat, (k == 0) && (sof_beat == 0), 1'b1);
      if (k == 127) begin
        col_beat127.push_back(cycle);
      end
      if (k == 2) begin
        set_live = ~settings[vector];
      end
    end
  endtask

  // ==========================================================================
  // Ground-table port
  // ==========================================================================

  bit ground_traffic = 1'b0;
  int ground_refused = 0;
  int ground_done_ok = 0;

  task automatic ground_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                               output bit err, output logic [31:0] rdata, output bit was_in_frame);
    int latency;
    gnd_req      = 1'b1;
    gnd_write    = write;
    gnd_addr     = addr;
    gnd_wdata    = wdata;
    was_in_frame = in_frame;
    @(negedge clk);
    gnd_req   = 1'b0;
    gnd_write = 1'($urandom);
    gnd_addr  = 8'($urandom);
    gnd_wdata = $urandom;
    latency   = 1;
    while (!gnd_done && (latency < 4)) begin
      @(negedge clk);
      latency++;
    end
    if (!gnd_done || (latency > 2)) begin
      fail($sformatf("ground access answered after %0d cycles", latency));
    end
    err   = gnd_err;
    rdata = gnd_rdata;
    @(negedge clk);
    if (gnd_done) begin
      fail("gnd_done longer than one cycle");
    end
  endtask

  // Writes outside a frame put back the same value, so the table stays as
  // generated. Writes inside a frame carry a wrong value that must be lost.
  task automatic ground_random();
    bit          err;
    bit          framed;
    logic [31:0] rdata;
    logic [7:0]  addr;
    bit          write;
    while (ground_traffic) begin
      repeat (1 + $urandom % 24) @(negedge clk);
      addr  = 8'($urandom);
      write = ($urandom % 2) == 1;
      ground_access(write, addr, in_frame ? ~ground[addr] : ground[addr], err, rdata, framed);
      if (err != framed) begin
        fail($sformatf("ground access err %0b while in_frame %0b", err, framed));
      end
      if (err) begin
        ground_refused++;
      end else begin
        ground_done_ok++;
      end
      if (!err && !write && (rdata !== ground[addr])) begin
        fail($sformatf("ground read %0d gave %h, expected %h", addr, rdata, ground[addr]));
      end
    end
  endtask

  // Outside a frame a ground request holds off the row issue. Requesting in
  // every cycle from the issue of the given row of the next column on stops
  // the feeder there until gnd_req falls.
  task automatic block_issue_after(input logic [7:0] row);
    do @(negedge clk); while (!(proc_read && (gmem_addr == 8'd0)));
    do @(negedge clk); while (!(proc_read && (gmem_addr == row)));
    @(negedge clk);
    gnd_req   = 1'b1;
    gnd_write = 1'b0;
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // col_valid toggles during reset and must be ignored.
  task automatic apply_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) begin
      col_valid = 1'b1;
      col_sof   = ($urandom % 2) == 1;
      @(negedge clk);
    end
    col_valid = 1'b0;
    col_sof   = 1'b0;
    expect_queue.delete();
    col_beat127.delete();
    col_frame_end.delete();
    credits_gained = 0;
    credits_used   = 0;
    credit_pulses  = 0;
    credit_first   = -1;
    credit_last    = -1;
    slot_parity    = 0;
    last_start     = -1;
    release_due    = '{-1, -1};
    rst = 1'b0;
  endtask

  task automatic check_credits_after_reset(input int released);
    repeat (30) @(negedge clk);
    if (credit_pulses != CREDITS) begin
      fail($sformatf("%0d credits after reset, expected %0d", credit_pulses, CREDITS));
    end
    if (credit_last - credit_first != CREDITS - 1) begin
      fail("credits after reset are not in consecutive cycles");
    end
    if (credit_first - released > 2) begin
      fail($sformatf("first credit %0d cycles after reset", credit_first - released));
    end
    $display("tb_feeder: %0d credits, first %0d cycles after reset", credit_pulses,
             credit_first - released);
  endtask

  task automatic wait_checked(input int count);
    while (columns_checked < count) begin
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    bit          err;
    bit          framed;
    logic [31:0] rdata;
    int          released;
    int          writes_before;
    int          credits_before;
    int          errors_before;
    int          overflows_before;

    $readmemh("vectors/feeder_beats.hex", beats);
    $readmemh("vectors/feeder_ground.hex", ground);
    $readmemh("vectors/feeder_words.hex", words);
    $readmemh("vectors/feeder_totals.hex", totals);
    $readmemh("vectors/feeder_settings.hex", settings);
    for (int a = 0; a < 64; a++) begin
      wcount[a] = 0;
    end

    // ---- credits after reset ----------------------------------------------
    apply_reset(20);
    released = cycle;
    check_credits_after_reset(released);

    // ---- ground table load and read-back ------------------------------------
    for (int a = 0; a < 256; a++) begin
      ground_access(1'b1, 8'(a), ground[a], err, rdata, framed);
      if (err) begin
        fail("ground write refused outside a frame");
      end
    end
    for (int a = 0; a < 256; a += 17) begin
      ground_access(1'b0, 8'(a), '0, err, rdata, framed);
      if (err || (rdata !== ground[a])) begin
        fail($sformatf("ground read-back of %0d gave %h", a, rdata));
      end
    end

    // ---- beats before the first sof are discarded ---------------------------
    for (int k = 0; k < 6; k++) begin
      present(beats[k], 1'b0, k == 5, 1'b0, 1'b1);
    end
    repeat (20) @(negedge clk);
    if (credits_gained - credits_used != CREDITS) begin
      fail($sformatf("%0d credits held after discarded beats", credits_gained - credits_used));
    end
    if ((pf_writes != 0) || in_frame || (frame_errors != 0)) begin
      fail("discarded beats reached the feeder");
    end

    // ---- frame A, then columns outside a frame ------------------------------
    frame_check    = 1'b1;
    ground_traffic = 1'b1;
    fork
      ground_random();
    join_none
    send_column(0, 0, 0, 127, 0);
    send_column(1, 1, -1, 127, 30);
    send_column(2, 2, -1, 127, 0);
    send_column(3, 3, -1, 127, 0);
    send_column(4, 4, -1, 127, 50);
    wait_checked(5);

    // ---- frame B with framing faults, frame C straight after ----------------
    send_column(5, 0, 0, 127, 0);
    send_column(6, 1, 5, 3, 0);
    send_column(7, 2, -1, 127, 0);
    send_column(8, 0, 0, 127, 0);
    if (frame_errors != 3) begin
      fail($sformatf("%0d framing errors, expected 3", frame_errors));
    end

    // ---- both slots held: the third column waits ----------------------------
    wait (expect_queue.size() == 1);
    hold = 1'b1;
    fork
      begin
        send_column(9, 1, -1, 127, 0);
        send_column(10, 2, -1, 127, 0);
        send_column(11, 3, -1, 127, 0);
      end
    join_none
    wait (slot_full == 2'b11);
    repeat (200) @(negedge clk);
    writes_before  = pf_writes;
    credits_before = credit_pulses;
    repeat (600) @(negedge clk);
    if ((pf_writes != writes_before) || (credit_pulses != credits_before)) begin
      fail("feeder did not wait for a free slot");
    end
    if (credits_gained != credits_used) begin
      fail("sender still holds credits while the feeder waits");
    end
    hold = 1'b0;
    wait_checked(12);
    repeat (300) @(negedge clk);
    if (in_frame) begin
      fail("in_frame high after the last column of the frame");
    end
    ground_traffic = 1'b0;
    repeat (60) @(negedge clk);
    if (fastest_column > 256 + 16) begin
      fail($sformatf("fastest column took %0d cycles", fastest_column));
    end
    if ((ground_refused == 0) || (ground_done_ok == 0) || (issue_stalls == 0)) begin
      fail($sformatf("ground traffic: %0d refused, %0d done, %0d issue stalls",
                     ground_refused, ground_done_ok, issue_stalls));
    end
    if ((frame_rises != 2) || (frame_falls != 2) || (stale_ends != 1)) begin
      fail($sformatf("frames: %0d rises, %0d falls, %0d stale ends, expected 2, 2, 1",
                     frame_rises, frame_falls, stale_ends));
    end
    for (int a = 0; a < 256; a++) begin
      ground_access(1'b0, 8'(a), '0, err, rdata, framed);
      if (err || (rdata !== ground[a])) begin
        fail($sformatf("ground word %0d changed to %h", a, rdata));
      end
    end

    // ---- overflow with both slots held --------------------------------------
    frame_check = 1'b0;
    apply_reset(6);
    check_credits_after_reset(cycle);
    hold = 1'b1;
    send_column(12, 0, 0, 127, 0);
    send_column(13, 1, -1, 127, 0);
    fork
      send_column(0, 2, -1, 127, 0);
    join_none
    wait (slot_full == 2'b11);
    repeat (100) @(negedge clk);
    if (overflows != 0) begin
      fail("overflow flagged within the credits");
    end
    present(beats[9], 1'b0, 1'b0, 1'b0, 1'b0);
    repeat (10) @(negedge clk);
    if (overflows != 1) begin
      fail($sformatf("%0d overflow pulses, expected 1", overflows));
    end

    // ---- reset with a full buffer, discard until sof ------------------------
    sender_abort = 1'b1;
    repeat (2) @(negedge clk);
    sender_abort = 1'b0;
    columns_checked = 0;
    apply_reset(6);
    hold = 1'b0;
    check_credits_after_reset(cycle);
    for (int k = 0; k < 3; k++) begin
      present(beats[k], 1'b0, 1'b0, 1'b0, 1'b1);
    end
    send_column(12, 0, 0, 127, 0);
    wait_checked(1);

    // ---- beats beyond the credits into a full buffer ------------------------
    columns_checked = 0;
    apply_reset(6);
    check_credits_after_reset(cycle);
    frame_check      = 1'b1;
    errors_before    = frame_errors;
    overflows_before = overflows;
    hold = 1'b1;
    send_column(1, 0, 0, 127, 0);
    send_column(2, 1, -1, 127, 0);
    sender_done = 1'b0;
    fork
      begin
        send_column(3, 2, -1, 127, 0);
        sender_done = 1'b1;
      end
    join_none

    // drops at beat 9
    wait (slot_full == 2'b11);
    repeat (100) @(negedge clk);
    if (credits_gained != credits_used) begin
      fail("sender holds credits although the buffer should be full");
    end
    present({$urandom, $urandom, $urandom, $urandom}, 1'b0, 1'b0, 1'b0, 1'b0);
    repeat (4) @(negedge clk);
    present({$urandom, $urandom, $urandom, $urandom}, 1'b1, 1'b0, 1'b0, 1'b0);
    repeat (10) @(negedge clk);
    if (overflows != overflows_before + 2) begin
      fail($sformatf("%0d overflow pulses for two dropped beats", overflows - overflows_before));
    end
    hold = 1'b0;
    wait (sender_done);

    // drop at a column boundary
    fork
      block_issue_after(8'd237);
    join_none
    send_column(4, 3, -1, 127, 0);
    repeat (20) @(negedge clk);
    if ((credits_gained != credits_used) || !gnd_req || in_frame) begin
      fail("feeder not stopped outside a frame with the buffer full after beat 127");
    end
    present({$urandom, $urandom, $urandom, $urandom}, 1'b1, 1'b0, 1'b0, 1'b0);
    repeat (10) @(negedge clk);
    if (overflows != overflows_before + 3) begin
      fail($sformatf("%0d overflow pulses for three dropped beats", overflows - overflows_before));
    end
    gnd_req = 1'b0;
    send_column(5, 4, -1, 127, 0);
    wait_checked(5);
    if (frame_errors != errors_before) begin
      fail($sformatf("%0d framing errors from dropped beats", frame_errors - errors_before));
    end
    frame_check = 1'b0;

    repeat (20) @(negedge clk);
    if (errors != 0) begin
      $fatal(1, "tb_feeder: FAIL, %0d errors", errors);
    end
    $display("tb_feeder: PASS, %0d columns (fastest %0d cycles), %0d ground accesses done, %0d refused, %0d issue stalls",
             columns_total, fastest_column, ground_done_ok, ground_refused, issue_stalls);
    $finish;
  end

endmodule
