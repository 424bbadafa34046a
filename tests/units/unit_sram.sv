// ============================================================================
// unit_sram.sv: behavioural single-port SRAM for the unit testbenches
// ============================================================================

// Read data is valid for exactly one cycle after a read and is junk in every
// other cycle, so a unit that relies on held data fails.
module unit_sram #(
  parameter int WIDTH  = 32,
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              ce,
  input  logic              we,
  input  logic [ADDR_W-1:0] addr,
  input  logic [WIDTH-1:0]  wdata,
  output logic [WIDTH-1:0]  rdata
);

  logic [WIDTH-1:0] mem [1 << ADDR_W];

  function automatic logic [WIDTH-1:0] junk();
    logic [WIDTH-1:0] value;
    for (int i = 0; i < WIDTH; i += 32) begin
      value[i +: 32] = $urandom;
    end
    return value;
  endfunction

  always @(posedge clk) begin
    if (ce && we) begin
      mem[addr] <= wdata;
    end
    if (ce && !we) begin
      rdata <= mem[addr];
    end else begin
      rdata <= junk();
    end
  end

endmodule
