// ============================================================================
// stx_rst_sync.sv: reset synchronizer with scan bypass
// ============================================================================

module stx_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst,
  output logic released
);

  logic meta;
  logic settled;
  logic release_early;
  logic release_late;

  // Asynchronous assertion into the first two flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta    <= 1'b0;
      settled <= 1'b0;
    end else begin
      meta    <= 1'b1;
      settled <= meta;
    end
  end

  // Two plain flops make the assertion synchronous as well
  always_ff @(posedge clk) begin
    release_early <= settled;
    release_late  <= release_early;
  end

  assign rst = scan_mode ? !rst_n : !release_late;

  // The pin's rise as the first plain flop has taken it: high from the
  // third edge after the pin rises, so that at the fourth edge rst is
  // still high and released already is. Scan mode has no release window.
  assign released = !scan_mode && release_early;

endmodule
