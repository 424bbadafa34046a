// ============================================================================
// stx_sram_prefix.sv: prefix-table SRAM wrapper, 64 x 256
// ============================================================================

module stx_sram_prefix (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Macro held idle in test mode
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce && !scan_mode),
    .we_in   (we && !scan_mode),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
