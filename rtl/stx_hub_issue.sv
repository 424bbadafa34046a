// ============================================================================
// stx_hub_issue.sv: column start, end-row sequencer and prefix port
// ============================================================================

module stx_hub_issue
  import stx_pkg::*;
#(
  parameter int TURNAROUND = 10
)(
  input  logic                           clk,
  input  logic                           rst,

  input  logic [1:0]                     slot_full,
  output logic [1:0]                     slot_release,
  input  logic [SET_W-1:0]               slot_set0,
  input  logic [SET_W-1:0]               slot_set1,
  input  logic [COL_W-1:0]               slot_col0,
  input  logic [COL_W-1:0]               slot_col1,
  input  logic [1:0]                     bt_busy,
  input  logic                           drain_done,

  output logic                           col_start,
  output logic                           col_first,
  output logic                           col_table,
  output logic [COL_W-1:0]               col_index,
  output logic [STATE_W-1:0]             col_prior,
  output logic [2*CLASSES-1:0]           col_kind,
  output logic [CLASSES*3*TRANS_W-1:0]   col_trans,

  input  logic                           pf_we,
  input  logic [WORD_W:0]                pf_waddr,
  output logic                           pmem_ce,
  output logic                           pmem_we,
  output logic [WORD_W:0]                pmem_addr,

  output logic                           iss_valid,
  output logic                           iss_first,
  output logic                           iss_last,
  output logic [TILES-1:0]               iss_mask,
  output logic [WORD_W-1:0]              iss_word,
  output logic [TILES-1:0]               word_load,
  output logic                           end_load,
  output logic [TILES-1:0]               end_select,
  output logic [1:0]                     total_select
);

  localparam int GAP_W = $clog2(TURNAROUND + 1);

  localparam logic [GAP_W-1:0] GAP_FULL = GAP_W'(TURNAROUND);
  localparam logic [ROW_W-1:0] TOP_ROW  = ROW_W'(ROWS - 1);

  // ==========================================================================
  // Column start and settings of the column
  // ==========================================================================

  logic                          busy_q;
  logic                          parity_q;
  logic                          table_q;
  logic [COL_W-1:0]              index_q;
  logic [HMAX_W-1:0]             height_q;
  logic [2*CLASSES-1:0]          kind_q;
  logic [CLASSES*3*TRANS_W-1:0]  trans_q;

  logic [SET_W-1:0]              set_next;
  logic [HMAX_W-1:0]             hmax_next;
  logic [HMAX_W-1:0]             height_next;
  logic [2*CLASSES-1:0]          kind_next;
  logic [CLASSES*3*TRANS_W-1:0]  trans_next;
  logic                          start;

  assign set_next  = parity_q ? slot_set1 : slot_set0;
  assign hmax_next = set_next[SET_HMAX +: HMAX_W];
  assign kind_next = set_next[SET_KIND +: 2*CLASSES];

  assign start = !busy_q && slot_full[parity_q] && !bt_busy[parity_q];

  always_comb begin
    if (hmax_next == '0) begin
      height_next = HMAX_W'(1);
    end else if (hmax_next > HMAX_W'(ROWS)) begin
      height_next = HMAX_W'(ROWS);
    end else begin
      height_next = hmax_next;
    end
  end

  // TRANS[kind of c'][b] for every predecessor class c' and successor kind b
  always_comb begin
    for (int p = 0; p < CLASSES; p++) begin
      for (int b = 0; b < 3; b++) begin
        unique case (kind_next[2*p +: 2])
          KIND_GROUND: trans_next[(3*p+b)*TRANS_W +: TRANS_W] = set_next[SET_TRANS + TRANS_W*b +: TRANS_W];
          KIND_SKY:    trans_next[(3*p+b)*TRANS_W +: TRANS_W] = set_next[SET_TRANS + TRANS_W*(6+b) +: TRANS_W];
          default:     trans_next[(3*p+b)*TRANS_W +: TRANS_W] = set_next[SET_TRANS + TRANS_W*(3+b) +: TRANS_W];
        endcase
      end
    end
  end

  // kind_q is reset although no column reads it before the first start.
  // The netlist ANDs it with its own complement in the load of the prior,
  // which a four-state gate simulation keeps unknown.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q   <= 1'b0;
      parity_q <= 1'b0;
      table_q  <= 1'b0;
      kind_q   <= '0;
    end else if (start) begin
      busy_q   <= 1'b1;
      parity_q <= !parity_q;
      table_q  <= parity_q;
      kind_q   <= kind_next;
    end else if (drain_done) begin
      busy_q   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index_q  <= parity_q ? slot_col1 : slot_col0;
      height_q <= height_next;
      trans_q  <= trans_next;
    end
  end

  assign col_start = start;
  assign col_table = table_q;
  assign col_index = index_q;
  assign col_prior = set_next[SET_START +: STATE_W];
  assign col_kind  = kind_q;
  assign col_trans = trans_q;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // The item registers hold the next prefix read: an end-word load ahead of
  // end row v, or word w of end row v.
  logic              item_q;
  logic              load_q;
  logic              last_q;
  logic [ROW_W-1:0]  row_q;
  logic [WORD_W-1:0] word_q;
  logic              read_q;
  logic [GAP_W-1:0]  gap_q;
  logic              fire;

  assign fire = read_q && !pf_we;

  assign col_first = fire && load_q && row_q == '0;

  // Successor of the current item
  logic              succ_item;
  logic              succ_load;
  logic              succ_last;
  logic [ROW_W-1:0]  succ_row;
  logic [WORD_W-1:0] succ_word;
  logic [ROW_W-1:0]  row_up;
  logic [WORD_W-1:0] word_up;

  assign row_up  = row_q + 1'b1;
  assign word_up = word_q + 1'b1;

  always_comb begin
    succ_item = 1'b1;
    succ_load = 1'b0;
    succ_row  = row_q;
    succ_word = word_up;
    succ_last = word_up == row_q[ROW_W-1:3];
    if (load_q) begin
      succ_word = '0;
      succ_last = row_q[ROW_W-1:3] == '0;
    end else if (last_q && row_q == TOP_ROW) begin
      succ_item = 1'b0;
      succ_last = 1'b0;
    end else if (last_q) begin
      succ_row = row_up;
      if (row_up[2:0] == 3'd7 && row_up != TOP_ROW) begin
        succ_load = 1'b1;
        succ_word = row_up[ROW_W-1:3] + 1'b1;
        succ_last = 1'b0;
      end else begin
        succ_word = '0;
        succ_last = row_up[ROW_W-1:3] == '0;
      end
    end
  end

  // Next state. The last word of end row v+1 holds start row v+1, which
  // needs E[v+1], so it is read no earlier than TURNAROUND cycles after the
  // last word of end row v.
  logic              item_d;
  logic              last_d;
  logic [GAP_W-1:0]  gap_d;

  always_comb begin
    if (start) begin
      item_d = 1'b1;
      last_d = 1'b0;
    end else if (fire) begin
      item_d = succ_item;
      last_d = succ_last;
    end else begin
      item_d = item_q;
      last_d = last_q;
    end
    if (fire && last_q) begin
      gap_d = GAP_W'(1);
    end else if (gap_q == GAP_FULL) begin
      gap_d = gap_q;
    end else begin
      gap_d = gap_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      item_q <= 1'b0;
      load_q <= 1'b0;
      last_q <= 1'b0;
      word_q <= '0;
      read_q <= 1'b0;
      gap_q  <= GAP_FULL;
    end else begin
      item_q <= item_d;
      last_q <= last_d;
      read_q <= item_d && (!last_d || gap_d == GAP_FULL);
      gap_q  <= gap_d;
      if (start) begin
        load_q <= 1'b1;
        word_q <= '0;
      end else if (fire) begin
        load_q <= succ_load;
        word_q <= succ_word;
      end
    end
  end

  // The row's next value is a signal of its own, since the end select is
  // decoded from it a cycle ahead (below).
  logic [ROW_W-1:0] row_d;

  always_comb begin
    if (rst || start) begin
      row_d = '0;
    end else if (fire) begin
      row_d = succ_row;
    end else begin
      row_d = row_q;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row_d;
  end

  // ==========================================================================
  // Prefix port
  // ==========================================================================

  // The feeder's write takes the port, and the read waits a cycle.
  assign pmem_ce   = pf_we || read_q;
  assign pmem_we   = pf_we;
  assign pmem_addr = pf_we ? pf_waddr : {table_q, word_q};

  // ==========================================================================
  // End prefix, taken with the first word of each end row
  // ==========================================================================

  // The end select of row r is decoded from the row's next value and
  // registered, so that it equals the decode of row_q in every cycle and
  // reaches the eight tile groups of the half hubs from a register. Decoded
  // from row_q in the same cycle, it missed setup into hub half 1's end
  // word at the top's route stage (run C2, -75.5 ps from row_q[2]).
  logic [TILES-1:0] end_select_d;
  logic [TILES-1:0] end_select_q;
  logic [1:0]       total_select_d;
  logic [2:0]       end_entry;

  assign end_entry = row_d[2:0] + 1'b1;

  always_comb begin
    end_select_d = '0;
    if (row_d != TOP_ROW) begin
      end_select_d[end_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    end_select_q <= end_select_d;
  end

  always_comb begin
    total_select_d = '0;
    if (row_q == TOP_ROW) begin
      total_select_d[table_q] = 1'b1;
    end
  end

  assign end_load     = fire && !load_q && word_q == '0;
  assign end_select   = end_select_q;
  assign total_select = total_select_d;

  // ==========================================================================
  // Issue controls, in the cycle of the read data
  // ==========================================================================

  logic [TILES-1:0] mask_d;

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      logic [ROW_W-1:0] start_row;
      logic [ROW_W-1:0] depth;
      start_row = {word_q, 3'(k)};
      depth     = row_q - start_row;
      mask_d[k] = (start_row > row_q) || ({1'b0, depth} >= height_q);
    end
  end

  logic              iss_valid_q;
  logic              iss_first_q;
  logic              iss_last_q;
  logic [TILES-1:0]  iss_mask_q;
  logic [WORD_W-1:0] iss_word_q;
  logic              final_q;
  logic [1:0]        release_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid_q    <= 1'b0;
      iss_first_q    <= 1'b0;
      iss_last_q     <= 1'b0;
      iss_mask_q     <= '0;
      iss_word_q     <= '0;
      final_q        <= 1'b0;
      release_q      <= '0;
    end else begin
      iss_valid_q    <= fire && !load_q;
      iss_first_q    <= fire && !load_q && word_q == '0;
      iss_last_q     <= fire && last_q;
      iss_mask_q     <= mask_d;
      iss_word_q     <= word_q;
      final_q        <= fire && last_q && row_q == TOP_ROW;
      release_q      <= '0;
      if (final_q) begin
        release_q[table_q] <= 1'b1;
      end
    end
  end

  assign iss_valid    = iss_valid_q;
  assign iss_first    = iss_first_q;
  assign iss_last     = iss_last_q;
  assign iss_mask     = iss_mask_q;
  assign iss_word     = iss_word_q;
  // The word load has one register for each tile group: each drives the
  // 168 read-data selects and 168 word enables of its group, where one
  // register for all eight missed setup into hub half 1's end word by
  // 112.9 ps at the top's route stage (run C2). keep stops synthesis from
  // merging the copies.
  logic [TILES-1:0] word_load_q;

  for (genvar k = 0; k < TILES; k++) begin : g_word_load
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        word_load_q[k] <= 1'b0;
      end else begin
        word_load_q[k] <= fire && load_q;
      end
    end
  end

  assign word_load    = word_load_q;
  assign slot_release = release_q;

endmodule
