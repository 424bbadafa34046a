// ============================================================================
// stx_sram_queue.sv: stixel-queue register-file wrapper, 64 x 64
// ============================================================================

module stx_sram_queue (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        scan_mode,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Macro held idle in test mode
  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (wen && !scan_mode),
    .ren_in    (ren && !scan_mode),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
