// ============================================================================
// stx_hub_min4.sv: per-class minimum of four candidates
// ============================================================================

module stx_hub_min4
  import stx_pkg::*;
(
  input  logic [4*CAND_W-1:0] cand,
  output logic [CAND_W-1:0]   y
);

  // Every pair is compared at once and the winner is picked one-hot, to keep
  // the reduction to a single comparator delay.
  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [CAND_CLASS_W-1:0] entry [4];
    logic [CAND_CLASS_W-1:0] key [4];
    logic                    below [4][4];
    logic [3:0]              win;

    for (genvar i = 0; i < 4; i++) begin : g_key
      assign entry[i] = cand[i*CAND_W + c*CAND_CLASS_W +: CAND_CLASS_W];
      assign key[i]   = {entry[i][COST_W-1:0], entry[i][CAND_CLASS_W-1:COST_W]};
    end

    // below[i][j] is high when entry j beats entry i
    for (genvar i = 0; i < 4; i++) begin : g_row
      for (genvar j = 0; j < 4; j++) begin : g_col
        if (i < j) begin : g_cmp
          assign below[i][j] = key[j] < key[i];
        end else begin : g_none
          assign below[i][j] = 1'b0;
        end
      end
    end

    assign win[0] = !below[0][1] && !below[0][2] && !below[0][3];
    assign win[1] =  below[0][1] && !below[1][2] && !below[1][3];
    assign win[2] =  below[0][2] &&  below[1][2] && !below[2][3];
    assign win[3] =  below[0][3] &&  below[1][3] &&  below[2][3];

    always_comb begin
      y[c*CAND_CLASS_W +: CAND_CLASS_W] = '0;
      for (int i = 0; i < 4; i++) begin
        y[c*CAND_CLASS_W +: CAND_CLASS_W] = y[c*CAND_CLASS_W +: CAND_CLASS_W] | (entry[i] & {CAND_CLASS_W{win[i]}});
      end
    end
  end

endmodule
