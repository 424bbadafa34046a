// ============================================================================
// stx_tile_min.sv: E adder and running minimum, one stage
// ============================================================================

module stx_tile_min
  import stx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               valid,
  input  logic               first,
  input  logic               last,
  input  logic               mask,
  input  logic [ROW_W-1:0]   start,
  input  logic [STATE_W-1:0] cost,
  input  logic [STATE_W-1:0] held,
  input  logic [STATE_W-1:0] fresh,
  input  logic               use_fresh,
  output logic               cand_valid,
  output logic [CAND_W-1:0]  cand_data
);

  // The candidate is formed for both the held entry and the write-port
  // register, and the bypass picks one afterwards. This keeps the index
  // compare out of the adder path.
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [COST_W-1:0] best_cost;
    logic [ROW_W-1:0]  best_start;
    logic [COST_W-1:0] held_value;
    logic [COST_W-1:0] fresh_value;
    logic              held_lower;
    logic              fresh_lower;
    logic [COST_W-1:0] candidate;
    logic              lower;
    logic              take;
    logic              class_clk;

    stx_tile_candidate u_held (
      .state (held[COST_W*c +: COST_W]),
      .cost  (cost[COST_W*c +: COST_W]),
      .best  (best_cost),
      .value (held_value),
      .lower (held_lower)
    );

    stx_tile_candidate u_fresh (
      .state (fresh[COST_W*c +: COST_W]),
      .cost  (cost[COST_W*c +: COST_W]),
      .best  (best_cost),
      .value (fresh_value),
      .lower (fresh_lower)
    );

    // ---- select --------------------------------------------------------
    // A saturated candidate is lower exactly when its raw sum is, or when
    // the minimum is still COST_MASK.
    always_comb begin
      if (mask) begin
        candidate = COST_MASK;
      end else if (use_fresh) begin
        candidate = fresh_value;
      end else begin
        candidate = held_value;
      end
      lower = !mask && ((use_fresh ? fresh_lower : held_lower) || (best_cost == COST_MASK));
      take  = valid && (first || lower);
    end

    // ---- running minimum, also the output register --------------------
    // The register loads through a clock gate instead of an enable mux, so
    // take drives one gate pin rather than 28 mux selects.
    stx_icg u_gate (
      .clk  (clk),
      .en   (take),
      .se   (scan_en),
      .gclk (class_clk)
    );

    always_ff @(posedge class_clk) begin
      best_cost  <= candidate;
      best_start <= start;
    end

    assign cand_data[CAND_CLASS_W*c +: CAND_CLASS_W] = {best_start, best_cost};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= valid && last;
    end
  end

endmodule
