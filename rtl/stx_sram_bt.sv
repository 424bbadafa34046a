// ============================================================================
// stx_sram_bt.sv: backtrack-table SRAM wrapper, 256 x 128
// ============================================================================

module stx_sram_bt (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Macro held idle in test mode
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce && !scan_mode),
    .we_in   (we && !scan_mode),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
