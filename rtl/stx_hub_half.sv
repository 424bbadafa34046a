// ============================================================================
// stx_hub_half.sv: candidate reduction and end word of four tiles
// ============================================================================

module stx_hub_half
  import stx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [3:0]            cand_valid,
  input  logic [4*CAND_W-1:0]   cand_data,
  output logic                  red_valid,
  output logic [CAND_W-1:0]     red_data,

  input  logic [3:0]            word_load,
  input  logic [4*ENTRY_W-1:0]  word_data,
  input  logic [3:0]            end_select,
  output logic [ENTRY_W-1:0]    end_entry,
  input  logic                  end_load,
  input  logic [ENTRY_W-1:0]    end_next,
  output logic [4*ENTRY_W-1:0]  iss_end,

  input  logic [3:0]            state_we,
  input  logic [WORD_W-1:0]     state_index,
  input  logic [STATE_W-1:0]    state_data,
  output logic [3:0]            rs_we,
  output logic [4*WORD_W-1:0]   rs_index,
  output logic [4*STATE_W-1:0]  rs_data
);

  // ==========================================================================
  // Candidates in
  // ==========================================================================

  logic [3:0]           wire_valid_q;
  logic [4*CAND_W-1:0]  wire_data_q;
  logic                 edge_valid_q;
  logic [4*CAND_W-1:0]  edge_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wire_valid_q <= '0;
      edge_valid_q <= 1'b0;
    end else begin
      wire_valid_q <= cand_valid;
      edge_valid_q <= &wire_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    wire_data_q <= cand_data;
    edge_data_q <= wire_data_q;
  end

  // ==========================================================================
  // 4-to-1 reduction
  // ==========================================================================

  logic [CAND_W-1:0] quad;
  logic              red_valid_q;
  logic [CAND_W-1:0] red_data_q;

  stx_hub_min4 u_min (
    .cand (edge_data_q),
    .y    (quad)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      red_valid_q <= 1'b0;
    end else begin
      red_valid_q <= edge_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    red_data_q <= quad;
  end

  assign red_valid = red_valid_q;
  assign red_data  = red_data_q;

  // ==========================================================================
  // End word, entries of these four tiles
  // ==========================================================================

  logic [4*ENTRY_W-1:0] word_q;
  logic [4*ENTRY_W-1:0] word_now;
  logic [ENTRY_W-1:0]   end_q;

  // Each tile's entry has its own copy of the word load.
  for (genvar j = 0; j < 4; j++) begin : g_word
    always_ff @(posedge clk) begin
      if (word_load[j]) begin
        word_q[j*ENTRY_W +: ENTRY_W] <= word_data[j*ENTRY_W +: ENTRY_W];
      end
    end

    // The first word of end row v can be read in the cycle right after the
    // load, so the word still on the read data is forwarded.
    assign word_now[j*ENTRY_W +: ENTRY_W] = word_load[j] ? word_data[j*ENTRY_W +: ENTRY_W]
                                                         : word_q[j*ENTRY_W +: ENTRY_W];
  end

  always_comb begin
    end_entry = '0;
    for (int j = 0; j < 4; j++) begin
      end_entry = end_entry | (word_now[j*ENTRY_W +: ENTRY_W] & {ENTRY_W{end_select[j]}});
    end
  end

  // End prefix of these four tiles, held for the whole end row
  always_ff @(posedge clk) begin
    if (end_load) begin
      end_q <= end_next;
    end
  end

  assign iss_end = {4{end_q}};

  // ==========================================================================
  // Row state out, wire stage
  // ==========================================================================

  logic [3:0]         rs_we_q;
  logic [WORD_W-1:0]  rs_index_q;
  logic [STATE_W-1:0] rs_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_we_q <= '0;
    end else begin
      rs_we_q <= state_we;
    end
  end

  always_ff @(posedge clk) begin
    rs_index_q <= state_index;
    rs_data_q  <= state_data;
  end

  assign rs_we    = rs_we_q;
  assign rs_index = {4{rs_index_q}};
  assign rs_data  = {4{rs_data_q}};

endmodule
