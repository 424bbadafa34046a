// ============================================================================
// tb_writer.sv: writer testbench against reference-model stixel words
// ============================================================================

`timescale 1ns/1ps

module tb_writer;
  import stx_pkg::*;

  localparam int MAX_WORDS = 4096;
  localparam int TIMEOUT   = 100000;

  // ==========================================================================
  // Clock, reset and unit under test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic               seg_valid = 1'b0;
  logic               seg_ready;
  logic [ROW_W-1:0]   seg_start = '0;
  logic [ROW_W-1:0]   seg_end   = '0;
  logic [2:0]         seg_class = '0;
  logic [DISP_W-1:0]  seg_disp  = '0;
  logic [COUNT_W-1:0] seg_count = '0;
  logic [COL_W-1:0]   seg_col   = '0;
  logic               seg_last  = 1'b0;
  logic               q_we;
  logic [63:0]        q_wdata;
  logic               q_full    = 1'b0;
  logic               stixel_done;

  stx_writer u_dut (
    .clk         (clk),
    .rst         (rst),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_start   (seg_start),
    .seg_end     (seg_end),
    .seg_class   (seg_class),
    .seg_disp    (seg_disp),
    .seg_count   (seg_count),
    .seg_col     (seg_col),
    .seg_last    (seg_last),
    .q_we        (q_we),
    .q_wdata     (q_wdata),
    .q_full      (q_full),
    .stixel_done (stixel_done)
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [63:0] inputs   [MAX_WORDS];
  logic [63:0] expected [MAX_WORDS];
  int          total;

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string msg);
    errors++;
    $display("tb_writer: ERROR at cycle %0d: %s", cycle, msg);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT) begin
      $fatal(1, "tb_writer: FAIL, time-out");
    end
  end

  // ==========================================================================
  // Segment driver and queue stand-in
  // ==========================================================================

  int valid_pct = 100;
  int full_pct  = 0;
  int full_hold = 0;
  int sent      = 0;
  int written   = 0;
  int done      = 0;
  int stalls    = 0;
  bit taken     = 1'b0;

  task automatic offer(input logic [63:0] word);
    seg_start = word[7:0];
    seg_end   = word[15:8];
    seg_class = word[18:16];
    seg_disp  = word[37:19];
    seg_count = word[46:38];
    seg_col   = word[56:47];
    seg_last  = word[57];
  endtask

  always @(posedge clk) begin
    taken = !rst && seg_valid && seg_ready;
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (taken) begin
        sent++;
        seg_valid = 1'b0;
      end
      if (!seg_valid && (sent < total) && (($urandom % 100) < valid_pct)) begin
        seg_valid = 1'b1;
        offer(inputs[sent]);
      end else if (!seg_valid) begin
        offer({$urandom, $urandom});
      end

      if (full_hold > 0) begin
        full_hold--;
      end else begin
        q_full = ($urandom % 100) < full_pct;
        if (q_full && (($urandom % 20) == 0)) begin
          full_hold = 30 + $urandom % 40;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (!seg_ready && !q_full) begin
        fail("seg_ready low while the queue has room");
      end
      if (!seg_ready) begin
        stalls++;
      end
      if (q_we && q_full) begin
        fail("queue written while full");
      end
      if (q_we) begin
        if (written >= total) begin
          fail("word beyond the last segment");
        end else if (q_wdata !== expected[written]) begin
          fail($sformatf("word %0d is %h, expected %h", written, q_wdata, expected[written]));
        end
        written++;
      end
      if (stixel_done) begin
        done++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int start_cycle;
    int part;
    for (int k = 0; k < MAX_WORDS; k++) begin
      inputs[k] = '1;
    end
    $readmemh("vectors/wr_inputs.hex", inputs);
    $readmemh("vectors/wr_expected.hex", expected);
    total = 0;
    while ((total < MAX_WORDS) && (inputs[total] != '1)) begin
      total++;
    end
    if (total < 100) begin
      $fatal(1, "tb_writer: FAIL, only %0d segments read", total);
    end
    part = total / 3;

    repeat (5) @(negedge clk);
    rst = 1'b0;

    // Full rate: one word a cycle once the pipeline has filled.
    start_cycle = cycle;
    wait (written == part);
    $display("tb_writer: %0d words in %0d cycles with the queue free", part, cycle - start_cycle);
    if (cycle - start_cycle > part + 8) begin
      fail("writer slower than one word a cycle");
    end

    valid_pct = 70;
    full_pct  = 35;
    wait (written == 2 * part);
    valid_pct = 100;
    full_pct  = 80;
    wait (written == total);
    repeat (10) @(negedge clk);

    if (done != total) begin
      fail($sformatf("%0d stixel_done pulses for %0d words", done, total));
    end
    if (stalls == 0) begin
      fail("seg_ready never went low");
    end
    if (errors != 0) begin
      $fatal(1, "tb_writer: FAIL, %0d errors", errors);
    end
    $display("tb_writer: PASS, %0d words, %0d stall cycles", written, stalls);
    $finish;
  end

endmodule
