// ============================================================================
// stx_tile.sv: segment-cost tile
// ============================================================================

module stx_tile
  import stx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [1:0]         scan_in,
  output logic [1:0]         scan_out,

  input  logic               iss_valid,
  input  logic               iss_first,
  input  logic               iss_last,
  input  logic               iss_mask,
  input  logic [ROW_W-1:0]   iss_start,
  input  logic [11:0]        iss_kind,
  input  logic [ENTRY_W-1:0] iss_prefix,
  input  logic [ENTRY_W-1:0] iss_end,

  input  logic               rs_we,
  input  logic [WORD_W-1:0]  rs_index,
  input  logic [STATE_W-1:0] rs_data,

  output logic               cand_valid,
  output logic [CAND_W-1:0]  cand_data
);

  // Cycles from the presentation of an issue to its add stage
  localparam int ISSUE_TO_ADD = 7;

  localparam int BASE_W       = 17;
  localparam int TERM_STAGE   = 5;
  localparam int STAGES       = ISSUE_TO_ADD - 1;

  typedef struct packed {
    logic             first;
    logic             last;
    logic             mask;
    logic [ROW_W-1:0] start;
  } issue_t;

  // Chains are stitched in the netlist.
  assign scan_out = '0;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic               in_valid;
  issue_t             in_issue;
  logic [11:0]        in_kind;
  logic [ENTRY_W-1:0] in_prefix;
  logic [ENTRY_W-1:0] in_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= iss_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_issue  <= '{first: iss_first, last: iss_last, mask: iss_mask, start: iss_start};
    in_kind   <= iss_kind;
    in_prefix <= iss_prefix;
    in_end    <= iss_end;
  end

  // ==========================================================================
  // Issue controls, stages 1 to 6
  // ==========================================================================

  logic [STAGES:1] valid_q;
  issue_t          issue_q [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    issue_q[1] <= in_issue;
    for (int s = 2; s <= STAGES; s++) begin
      issue_q[s] <= issue_q[s-1];
    end
  end

  // ==========================================================================
  // Stage 1: segment sums Q = P[v+1] - P[u]
  // ==========================================================================

  logic [DISP_W-1:0]  disparity_1;
  logic [COUNT_W-1:0] count_1;
  logic [SQ_W-1:0]    square_1;

  always_ff @(posedge clk) begin
    disparity_1 <= in_end[DISP_LSB +: DISP_W] - in_prefix[DISP_LSB +: DISP_W];
    count_1     <= in_end[COUNT_LSB +: COUNT_W] - in_prefix[COUNT_LSB +: COUNT_W];
    square_1    <= in_end[SQ_LSB +: SQ_W] - in_prefix[SQ_LSB +: SQ_W];
  end

  // ---- score and residual sums ----------------------------------------------
  logic [CLASSES-1:0][SCORE_SUM_W-1:0] score_1;
  logic [RES_W-1:0]                    ground_1;
  logic [RES_W-1:0]                    sky_1;
  logic [11:0]                         kind_1;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      score_1[c] <= in_end[SCORE_SUM_W*c +: SCORE_SUM_W] - in_prefix[SCORE_SUM_W*c +: SCORE_SUM_W];
    end
    ground_1 <= in_end[GRES_LSB +: RES_W] - in_prefix[GRES_LSB +: RES_W];
    sky_1    <= in_end[SRES_LSB +: RES_W] - in_prefix[SRES_LSB +: RES_W];
    kind_1   <= in_kind;
  end

  // ==========================================================================
  // Stage 2: base of each class, S_c + G, S_c + K or S_c alone for objects
  // ==========================================================================

  logic [CLASSES-1:0][BASE_W-1:0] base;
  logic [CLASSES-1:0]             object;

  for (genvar c = 0; c < CLASSES; c++) begin : g_base
    logic [RES_W-1:0] residual;

    always_comb begin
      residual = '0;
      if (!kind_1[2*c]) begin
        residual = kind_1[2*c+1] ? sky_1 : ground_1;
      end
    end

    assign base[c]   = BASE_W'(score_1[c]) + BASE_W'(residual);
    assign object[c] = kind_1[2*c];
  end

  // ==========================================================================
  // Stages 2 to 5: object term, with the bases alongside
  // ==========================================================================

  logic [COST_W-1:0] term;

  stx_tile_object u_object (
    .clk       (clk),
    .disparity (disparity_1),
    .count     (count_1),
    .square    (square_1),
    .term      (term)
  );

  logic [CLASSES-1:0][BASE_W-1:0] base_q   [2:TERM_STAGE];
  logic [CLASSES-1:0]             object_q [2:TERM_STAGE];

  always_ff @(posedge clk) begin
    base_q[2]   <= base;
    object_q[2] <= object;
    for (int s = 3; s <= TERM_STAGE; s++) begin
      base_q[s]   <= base_q[s-1];
      object_q[s] <= object_q[s-1];
    end
  end

  // ==========================================================================
  // Stage 6: data cost D_c
  // ==========================================================================

  // D is capped at 2^20 - 1 rather than COST_SAT. Both saturate the E adder,
  // and the cap needs only the carry out.
  logic [STATE_W-1:0] cost_6;

  for (genvar c = 0; c < CLASSES; c++) begin : g_cost
    logic [COST_W:0]   total;
    logic [COST_W-1:0] cost;

    always_comb begin
      total = (COST_W+1)'(base_q[TERM_STAGE][c]);
      if (object_q[TERM_STAGE][c]) begin
        total = {1'b0, COST_W'(base_q[TERM_STAGE][c])} + {1'b0, term};
      end
    end

    always_ff @(posedge clk) begin
      cost <= total[COST_W-1:0] | {COST_W{total[COST_W]}};
    end

    assign cost_6[COST_W*c +: COST_W] = cost;
  end

  // ==========================================================================
  // Row state, read in stage 6
  // ==========================================================================

  logic [STATE_W-1:0] state_held;
  logic [STATE_W-1:0] state_fresh;
  logic               state_use_fresh;

  stx_tile_state u_state (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .rs_we      (rs_we),
    .rs_index   (rs_index),
    .rs_data    (rs_data),
    .read_index (issue_q[STAGES-1].start[ROW_W-1:3]),
    .add_index  (issue_q[STAGES].start[ROW_W-1:3]),
    .held       (state_held),
    .fresh      (state_fresh),
    .use_fresh  (state_use_fresh)
  );

  // ==========================================================================
  // Stage 7: E adder and running minimum
  // ==========================================================================

  stx_tile_min u_min (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .valid      (valid_q[STAGES]),
    .first      (issue_q[STAGES].first),
    .last       (issue_q[STAGES].last),
    .mask       (issue_q[STAGES].mask),
    .start      (issue_q[STAGES].start),
    .cost       (cost_6),
    .held       (state_held),
    .fresh      (state_fresh),
    .use_fresh  (state_use_fresh),
    .cand_valid (cand_valid),
    .cand_data  (cand_data)
  );

endmodule
