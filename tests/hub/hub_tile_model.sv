// ============================================================================
// hub_tile_model.sv: behavioural tile for the hub benches
// ============================================================================

module hub_tile_model
  import stx_pkg::*;
  import hub_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  int                  latency,
  input  logic                iss_valid,
  input  logic                iss_first,
  input  logic                iss_last,
  input  logic                iss_mask,
  input  logic [ROW_W-1:0]    iss_start,
  input  logic [11:0]         iss_kind,
  input  logic [ENTRY_W-1:0]  iss_prefix,
  input  logic [ENTRY_W-1:0]  iss_end,
  input  logic                rs_we,
  input  logic [WORD_W-1:0]   rs_index,
  input  logic [STATE_W-1:0]  rs_data,
  output logic                cand_valid,
  output logic [CAND_W-1:0]   cand_data
);

  typedef struct {
    bit valid;
    bit first;
    bit last;
    bit mask;
    int start;
    int stop;
    int tag;
  } issue_t;

  localparam int DEPTH = 64;

  issue_t             pipe [DEPTH];
  logic [STATE_W-1:0] state [WORD_W'(0):WORD_W'(31)];
  logic [COST_W-1:0]  best_cost [CLASSES];
  logic [ROW_W-1:0]   best_start [CLASSES];

  // Entries start with a value no column writes, so a read before the write
  // shows up in the results.
  initial begin
    for (int i = 0; i < 32; i++) begin
      state[i] = {(STATE_W / 20){20'h5A5A5}};
    end
  end

  // Add stage of the issue taken latency edges ago, then the row-state write
  // of this cycle, so a write is seen by add stages from the next cycle on.
  always @(posedge clk) begin
    issue_t add;
    cand_valid <= 1'b0;
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        pipe[i].valid = 1'b0;
      end
    end else begin
      add = pipe[latency - 1];
      if (add.valid) begin
        for (int c = 0; c < CLASSES; c++) begin
          logic [COST_W-1:0] cost;
          logic [COST_W:0]   sum;
          sum  = {1'b0, state[add.start / 8][c*COST_W +: COST_W]}
               + {1'b0, data_cost(add.tag, add.start, add.stop, c)};
          cost = (sum > {1'b0, COST_SAT}) ? COST_SAT : sum[COST_W-1:0];
          if (add.mask) begin
            cost = COST_MASK;
          end
          if (add.first || cost < best_cost[c]) begin
            best_cost[c]  = cost;
            best_start[c] = ROW_W'(add.start);
          end
        end
        if (add.last) begin
          cand_valid <= 1'b1;
          for (int c = 0; c < CLASSES; c++) begin
            cand_data[c*CAND_CLASS_W +: CAND_CLASS_W] <= {best_start[c], best_cost[c]};
          end
        end
      end
      for (int i = DEPTH - 1; i > 0; i--) begin
        pipe[i] = pipe[i-1];
      end
      pipe[0].valid = iss_valid;
      pipe[0].first = iss_first;
      pipe[0].last  = iss_last;
      pipe[0].mask  = iss_mask;
      pipe[0].start = int'(iss_start);
      pipe[0].stop  = row_of(iss_end) - 1;
      pipe[0].tag   = tag_of(iss_prefix);
      if (rs_we) begin
        state[rs_index] = rs_data;
      end
    end
  end

endmodule
