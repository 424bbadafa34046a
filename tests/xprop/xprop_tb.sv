// ============================================================================
// xprop_tb.sv: four-state reset bench of the top level
// ============================================================================

`timescale 1ps/1ps

module xprop_tb;

  localparam int COMP_HALF_LOW  = 416;
  localparam int COMP_HALF_HIGH = 417;
  localparam int FAB_HALF       = 833;
  localparam int FAB_PHASE      = 311;
  localparam int DRIVE          = 100;

  localparam int PRE_RESET_FAB  = 4;
  localparam int RESET_FAB      = 24;
  localparam int SETTLE_FAB     = 64;
  localparam int BEATS          = 128;
  localparam int WATCHDOG_FAB   = 8000;
  localparam int MAX_REPORTS    = 20;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         comp_clk = 1'b0;
  logic         fab_clk  = 1'b0;
  logic         comp_rst_n = 1'b1;
  logic         fab_rst_n  = 1'b1;

  logic         col_valid = 1'b0;
  logic         col_sof   = 1'b0;
  logic         col_eoc   = 1'b0;
  logic [127:0] col_data  = '0;
  wire          col_credit;

  wire          stx_valid;
  wire  [63:0]  stx_data;
  logic         stx_ready = 1'b0;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in   = '0;
  wire  [16:0]  scan_out;

  stx_top dut (
    .comp_clk      (comp_clk),
    .comp_rst_n    (comp_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .col_valid     (col_valid),
    .col_sof       (col_sof),
    .col_eoc       (col_eoc),
    .col_data      (col_data),
    .col_credit    (col_credit),
    .stx_valid     (stx_valid),
    .stx_data      (stx_data),
    .stx_ready     (stx_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always begin
    #COMP_HALF_LOW  comp_clk = 1'b1;
    #COMP_HALF_HIGH comp_clk = 1'b0;
  end

  initial begin
    #FAB_PHASE;
    forever #FAB_HALF fab_clk = !fab_clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled on the falling edge of their own clock. Checking
  // starts with the first rising edge after both reset pins are released.
  bit          checking = 1'b0;
  int          failures = 0;
  int unsigned comp_samples = 0;
  int unsigned fab_samples  = 0;
  int unsigned words_seen   = 0;
  int unsigned reads_seen   = 0;
  int unsigned credits_seen = 0;
  bit          read_phase   = 1'b0;

  function automatic bit known(input logic [63:0] value);
    return !$isunknown(value);
  endfunction

  task automatic finish_run();
    $display("xprop: %0d compute and %0d fabric samples, %0d credits, %0d reads, %0d stixel words",
             comp_samples, fab_samples, credits_seen, reads_seen, words_seen);
    if (failures == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  // The run stops at the twentieth failure.
  task automatic report(input string what, input string value);
    failures++;
    $display("xprop: FAIL at %0t ps: %s is %s", $time, what, value);
    if (failures >= MAX_REPORTS) finish_run();
  endtask

  always @(negedge comp_clk) begin
    if (checking) begin
      comp_samples++;
      if (!known(col_credit)) report("col_credit", $sformatf("%b", col_credit));
      if (col_credit === 1'b1) credits_seen++;
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      fab_samples++;
      if (!known(stx_valid))     report("stx_valid", $sformatf("%b", stx_valid));
      if (!known(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if (!known(ahb_hresp))     report("ahb_hresp", $sformatf("%b", ahb_hresp));
      if (stx_valid === 1'b1) begin
        if (!known(stx_data)) report("stx_data while stx_valid", $sformatf("%h", stx_data));
        if (stx_ready === 1'b1) words_seen++;
      end
      if (read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        if (!known(ahb_hrdata)) report("ahb_hrdata after a read", $sformatf("%h", ahb_hrdata));
        reads_seen++;
      end
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  // One word read. The bus ready follows the slave during the data phase.
  task automatic read_register(input logic [11:0] addr, output logic [31:0] data,
                               output logic error);
    @(posedge fab_clk);
    #DRIVE;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hready = 1'b1;
    @(posedge fab_clk);
    #DRIVE;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    read_phase = 1'b1;
    do begin
      @(negedge fab_clk);
      ahb_hready = ahb_hreadyout;
    end while (ahb_hreadyout !== 1'b1);
    data  = ahb_hrdata;
    error = ahb_hresp;
    @(posedge fab_clk);
    #DRIVE;
    read_phase = 1'b0;
    ahb_hready = 1'b1;
  endtask

  // ==========================================================================
  // Column stream
  // ==========================================================================

  // One column of invalid cells, sent on credits returned after the reset,
  // so that stixel words reach the port.
  int credits = 0;

  always @(posedge comp_clk) begin
    if (checking && col_credit === 1'b1) credits++;
  end

  task automatic send_column();
    for (int beat = 0; beat < BEATS; beat++) begin
      do @(posedge comp_clk); while (credits == 0);
      #DRIVE;
      credits--;
      col_valid = 1'b1;
      col_sof   = (beat == 0);
      col_eoc   = (beat == BEATS - 1);
      @(posedge comp_clk);
      #DRIVE;
      col_valid = 1'b0;
      col_sof   = 1'b0;
      col_eoc   = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] id_data;
  logic        id_error;

  initial begin
    repeat (PRE_RESET_FAB) @(posedge fab_clk);
    #(FAB_HALF / 2);
    comp_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(RESET_FAB * 2 * FAB_HALF);
    comp_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    $display("xprop: reset pins low for %0d ps, released at %0t ps",
             RESET_FAB * 2 * FAB_HALF, $time);
    @(posedge fab_clk);
    checking = 1'b1;

    repeat (SETTLE_FAB) @(posedge fab_clk);
    ahb_hready = 1'b1;
    stx_ready  = 1'b1;
    read_register(12'h000, id_data, id_error);
    if (id_error === 1'b0) begin
      $display("xprop: ID read %h with OKAY", id_data);
    end else begin
      $display("xprop: ID read ended with ERROR");
    end

    send_column();
    wait (words_seen > 0);
    repeat (SETTLE_FAB) @(posedge fab_clk);

    if (reads_seen == 0) begin
      $display("xprop: FAIL: no read completed with OKAY, ahb_hrdata was not checked");
      failures++;
    end
    finish_run();
  end

  initial begin
    #(WATCHDOG_FAB * 2 * FAB_HALF);
    $display("xprop: FAIL: watchdog after %0d fabric cycles, %0d stixel words seen",
             WATCHDOG_FAB, words_seen);
    failures++;
    finish_run();
  end

endmodule
