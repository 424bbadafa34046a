// ============================================================================
// stx_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module stx_tb;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         comp_clk;
  logic         comp_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;

  logic         col_valid;
  logic         col_sof;
  logic         col_eoc;
  logic [127:0] col_data;
  logic         col_credit;

  logic         stx_valid;
  logic [63:0]  stx_data;
  logic         stx_ready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en;
  logic         scan_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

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

  `include "stx_tb_base.svh"
  `include "stx_tb_case.svh"
  `include "stx_tb_ahb.svh"
  `include "stx_tb_stream.svh"
  `include "stx_tb_sink.svh"
  `include "stx_tb_overflow.svh"
  `include "stx_tb_runs.svh"

endmodule
