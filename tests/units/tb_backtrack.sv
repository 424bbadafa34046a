// ============================================================================
// tb_backtrack.sv: backtracker testbench against reference-model walks
// ============================================================================

`timescale 1ns/1ps

module tb_backtrack;
  import stx_pkg::*;

  localparam int MAX_SETS = 64;
  localparam int MAX_SEGS = 8192;
  localparam int TIMEOUT  = 200000;

  // ==========================================================================
  // Clock, reset and unit under test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic               col_done       = 1'b0;
  logic               col_done_macro = 1'b0;
  logic [COL_W-1:0]   col_done_index = '0;
  logic [1:0]         bt_busy;
  logic               rec_we    = 1'b0;
  logic               rec_macro = 1'b0;
  logic [ROW_W-1:0]   rec_addr  = '0;
  logic [REC_W-1:0]   rec_data  = '0;
  logic [1:0]         bmem_ce;
  logic [1:0]         bmem_we;
  logic [ROW_W-1:0]   bmem_addr [2];
  logic [REC_W-1:0]   bmem_wdata;
  logic [REC_W-1:0]   bmem_rdata [2];
  logic               seg_valid;
  logic               seg_ready = 1'b0;
  logic [ROW_W-1:0]   seg_start;
  logic [ROW_W-1:0]   seg_end;
  logic [2:0]         seg_class;
  logic [DISP_W-1:0]  seg_disp;
  logic [COUNT_W-1:0] seg_count;
  logic [COL_W-1:0]   seg_col;
  logic               seg_last;

  stx_backtrack u_dut (
    .clk            (clk),
    .rst            (rst),
    .col_done       (col_done),
    .col_done_macro (col_done_macro),
    .col_done_index (col_done_index),
    .bt_busy        (bt_busy),
    .rec_we         (rec_we),
    .rec_macro      (rec_macro),
    .rec_addr       (rec_addr),
    .rec_data       (rec_data),
    .bmem_ce        (bmem_ce),
    .bmem_we        (bmem_we),
    .bmem_addr0     (bmem_addr[0]),
    .bmem_addr1     (bmem_addr[1]),
    .bmem_wdata     (bmem_wdata),
    .bmem_rdata0    (bmem_rdata[0]),
    .bmem_rdata1    (bmem_rdata[1]),
    .seg_valid      (seg_valid),
    .seg_ready      (seg_ready),
    .seg_start      (seg_start),
    .seg_end        (seg_end),
    .seg_class      (seg_class),
    .seg_disp       (seg_disp),
    .seg_count      (seg_count),
    .seg_col        (seg_col),
    .seg_last       (seg_last)
  );

  for (genvar m = 0; m < 2; m++) begin : g_table
    unit_sram #(.WIDTH(REC_W), .ADDR_W(8)) u_table (
      .clk   (clk),
      .ce    (bmem_ce[m]),
      .we    (bmem_we[m]),
      .addr  (bmem_addr[m]),
      .wdata (bmem_wdata),
      .rdata (bmem_rdata[m])
    );
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [REC_W-1:0] records  [MAX_SETS*256];
  logic [82:0]      expected [MAX_SEGS];
  logic [15:0]      counts   [MAX_SETS];
  int               sets;
  int               first_seg [MAX_SETS];

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string msg);
    errors++;
    $display("tb_backtrack: ERROR at cycle %0d: %s", cycle, msg);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $fatal(1, "tb_backtrack: FAIL, time-out");
    end
  end

  function automatic int column_of(input int set);
    return (37 * set + 5) % 1024;
  endfunction

  // ==========================================================================
  // Segment consumer
  // ==========================================================================

  int  ready_pct   = 100;
  int  set_now     = 0;
  int  seg_now     = 0;
  int  accepted    = 0;
  int  reads [2]   = '{0, 0};
  int  walk_reads  = 0;
  int  done_count  = 0;
  bit  held_valid  = 1'b0;
  logic [57:0] held_fields;
  int  set_started = 0;
  int  set_cycles [MAX_SETS];
  bit  outstanding [2] = '{1'b0, 1'b0};
  int  free_check  = -1;
  int  queued_done = 0;

  logic [57:0] fields;
  assign fields = {seg_last, seg_col, seg_count, seg_disp, seg_class, seg_end, seg_start};

  always @(negedge clk) begin
    seg_ready = ($urandom % 100) < ready_pct;
  end

  always @(posedge clk) begin
    logic [82:0] want;
    int          m;
    if (!rst) begin
      if (col_done && (u_dut.state != u_dut.WALK_IDLE)) begin
        queued_done++;
      end

      // Valid/ready rule: an offered segment stays until it is taken.
      if (held_valid && (!seg_valid || (fields !== held_fields))) begin
        fail("segment changed or withdrawn before it was accepted");
      end
      held_valid  = seg_valid && !seg_ready;
      held_fields = fields;

      for (int t = 0; t < 2; t++) begin
        if (bmem_ce[t] && !bmem_we[t]) begin
          reads[t]++;
          if (!bt_busy[t]) begin
            fail($sformatf("read of table %0d while it is not busy", t));
          end
        end
        if (outstanding[t] && !bt_busy[t]) begin
          fail($sformatf("bt_busy[%0d] low during its walk", t));
        end
      end

      if (seg_valid && seg_ready) begin
        m = set_now % 2;
        if (set_now >= sets) begin
          fail("segment beyond the last column");
        end else begin
          want = expected[first_seg[set_now] + seg_now];
          if (seg_start !== want[7:0] || seg_end !== want[15:8] || seg_class !== want[18:16]
              || seg_count !== want[38:30] || seg_col !== want[48:39]
              || seg_last !== want[49] || seg_disp !== want[82:64]) begin
            fail($sformatf("column %0d segment %0d: got (%0d, %0d, c%0d, sd %0d, n %0d, col %0d, last %0b)",
                           set_now, seg_now, seg_start, seg_end, seg_class, seg_disp, seg_count,
                           seg_col, seg_last));
          end
        end
        accepted++;
        seg_now++;
        if (seg_last) begin
          if (seg_now != int'(counts[set_now])) begin
            fail($sformatf("column %0d ended after %0d segments, expected %0d",
                           set_now, seg_now, counts[set_now]));
          end
          if (reads[m] != seg_now) begin
            fail($sformatf("column %0d took %0d reads for %0d segments", set_now, reads[m], seg_now));
          end
          set_cycles[set_now] = cycle - set_started;
          reads[m]       = 0;
          outstanding[m] = 1'b0;
          free_check     = m;
          set_now++;
          seg_now = 0;
          set_started = cycle;
        end
      end
    end
  end

  // bt_busy must fall right after the last segment is taken.
  always @(negedge clk) begin
    if (free_check >= 0) begin
      if (bt_busy[free_check]) begin
        fail($sformatf("bt_busy[%0d] still high after the last segment", free_check));
      end
      free_check = -1;
    end
  end

  // ==========================================================================
  // Hub stand-in
  // ==========================================================================

  int write_gap_pct = 0;

  task automatic write_column(input int set);
    int m;
    m = set % 2;
    while (bt_busy[m] || outstanding[m]) begin
      @(negedge clk);
    end
    for (int r = 0; r < 256; r++) begin
      while (($urandom % 100) < write_gap_pct) begin
        @(negedge clk);
      end
      rec_we    = 1'b1;
      rec_macro = 1'(m);
      rec_addr  = 8'(r);
      rec_data  = records[256*set + r];
      @(negedge clk);
      rec_we    = 1'b0;
      rec_macro = 1'($urandom);
      rec_addr  = 8'($urandom);
      rec_data  = {$urandom, $urandom, $urandom, $urandom};
    end
    col_done       = 1'b1;
    col_done_macro = 1'(m);
    col_done_index = COL_W'(column_of(set));
    @(negedge clk);
    col_done       = 1'b0;
    col_done_macro = 1'($urandom);
    col_done_index = COL_W'($urandom);
    if (!bt_busy[m]) begin
      fail($sformatf("bt_busy[%0d] not set after col_done", m));
    end
    outstanding[m] = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int total;
    for (int k = 0; k < MAX_SETS; k++) begin
      counts[k] = 16'hFFFF;
    end
    $readmemh("vectors/bt_records.hex", records);
    $readmemh("vectors/bt_expected.hex", expected);
    $readmemh("vectors/bt_counts.hex", counts);
    sets  = 0;
    total = 0;
    while ((sets < MAX_SETS) && (counts[sets] != 16'hFFFF)) begin
      first_seg[sets] = total;
      total += int'(counts[sets]);
      sets++;
    end
    if (sets < 4) begin
      $fatal(1, "tb_backtrack: FAIL, only %0d record sets read", sets);
    end

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);
    if (bt_busy != 2'b00 || seg_valid) begin
      fail("busy or valid after reset");
    end

    // First set alone at full rate, then back-to-back with stalls.
    write_column(0);
    set_started = cycle;
    while (set_now < 1) begin
      @(negedge clk);
    end
    $display("tb_backtrack: %0d one-row stixels in %0d cycles at full rate",
             counts[0], set_cycles[0]);
    if (set_cycles[0] > 2 * counts[0] + 8) begin
      fail("walk slower than two cycles a stixel");
    end

    ready_pct     = 60;
    write_gap_pct = 10;
    set_started   = cycle;
    for (int k = 1; k < sets; k++) begin
      if (k == sets - 3) begin
        ready_pct = 15;
      end
      write_column(k);
    end
    while (set_now < sets) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (bt_busy != 2'b00 || seg_valid) begin
      fail("busy or valid after the last column");
    end

    if (queued_done == 0) begin
      fail("no col_done arrived during a walk");
    end

    if (errors != 0) begin
      $fatal(1, "tb_backtrack: FAIL, %0d errors", errors);
    end
    $display("tb_backtrack: PASS, %0d columns, %0d segments, %0d col_done during a walk",
             sets, accepted, queued_done);
    $finish;
  end

endmodule
