// ============================================================================
// stx_hub.sv: issue, reduction, transitions and row-state return
// ============================================================================

module stx_hub
  import stx_pkg::*;
#(
  parameter int TURNAROUND = 10
)(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [1:0]                slot_full,
  output logic [1:0]                slot_release,
  input  logic [SET_W-1:0]          slot_set0,
  input  logic [SET_W-1:0]          slot_set1,
  input  logic [COL_W-1:0]          slot_col0,
  input  logic [COL_W-1:0]          slot_col1,
  input  logic [ENTRY_W-1:0]        slot_total0,
  input  logic [ENTRY_W-1:0]        slot_total1,

  input  logic                      pf_we,
  input  logic [WORD_W:0]           pf_waddr,
  output logic                      pmem_ce,
  output logic                      pmem_we,
  output logic [WORD_W:0]           pmem_addr,
  input  logic [PWORD_W-1:0]        pmem_rdata,

  output logic [TILES-1:0]          iss_valid,
  output logic [TILES-1:0]          iss_first,
  output logic [TILES-1:0]          iss_last,
  output logic [TILES-1:0]          iss_mask,
  output logic [TILES*ROW_W-1:0]    iss_start,
  output logic [TILES*12-1:0]       iss_kind,
  output logic [TILES*ENTRY_W-1:0]  iss_end,
  output logic [TILES-1:0]          rs_we,
  output logic [TILES*WORD_W-1:0]   rs_index,
  output logic [TILES*STATE_W-1:0]  rs_data,
  input  logic [TILES-1:0]          cand_valid,
  input  logic [TILES*CAND_W-1:0]   cand_data,

  output logic                      rec_we,
  output logic                      rec_macro,
  output logic [ROW_W-1:0]          rec_addr,
  output logic [REC_W-1:0]          rec_data,
  output logic                      col_done,
  output logic                      col_done_macro,
  output logic [COL_W-1:0]          col_done_index,
  input  logic [1:0]                bt_busy,

  output logic                      column_done,
  output logic [15:0]               column_cycles
);

  localparam int SUM_W = DISP_W + COUNT_W;

  // ==========================================================================
  // Sequencer and prefix port
  // ==========================================================================

  logic                          col_start;
  logic                          col_first;
  logic                          col_table;
  logic [COL_W-1:0]              col_index;
  logic [STATE_W-1:0]            col_prior;
  logic [2*CLASSES-1:0]          col_kind;
  logic [CLASSES*3*TRANS_W-1:0]  col_trans;
  logic                          drain_done;

  logic                          issue_valid;
  logic                          issue_first;
  logic                          issue_last;
  logic [TILES-1:0]              issue_mask;
  logic [WORD_W-1:0]             issue_word;
  logic [TILES-1:0]              word_load;
  logic                          end_load;
  logic [TILES-1:0]              end_select;
  logic [1:0]                    total_select;

  stx_hub_issue #(.TURNAROUND(TURNAROUND)) u_issue (
    .clk          (clk),
    .rst          (rst),
    .slot_full    (slot_full),
    .slot_release (slot_release),
    .slot_set0    (slot_set0),
    .slot_set1    (slot_set1),
    .slot_col0    (slot_col0),
    .slot_col1    (slot_col1),
    .bt_busy      (bt_busy),
    .drain_done   (drain_done),
    .col_start    (col_start),
    .col_first    (col_first),
    .col_table    (col_table),
    .col_index    (col_index),
    .col_prior    (col_prior),
    .col_kind     (col_kind),
    .col_trans    (col_trans),
    .pf_we        (pf_we),
    .pf_waddr     (pf_waddr),
    .pmem_ce      (pmem_ce),
    .pmem_we      (pmem_we),
    .pmem_addr    (pmem_addr),
    .iss_valid    (issue_valid),
    .iss_first    (issue_first),
    .iss_last     (issue_last),
    .iss_mask     (issue_mask),
    .iss_word     (issue_word),
    .word_load    (word_load),
    .end_load     (end_load),
    .end_select   (end_select),
    .total_select (total_select)
  );

  // ==========================================================================
  // Half hubs
  // ==========================================================================

  logic [1:0]          red_valid;
  logic [CAND_W-1:0]   red_data [2];
  logic [ENTRY_W-1:0]  half_end [2];
  logic [ENTRY_W-1:0]  end_next;
  logic [TILES-1:0]    out_state_we_q;
  logic [WORD_W-1:0]   out_index_q;
  logic [STATE_W-1:0]  out_state_q;

  for (genvar h = 0; h < 2; h++) begin : g_half
    stx_hub_half u_half (
      .clk         (clk),
      .rst         (rst),
      .cand_valid  (cand_valid[4*h +: 4]),
      .cand_data   (cand_data[4*h*CAND_W +: 4*CAND_W]),
      .red_valid   (red_valid[h]),
      .red_data    (red_data[h]),
      .word_load   (word_load[4*h +: 4]),
      .word_data   (pmem_rdata[4*h*ENTRY_W +: 4*ENTRY_W]),
      .end_select  (end_select[4*h +: 4]),
      .end_entry   (half_end[h]),
      .end_load    (end_load),
      .end_next    (end_next),
      .iss_end     (iss_end[4*h*ENTRY_W +: 4*ENTRY_W]),
      .state_we    (out_state_we_q[4*h +: 4]),
      .state_index (out_index_q),
      .state_data  (out_state_q),
      .rs_we       (rs_we[4*h +: 4]),
      .rs_index    (rs_index[4*h*WORD_W +: 4*WORD_W]),
      .rs_data     (rs_data[4*h*STATE_W +: 4*STATE_W])
    );
  end

  // ==========================================================================
  // Issue outputs
  // ==========================================================================

  assign end_next = half_end[0]
                  | half_end[1]
                  | (slot_total0 & {ENTRY_W{total_select[0]}})
                  | (slot_total1 & {ENTRY_W{total_select[1]}});

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    assign iss_start[k*ROW_W +: ROW_W] = {issue_word, 3'(k)};
    assign iss_kind[k*12 +: 12]        = col_kind;
  end

  assign iss_valid = {TILES{issue_valid}};
  assign iss_first = {TILES{issue_first}};
  assign iss_last  = {TILES{issue_last}};
  assign iss_mask  = issue_mask;

  // ==========================================================================
  // End-row sums for the records
  // ==========================================================================

  // SD and N of P[v+1] wait here from the last issue of v to record v. Four
  // entries are enough while a tile takes at most 33 cycles from an issue to
  // its add stage, at the turnaround of 10.
  logic [SUM_W-1:0] sums_q [4];
  logic [1:0]       push_ptr_q;
  logic [1:0]       pop_ptr_q;
  logic             push;
  logic             pop;

  assign push = issue_valid && issue_last;

  always_ff @(posedge clk) begin
    if (push) begin
      sums_q[push_ptr_q] <= {iss_end[COUNT_LSB +: COUNT_W], iss_end[DISP_LSB +: DISP_W]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_ptr_q <= '0;
      pop_ptr_q  <= '0;
    end else begin
      if (push) begin
        push_ptr_q <= push_ptr_q + 1'b1;
      end
      if (pop) begin
        pop_ptr_q <= pop_ptr_q + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Transitions
  // ==========================================================================

  logic                      res_valid;
  logic [ROW_W-1:0]          res_row;
  logic [STATE_W-1:0]        res_state;
  logic [CLASSES*3-1:0]      res_pred;
  logic [CLASSES*ROW_W-1:0]  res_start;
  logic [2:0]                res_top;

  stx_hub_trans u_trans (
    .clk        (clk),
    .rst        (rst),
    .col_start  (col_start),
    .col_kind   (col_kind),
    .col_trans  (col_trans),
    .red_valid  (red_valid),
    .red_data0  (red_data[0]),
    .red_data1  (red_data[1]),
    .res_valid  (res_valid),
    .res_row    (res_row),
    .res_state  (res_state),
    .res_pred   (res_pred),
    .res_start  (res_start),
    .res_top    (res_top)
  );

  assign pop = res_valid;

  // ==========================================================================
  // Hub output register
  // ==========================================================================

  logic              res_top_row;
  logic [ROW_W-1:0]  next_row;
  logic [REC_W-1:0]  record;
  logic [SUM_W-1:0]  sums;

  assign res_top_row = res_row == ROW_W'(ROWS - 1);
  assign next_row    = res_row + 1'b1;
  assign sums        = sums_q[pop_ptr_q];

  always_comb begin
    record = '0;
    for (int c = 0; c < CLASSES; c++) begin
      record[c*REC_CLASS_W +: ROW_W] = res_start[c*ROW_W +: ROW_W];
      if (!res_top_row) begin
        record[c*REC_CLASS_W + ROW_W +: 3] = res_pred[c*3 +: 3];
      end
    end
    if (res_top_row) begin
      record[REC_BEST_LSB +: 3] = res_top;
    end
    record[REC_DISP_LSB +: SUM_W] = sums;
  end

  logic              out_rec_we_q;
  logic              out_last_q;
  logic [ROW_W-1:0]  out_rec_addr_q;
  logic [REC_W-1:0]  out_rec_data_q;

  // E[0] enters here at the column start, when the pipeline is empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_state_we_q <= '0;
      out_rec_we_q   <= 1'b0;
      out_last_q     <= 1'b0;
    end else begin
      out_state_we_q <= '0;
      out_rec_we_q   <= res_valid;
      out_last_q     <= res_valid && res_top_row;
      if (col_start) begin
        out_state_we_q[0] <= 1'b1;
      end else if (res_valid && !res_top_row) begin
        out_state_we_q[next_row[2:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_rec_addr_q <= res_row;
    out_rec_data_q <= record;
    if (col_start) begin
      out_index_q <= '0;
      out_state_q <= col_prior;
    end else begin
      out_index_q <= next_row[ROW_W-1:3];
      out_state_q <= res_state;
    end
  end

  assign drain_done = out_last_q;

  // ==========================================================================
  // Records and column done, wire stage
  // ==========================================================================

  logic              rec_we_q;
  logic              rec_last_q;
  logic              rec_macro_q;
  logic [ROW_W-1:0]  rec_addr_q;
  logic [REC_W-1:0]  rec_data_q;
  logic              col_done_q;
  logic              col_done_macro_q;
  logic [COL_W-1:0]  col_done_index_q;
  logic [15:0]       cycles_q;
  logic [15:0]       column_cycles_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_we_q   <= 1'b0;
      rec_last_q <= 1'b0;
      col_done_q <= 1'b0;
    end else begin
      rec_we_q   <= out_rec_we_q;
      rec_last_q <= out_last_q;
      col_done_q <= rec_last_q;
    end
  end

  always_ff @(posedge clk) begin
    rec_macro_q    <= col_table;
    rec_addr_q     <= out_rec_addr_q;
    rec_data_q     <= out_rec_data_q;
  end

  // Cycles run from the column's first prefix read to its record 255.
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles_q         <= '0;
      column_cycles_q  <= '0;
      col_done_macro_q <= 1'b0;
      col_done_index_q <= '0;
    end else begin
      if (col_first) begin
        cycles_q <= 16'd1;
      end else if (cycles_q != 16'hFFFF) begin
        cycles_q <= cycles_q + 1'b1;
      end
      if (rec_last_q) begin
        column_cycles_q  <= cycles_q;
        col_done_macro_q <= rec_macro_q;
        col_done_index_q <= col_index;
      end
    end
  end

  assign rec_we         = rec_we_q;
  assign rec_macro      = rec_macro_q;
  assign rec_addr       = rec_addr_q;
  assign rec_data       = rec_data_q;
  assign col_done       = col_done_q;
  assign col_done_macro = col_done_macro_q;
  assign col_done_index = col_done_index_q;
  assign column_done    = col_done_q;
  assign column_cycles  = column_cycles_q;

endmodule
