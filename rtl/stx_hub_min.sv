// ============================================================================
// stx_hub_min.sv: per-class minimum of two candidates
// ============================================================================

module stx_hub_min
  import stx_pkg::*;
(
  input  logic [CAND_W-1:0] a,
  input  logic [CAND_W-1:0] b,
  output logic [CAND_W-1:0] y
);

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [CAND_CLASS_W-1:0] cand_a;
    logic [CAND_CLASS_W-1:0] cand_b;
    logic [CAND_CLASS_W-1:0] key_a;
    logic [CAND_CLASS_W-1:0] key_b;

    assign cand_a = a[c*CAND_CLASS_W +: CAND_CLASS_W];
    assign cand_b = b[c*CAND_CLASS_W +: CAND_CLASS_W];

    // cost above start row, so a tie goes to the lower start row
    assign key_a = {cand_a[COST_W-1:0], cand_a[CAND_CLASS_W-1:COST_W]};
    assign key_b = {cand_b[COST_W-1:0], cand_b[CAND_CLASS_W-1:COST_W]};

    assign y[c*CAND_CLASS_W +: CAND_CLASS_W] = (key_b < key_a) ? cand_b : cand_a;
  end

endmodule
