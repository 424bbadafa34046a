// ============================================================================
// stx_tile_candidate.sv: saturating E add and compare with the minimum
// ============================================================================

module stx_tile_candidate
  import stx_pkg::*;
(
  input  logic [COST_W-1:0] state,
  input  logic [COST_W-1:0] cost,
  input  logic [COST_W-1:0] best,
  output logic [COST_W-1:0] value,
  output logic              lower
);

  localparam int WIDE = COST_W + 2;

  logic [WIDE-1:0]   wide_state;
  logic [WIDE-1:0]   wide_cost;
  logic [WIDE-1:0]   wide_best;
  logic [COST_W:0]   total;
  logic [WIDE-1:0]   bias_sum;
  logic [WIDE-1:0]   bias_carry;
  logic [WIDE-1:0]   biased;
  logic              saturate;
  logic [WIDE-1:0]   compare_sum;
  logic [WIDE-1:0]   compare_majority;
  logic [WIDE-1:0]   compare_carry;
  logic [WIDE-1:0]   difference;

  assign wide_state = WIDE'(state);
  assign wide_cost  = WIDE'(cost);
  assign wide_best  = WIDE'(best);

  // ---- E + D ---------------------------------------------------------------
  assign total = {1'b0, state} + {1'b0, cost};

  // ---- saturation ----------------------------------------------------------
  // E + D reaches COST_SAT exactly when E + D + 2 reaches 2^20. That carry
  // is formed beside the adder, not from its sum.
  assign bias_sum   = wide_state ^ wide_cost ^ WIDE'(2);
  assign bias_carry = ((wide_state & wide_cost) | ((wide_state | wide_cost) & WIDE'(2))) << 1;
  assign biased     = bias_sum + bias_carry;
  assign saturate   = |biased[WIDE-1:COST_W];

  assign value = saturate ? COST_SAT : total[COST_W-1:0];

  // ---- E + D - best, negative when lower -----------------------------------
  // The +1 of the negated minimum goes into the free carry bit.
  assign compare_sum      = wide_state ^ wide_cost ^ ~wide_best;
  assign compare_majority = (wide_state & wide_cost) | (wide_state & ~wide_best) | (wide_cost & ~wide_best);
  assign compare_carry    = {compare_majority[WIDE-2:0], 1'b1};
  assign difference       = compare_sum + compare_carry;
  assign lower            = difference[WIDE-1];

endmodule
