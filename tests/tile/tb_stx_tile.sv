// ============================================================================
// tb_stx_tile.sv: vector testbench of the segment-cost tile
// ============================================================================

module tb_stx_tile;
  import stx_pkg::*;

  localparam int LINE_W    = 1 + CAND_W + 1 + STATE_W + WORD_W + 1 + 2 * ENTRY_W + 12 + ROW_W + 4;
  localparam int MAX_LINES = 1 << 16;
  localparam int RESET_CYCLES = 4;

  // ---- line fields ---------------------------------------------------------
  localparam int F_START  = 4;
  localparam int F_KIND   = F_START + ROW_W;
  localparam int F_PREFIX = F_KIND + 12;
  localparam int F_END    = F_PREFIX + ENTRY_W;
  localparam int F_WE     = F_END + ENTRY_W;
  localparam int F_INDEX  = F_WE + 1;
  localparam int F_DATA   = F_INDEX + WORD_W;
  localparam int F_EXPECT = F_DATA + STATE_W;
  localparam int F_CAND   = F_EXPECT + 1;
  localparam int F_STOP   = F_CAND + CAND_W;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               scan_en = 1'b0;
  logic [1:0]         scan_in = '0;
  logic [1:0]         scan_out;
  logic               iss_valid = 1'b0;
  logic               iss_first = 1'b0;
  logic               iss_last = 1'b0;
  logic               iss_mask = 1'b0;
  logic [ROW_W-1:0]   iss_start = '0;
  logic [11:0]        iss_kind = '0;
  logic [ENTRY_W-1:0] iss_prefix = '0;
  logic [ENTRY_W-1:0] iss_end = '0;
  logic               rs_we = 1'b0;
  logic [WORD_W-1:0]  rs_index = '0;
  logic [STATE_W-1:0] rs_data = '0;
  logic               cand_valid;
  logic [CAND_W-1:0]  cand_data;

  stx_tile u_dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .iss_valid  (iss_valid),
    .iss_first  (iss_first),
    .iss_last   (iss_last),
    .iss_mask   (iss_mask),
    .iss_start  (iss_start),
    .iss_kind   (iss_kind),
    .iss_prefix (iss_prefix),
    .iss_end    (iss_end),
    .rs_we      (rs_we),
    .rs_index   (rs_index),
    .rs_data    (rs_data),
    .cand_valid (cand_valid),
    .cand_data  (cand_data)
  );

  always #5 clk = ~clk;

  logic [LINE_W-1:0] lines [MAX_LINES];

  int count;
  int latency;
  int passed;
  int failed;
  int candidates;

  // ---- one check -----------------------------------------------------------
  task automatic check(input int cycle, input bit want_valid, input logic [CAND_W-1:0] want);
    if (cand_valid !== want_valid || (want_valid && cand_data !== want)) begin
      failed++;
      if (failed <= 10) begin
        $display("tile: cycle %0d: cand_valid %b, expected %b", cycle, cand_valid, want_valid);
        if (want_valid) begin
          for (int c = 0; c < CLASSES; c++) begin
            $display("  class %0d: got cost %0d start %0d, expected cost %0d start %0d", c,
                     cand_data[CAND_CLASS_W*c +: COST_W],
                     cand_data[CAND_CLASS_W*c + COST_W +: ROW_W],
                     want[CAND_CLASS_W*c +: COST_W], want[CAND_CLASS_W*c + COST_W +: ROW_W]);
          end
        end
      end
    end else begin
      passed++;
    end
  endtask

  initial begin
    string path;
    logic [LINE_W-1:0] line;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "tile: no +vectors=FILE");
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      lines[i] = '0;
    end
    $readmemh(path, lines);
    count = 0;
    while (count < MAX_LINES && !lines[count][F_STOP]) begin
      count++;
    end
    if (count == 0 || count == MAX_LINES) begin
      $fatal(1, "tile: vector file %s has no stop line", path);
    end

    latency = u_dut.ISSUE_TO_ADD;
    passed = 0;
    failed = 0;
    candidates = 0;

    // ---- reset, with garbage on the data inputs --------------------------
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      iss_prefix = {6{28'hBADCAFE}};
      rs_index = WORD_W'(cycle);
      if (cycle > 1) begin
        check(cycle - RESET_CYCLES, 1'b0, '0);
      end
    end
    @(negedge clk);
    rst = 1'b0;

    // ---- issue of line n in cycle n, its write in cycle n + latency - 1 --
    for (int cycle = 0; cycle < count + latency + 2; cycle++) begin
      int write_line;
      int expect_line;

      if (cycle < count) begin
        line = lines[cycle];
      end else begin
        line = '0;
      end
      iss_valid  = line[0];
      iss_first  = line[1];
      iss_last   = line[2];
      iss_mask   = line[3];
      iss_start  = line[F_START +: ROW_W];
      iss_kind   = line[F_KIND +: 12];
      iss_prefix = line[F_PREFIX +: ENTRY_W];
      iss_end    = line[F_END +: ENTRY_W];

      write_line = cycle - (latency - 1);
      if (write_line >= 0 && write_line < count) begin
        line = lines[write_line];
      end else begin
        line = '0;
      end
      rs_we    = line[F_WE];
      rs_index = line[F_INDEX +: WORD_W];
      rs_data  = line[F_DATA +: STATE_W];

      expect_line = cycle - (latency + 1);
      if (expect_line >= 0 && expect_line < count && lines[expect_line][F_EXPECT]) begin
        check(cycle, 1'b1, lines[expect_line][F_CAND +: CAND_W]);
        candidates++;
      end else begin
        check(cycle, 1'b0, '0);
      end
      if (scan_out !== 2'b00) begin
        failed++;
      end

      @(negedge clk);
    end

    $display("tile: %0d lines, %0d candidates, latency %0d", count, candidates, latency);
    $display("tile: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || candidates == 0) begin
      $fatal(1, "tile: FAILED");
    end
    $finish;
  end

endmodule
