// ============================================================================
// stx_sram_ground.sv: ground-table SRAM wrapper, 256 x 32
// ============================================================================

module stx_sram_ground (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Macro held idle in test mode
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce && !scan_mode),
    .we_in   (we && !scan_mode),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
