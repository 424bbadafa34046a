// ============================================================================
// stx_tile_object.sv: object term, four pipeline stages
// ============================================================================

module stx_tile_object
  import stx_pkg::*;
(
  input  logic               clk,
  input  logic [DISP_W-1:0]  disparity,
  input  logic [COUNT_W-1:0] count,
  input  logic [SQ_W-1:0]    square,
  output logic [COST_W-1:0]  term
);

  localparam int SQUARE_W     = 2 * DISP_W;
  localparam int SPREAD_W     = SQ_W + COUNT_W + 1;
  localparam int RECIP_W      = 17;
  localparam int PRODUCT_W    = SPREAD_W - 1 + RECIP_W - 1;
  localparam int SHIFT        = 22;
  localparam int FOLD         = (DISP_W + 1) / 2;
  localparam int SPREAD_ROWS  = COUNT_W + FOLD;
  localparam int PRODUCT_ROWS = RECIP_W - 1;

  // ==========================================================================
  // Stage 2: W = N*SQ - SD*SD, two rows
  // ==========================================================================

  // Row i of the squarer covers bits 2i to i+DISP_W, so rows i and i+FOLD
  // never overlap and share one row.
  logic [FOLD-1:0][SQUARE_W-1:0] square_rows;

  always_comb begin
    square_rows = '0;
    for (int i = 0; i < DISP_W; i++) begin
      square_rows[i%FOLD][2*i] = disparity[i];
      for (int j = i + 1; j < DISP_W; j++) begin
        square_rows[i%FOLD][i+j+1] = disparity[i] & disparity[j];
      end
    end
  end

  // The squarer rows enter inverted, and the tree adds their FOLD ones.
  logic [SPREAD_ROWS-1:0][SPREAD_W-1:0] spread_rows;

  always_comb begin
    for (int k = 0; k < COUNT_W; k++) begin
      spread_rows[k] = {SPREAD_W{count[k]}} & (SPREAD_W'(square) << k);
    end
    for (int i = 0; i < FOLD; i++) begin
      spread_rows[COUNT_W+i] = ~SPREAD_W'(square_rows[i]);
    end
  end

  logic [SPREAD_W-1:0] spread_sum;
  logic [SPREAD_W-1:0] spread_carry;

  stx_tile_csa #(
    .ROWS  (SPREAD_ROWS),
    .WIDTH (SPREAD_W),
    .ONES  (FOLD)
  ) u_spread_tree (
    .rows  (spread_rows),
    .sum   (spread_sum),
    .carry (spread_carry)
  );

  logic [SPREAD_W-1:0] spread_sum_2;
  logic [SPREAD_W-1:0] spread_carry_2;
  logic [COUNT_W-1:0]  count_2;

  always_ff @(posedge clk) begin
    spread_sum_2   <= spread_sum;
    spread_carry_2 <= spread_carry;
    count_2        <= count;
  end

  // ==========================================================================
  // Stage 3: W clamped at zero, and the reciprocal of N
  // ==========================================================================

  logic [SPREAD_W-1:0] spread;
  logic [RECIP_W-1:0]  recip;

  assign spread = spread_sum_2 + spread_carry_2;

  stx_recip u_recip (
    .count (count_2),
    .recip (recip)
  );

  logic [SPREAD_W-2:0] spread_3;
  logic [RECIP_W-1:0]  recip_3;

  always_ff @(posedge clk) begin
    spread_3 <= spread[SPREAD_W-1] ? '0 : spread[SPREAD_W-2:0];
    recip_3  <= recip;
  end

  // ==========================================================================
  // Stage 4: W*R, two rows
  // ==========================================================================

  // R has bit 16 set only for N = 1, when its other bits are zero, so the
  // rows for bits 0 and 16 are merged with an OR.
  logic [PRODUCT_ROWS-1:0][PRODUCT_W-1:0] product_rows;

  always_comb begin
    for (int k = 0; k < PRODUCT_ROWS; k++) begin
      product_rows[k] = {PRODUCT_W{recip_3[k]}} & (PRODUCT_W'(spread_3) << k);
    end
    product_rows[0] = product_rows[0]
                    | ({PRODUCT_W{recip_3[RECIP_W-1]}} & (PRODUCT_W'(spread_3) << (RECIP_W - 1)));
  end

  logic [PRODUCT_W-1:0] product_sum;
  logic [PRODUCT_W-1:0] product_carry;

  stx_tile_csa #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (PRODUCT_W)
  ) u_product_tree (
    .rows  (product_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  logic [PRODUCT_W-1:0] product_sum_4;
  logic [PRODUCT_W-1:0] product_carry_4;

  always_ff @(posedge clk) begin
    product_sum_4   <= product_sum;
    product_carry_4 <= product_carry;
  end

  // ==========================================================================
  // Stage 5: O = floor(W*R / 2^22)
  // ==========================================================================

  // O is capped at 2^20 - 1, which still saturates every data cost that
  // uses it.
  logic [PRODUCT_W-1:0] product;

  assign product = product_sum_4 + product_carry_4;

  always_ff @(posedge clk) begin
    term <= product[SHIFT+COST_W-1:SHIFT] | {COST_W{|product[PRODUCT_W-1:SHIFT+COST_W]}};
  end

endmodule
