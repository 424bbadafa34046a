// ============================================================================
// tb_units.sv: synchronizers and SRAM wrappers testbench
// ============================================================================

`timescale 1ps/1ps

module tb_units;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  logic clk = 1'b0;

  always #500 clk = !clk;

  // ==========================================================================
  // Reset synchronizer
  // ==========================================================================

  logic rst_n     = 1'b0;
  logic scan_mode = 1'b0;
  logic rst;

  stx_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // Edges of clk since the last change of rst_n, and the count at which rst
  // last changed
  int edges = 0;
  int rst_edge = -1;

  always @(posedge clk) begin
    edges++;
  end

  always @(rst) begin
    rst_edge = edges;
  end

  task automatic check_rst_sync(input int offset);
    // Fall at offset ps after an edge, then rise after 10 edges
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    edges = 0;
    repeat (10) @(posedge clk);
    check(rst === 1'b1, "rst high while rst_n low");
    check(rst_edge == 2, $sformatf("rst asserted on edge %0d, expected 2", rst_edge));
    #(offset);
    rst_n = 1'b1;
    edges = 0;
    repeat (10) @(posedge clk);
    check(rst === 1'b0, "rst low after release");
    check(rst_edge == 4, $sformatf("rst released on edge %0d, expected 4", rst_edge));
  endtask

  // ==========================================================================
  // Flop-chain synchronizers
  // ==========================================================================

  logic sync_rst = 1'b1;
  logic sync_d   = 1'b0;
  logic q2;
  logic q3;
  logic q4;

  stx_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_sync2 (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (q2)
  );

  stx_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync3 (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (q3)
  );

  stx_sync #(.STAGES(4), .RESET_VALUE(1'b0)) u_sync4 (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (q4)
  );

  task automatic check_sync();
    logic [5:0] trace2;
    logic [5:0] trace3;
    logic [5:0] trace4;
    sync_rst = 1'b1;
    sync_d   = 1'b0;
    repeat (5) @(posedge clk);
    #100;
    check(q2 === 1'b1 && q3 === 1'b0 && q4 === 1'b0, "synchronizer reset values");
    sync_rst = 1'b0;
    repeat (5) @(posedge clk);
    #100;
    check(q2 === 1'b0, "two-stage output follows d after release");
    sync_d = 1'b1;
    for (int i = 0; i < 6; i++) begin
      @(posedge clk);
      #100;
      trace2[i] = q2;
      trace3[i] = q3;
      trace4[i] = q4;
    end
    check(trace2 == 6'b111110, $sformatf("two-stage latency, trace %b", trace2));
    check(trace3 == 6'b111100, $sformatf("three-stage latency, trace %b", trace3));
    check(trace4 == 6'b111000, $sformatf("four-stage latency, trace %b", trace4));
    sync_rst = 1'b1;
    @(posedge clk);
    #100;
    check(q2 === 1'b1 && q3 === 1'b0 && q4 === 1'b0, "synchronous reset of a chain");
  endtask

  // ==========================================================================
  // SRAM wrappers
  // ==========================================================================

  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wdata = '0;
  logic [255:0] prefix_rdata;
  logic [127:0] bt_rdata;
  logic [31:0]  ground_rdata;
  logic         q_wen = 1'b0;
  logic         q_ren = 1'b0;
  logic [63:0]  q_rdata;

  stx_sram_prefix u_prefix (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr[5:0]),
    .wdata     (wdata),
    .rdata     (prefix_rdata)
  );

  stx_sram_bt u_bt (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata[127:0]),
    .rdata     (bt_rdata)
  );

  stx_sram_ground u_ground (
    .clk       (clk),
    .scan_mode (scan_mode),
    .ce        (ce),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata[31:0]),
    .rdata     (ground_rdata)
  );

  stx_sram_queue u_queue (
    .wclk      (clk),
    .rclk      (clk),
    .scan_mode (scan_mode),
    .wen       (q_wen),
    .waddr     (addr[5:0]),
    .wdata     (wdata[63:0]),
    .ren       (q_ren),
    .raddr     (addr[5:0]),
    .rdata     (q_rdata)
  );

  function automatic logic [255:0] pattern(input int a, input int salt);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = 32'(a * 32'h9E37_79B9 + i * 32'h85EB_CA6B + salt);
    end
    return value;
  endfunction

  // Drive one access for one cycle, then leave the port idle
  task automatic access(input bit write, input bit queue_port, input int a, input logic [255:0] value);
    @(negedge clk);
    addr  = 8'(a);
    wdata = value;
    if (queue_port) begin
      q_wen = write;
      q_ren = !write;
    end else begin
      ce = 1'b1;
      we = write;
    end
    @(negedge clk);
    ce    = 1'b0;
    we    = 1'b0;
    q_wen = 1'b0;
    q_ren = 1'b0;
    addr  = 8'hFF;
    wdata = '1;
  endtask

  task automatic check_srams();
    // Write every word with test mode off. The prefix macro keeps the last
    // quarter, because it sees only addr[5:0].
    for (int a = 0; a < 64; a++) begin
      access(1'b1, 1'b0, a, pattern(a, 1));
      access(1'b1, 1'b1, a, pattern(a, 2));
    end
    for (int a = 64; a < 256; a++) begin
      access(1'b1, 1'b0, a, pattern(a, 1));
    end

    // Read back, valid the cycle after the read and held while idle
    for (int a = 0; a < 256; a += 3) begin
      access(1'b0, 1'b0, a, '0);
      check(bt_rdata == 128'(pattern(a, 1)), $sformatf("backtrack word %0d", a));
      check(ground_rdata == 32'(pattern(a, 1)), $sformatf("ground word %0d", a));
      if (a < 64) begin
        check(prefix_rdata == pattern(a + 192, 1), $sformatf("prefix word %0d", a));
        access(1'b0, 1'b1, a, '0);
        check(q_rdata == 64'(pattern(a, 2)), $sformatf("queue word %0d", a));
      end
      repeat (2) @(negedge clk);
      check(bt_rdata == 128'(pattern(a, 1)), $sformatf("backtrack word %0d held", a));
    end

    // A write leaves the read output alone
    access(1'b0, 1'b0, 5, '0);
    access(1'b1, 1'b0, 6, pattern(6, 7));
    check(ground_rdata == 32'(pattern(5, 1)), "read output held over a write");

    // Test mode blocks writes and reads
    scan_mode = 1'b1;
    access(1'b1, 1'b0, 9, pattern(9, 3));
    access(1'b1, 1'b1, 9, pattern(9, 3));
    access(1'b0, 1'b0, 9, '0);
    access(1'b0, 1'b1, 9, '0);
    check(ground_rdata == 32'(pattern(5, 1)), "read blocked in test mode");
    check(q_rdata == 64'(pattern(63, 2)), "queue read blocked in test mode");
    scan_mode = 1'b0;
    access(1'b0, 1'b0, 9, '0);
    access(1'b0, 1'b1, 9, '0);
    check(prefix_rdata == pattern(9 + 192, 1), "prefix write blocked in test mode");
    check(bt_rdata == 128'(pattern(9, 1)), "backtrack write blocked in test mode");
    check(ground_rdata == 32'(pattern(9, 1)), "ground write blocked in test mode");
    check(q_rdata == 64'(pattern(9, 2)), "queue write blocked in test mode");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    for (int offset = 50; offset < 1000; offset += 150) begin
      check_rst_sync(offset);
    end

    // Test-mode bypass
    scan_mode = 1'b1;
    #10;
    check(rst === 1'b0, "bypass follows rst_n high");
    rst_n = 1'b0;
    #10;
    check(rst === 1'b1, "bypass follows rst_n low at once");
    rst_n = 1'b1;
    #10;
    check(rst === 1'b0, "bypass follows rst_n rising at once");
    scan_mode = 1'b0;

    check_sync();
    check_srams();

    if (errors == 0) begin
      $display("PASS tb_units");
    end else begin
      $display("FAILED tb_units: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
