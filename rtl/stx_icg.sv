// ============================================================================
// stx_icg.sv: clock-gate wrapper around the kit ICG cell
// ============================================================================

module stx_icg (
  input  logic clk,
  input  logic en,
  input  logic se,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (en),
    .SE   (se),
    .GCLK (gclk)
  );

endmodule
