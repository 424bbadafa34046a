// ============================================================================
// stx_hub_trans.sv: half merge, transition adds and minimum
// ============================================================================

module stx_hub_trans
  import stx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           col_start,
  input  logic [2*CLASSES-1:0]           col_kind,
  input  logic [CLASSES*3*TRANS_W-1:0]   col_trans,

  input  logic [1:0]                     red_valid,
  input  logic [CAND_W-1:0]              red_data0,
  input  logic [CAND_W-1:0]              red_data1,

  output logic                           res_valid,
  output logic [ROW_W-1:0]               res_row,
  output logic [STATE_W-1:0]             res_state,
  output logic [CLASSES*3-1:0]           res_pred,
  output logic [CLASSES*ROW_W-1:0]       res_start,
  output logic [2:0]                     res_top
);

  // ==========================================================================
  // 2-to-1 between halves, row count
  // ==========================================================================

  logic [CAND_W-1:0] merged;
  logic              merge_valid_q;
  logic [ROW_W-1:0]  merge_row_q;
  logic [CAND_W-1:0] merge_data_q;
  logic [ROW_W-1:0]  row_count_q;

  stx_hub_min u_min_halves (
    .a (red_data0),
    .b (red_data1),
    .y (merged)
  );

  always_ff @(posedge clk) begin
    if (rst || col_start) begin
      row_count_q <= '0;
    end else if (&red_valid) begin
      row_count_q <= row_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= &red_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_row_q  <= row_count_q;
    merge_data_q <= merged;
  end

  // ==========================================================================
  // Transition adds
  // ==========================================================================

  // Sums are formed per predecessor class c' and successor kind b, because
  // classes of one kind share their minimum.
  logic [COST_W-1:0] cost [CLASSES];
  logic [COST_W-1:0] sum_sat [CLASSES][3];

  always_comb begin
    for (int p = 0; p < CLASSES; p++) begin
      cost[p] = merge_data_q[p*CAND_CLASS_W +: COST_W];
      for (int b = 0; b < 3; b++) begin
        logic [COST_W:0] sum;
        sum = {1'b0, cost[p]} + {{(COST_W+1-TRANS_W){1'b0}}, col_trans[(3*p+b)*TRANS_W +: TRANS_W]};
        sum_sat[p][b] = (sum > {1'b0, COST_SAT}) ? COST_SAT : sum[COST_W-1:0];
      end
    end
  end

  // The top row's class comes from the costs alone, lower class on a tie.
  logic [COST_W-1:0] top_pair_cost [3];
  logic              top_pair_odd [3];

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      top_pair_odd[q]  = cost[2*q+1] < cost[2*q];
      top_pair_cost[q] = top_pair_odd[q] ? cost[2*q+1] : cost[2*q];
    end
  end

  logic                      add_valid_q;
  logic [ROW_W-1:0]          add_row_q;
  logic [COST_W-1:0]         add_sum_q [CLASSES][3];
  logic [COST_W-1:0]         add_top_cost_q [3];
  logic                      add_top_odd_q [3];
  logic [CLASSES*ROW_W-1:0]  add_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid_q <= 1'b0;
    end else begin
      add_valid_q <= merge_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    add_row_q      <= merge_row_q;
    add_sum_q      <= sum_sat;
    add_top_cost_q <= top_pair_cost;
    add_top_odd_q  <= top_pair_odd;
    for (int c = 0; c < CLASSES; c++) begin
      add_start_q[c*ROW_W +: ROW_W] <= merge_data_q[c*CAND_CLASS_W + COST_W +: ROW_W];
    end
  end

  // ==========================================================================
  // Pair minima
  // ==========================================================================

  logic [COST_W-1:0] pair_cost [3][3];
  logic              pair_odd [3][3];
  logic [2:0]        top_class;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int b = 0; b < 3; b++) begin
        pair_odd[q][b]  = add_sum_q[2*q+1][b] < add_sum_q[2*q][b];
        pair_cost[q][b] = pair_odd[q][b] ? add_sum_q[2*q+1][b] : add_sum_q[2*q][b];
      end
    end
  end

  always_comb begin
    logic [COST_W-1:0] best;
    best      = add_top_cost_q[0];
    top_class = {2'd0, add_top_odd_q[0]};
    for (int q = 1; q < 3; q++) begin
      if (add_top_cost_q[q] < best) begin
        best      = add_top_cost_q[q];
        top_class = 3'(2*q) | {2'd0, add_top_odd_q[q]};
      end
    end
  end

  logic                      pair_valid_q;
  logic [ROW_W-1:0]          pair_row_q;
  logic [COST_W-1:0]         pair_cost_q [3][3];
  logic                      pair_odd_q [3][3];
  logic [CLASSES*ROW_W-1:0]  pair_start_q;
  logic [2:0]                pair_top_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= add_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    pair_row_q   <= add_row_q;
    pair_cost_q  <= pair_cost;
    pair_odd_q   <= pair_odd;
    pair_start_q <= add_start_q;
    pair_top_q   <= top_class;
  end

  // ==========================================================================
  // Minimum of three pairs, class select
  // ==========================================================================

  // The three pairs are compared at once, and ties still go to the lower
  // predecessor class. The hub output register takes the result.
  logic [COST_W-1:0] kind_cost [3];
  logic [2:0]        kind_pred [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      logic beat01;
      logic beat02;
      logic beat12;
      beat01 = pair_cost_q[1][b] < pair_cost_q[0][b];
      beat02 = pair_cost_q[2][b] < pair_cost_q[0][b];
      beat12 = pair_cost_q[2][b] < pair_cost_q[1][b];
      if (beat02 && beat12) begin
        kind_cost[b] = pair_cost_q[2][b];
        kind_pred[b] = {2'd2, pair_odd_q[2][b]};
      end else if (beat01) begin
        kind_cost[b] = pair_cost_q[1][b];
        kind_pred[b] = {2'd1, pair_odd_q[1][b]};
      end else begin
        kind_cost[b] = pair_cost_q[0][b];
        kind_pred[b] = {2'd0, pair_odd_q[0][b]};
      end
    end
    for (int c = 0; c < CLASSES; c++) begin
      unique case (col_kind[2*c +: 2])
        KIND_GROUND: begin
          res_state[c*COST_W +: COST_W] = kind_cost[0];
          res_pred[c*3 +: 3]            = kind_pred[0];
        end
        KIND_SKY: begin
          res_state[c*COST_W +: COST_W] = kind_cost[2];
          res_pred[c*3 +: 3]            = kind_pred[2];
        end
        default: begin
          res_state[c*COST_W +: COST_W] = kind_cost[1];
          res_pred[c*3 +: 3]            = kind_pred[1];
        end
      endcase
    end
  end

  assign res_valid = pair_valid_q;
  assign res_row   = pair_row_q;
  assign res_start = pair_start_q;
  assign res_top   = pair_top_q;

endmodule
