// ============================================================================
// hub_tb.sv: self-checking unit bench of stx_hub
// ============================================================================

module hub_tb;

  import stx_pkg::*;
  import hub_tb_pkg::*;

  localparam int TURNAROUND = 10;
  localparam int MAX_COLS   = 32;
  localparam int ITEMS      = 4256;

  // ==========================================================================
  // Clock, reset and run options
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   latency = 4;
  int   columns = 12;
  int   seed = 1;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic expect_equal(input longint actual, input longint wanted, input string text);
    checks++;
    if (actual != wanted) begin
      fail($sformatf("%s: got %0d, expected %0d", text, actual, wanted));
    end
  endtask

  // ==========================================================================
  // Device under test and tiles
  // ==========================================================================

  logic [1:0]                slot_full = '0;
  logic [1:0]                slot_release;
  logic [SET_W-1:0]          slot_set [2];
  logic [COL_W-1:0]          slot_col [2];
  logic [ENTRY_W-1:0]        slot_total [2];
  logic                      pf_we = 1'b0;
  logic [WORD_W:0]           pf_waddr = '0;
  logic [PWORD_W-1:0]        pf_wdata = '0;
  logic                      pmem_ce;
  logic                      pmem_we;
  logic [WORD_W:0]           pmem_addr;
  logic [PWORD_W-1:0]        pmem_rdata;
  logic [TILES-1:0]          iss_valid;
  logic [TILES-1:0]          iss_first;
  logic [TILES-1:0]          iss_last;
  logic [TILES-1:0]          iss_mask;
  logic [TILES*ROW_W-1:0]    iss_start;
  logic [TILES*12-1:0]       iss_kind;
  logic [TILES*ENTRY_W-1:0]  iss_end;
  logic [TILES-1:0]          rs_we;
  logic [TILES*WORD_W-1:0]   rs_index;
  logic [TILES*STATE_W-1:0]  rs_data;
  logic [TILES-1:0]          cand_valid;
  logic [TILES*CAND_W-1:0]   cand_data;
  logic                      rec_we;
  logic                      rec_macro;
  logic [ROW_W-1:0]          rec_addr;
  logic [REC_W-1:0]          rec_data;
  logic                      col_done;
  logic                      col_done_macro;
  logic [COL_W-1:0]          col_done_index;
  logic [1:0]                bt_busy = '0;
  logic                      column_done;
  logic [15:0]               column_cycles;

  stx_hub #(.TURNAROUND(TURNAROUND)) u_hub (
    .clk            (clk),
    .rst            (rst),
    .slot_full      (slot_full),
    .slot_release   (slot_release),
    .slot_set0      (slot_set[0]),
    .slot_set1      (slot_set[1]),
    .slot_col0      (slot_col[0]),
    .slot_col1      (slot_col[1]),
    .slot_total0    (slot_total[0]),
    .slot_total1    (slot_total[1]),
    .pf_we          (pf_we),
    .pf_waddr       (pf_waddr),
    .pmem_ce        (pmem_ce),
    .pmem_we        (pmem_we),
    .pmem_addr      (pmem_addr),
    .pmem_rdata     (pmem_rdata),
    .iss_valid      (iss_valid),
    .iss_first      (iss_first),
    .iss_last       (iss_last),
    .iss_mask       (iss_mask),
    .iss_start      (iss_start),
    .iss_kind       (iss_kind),
    .iss_end        (iss_end),
    .rs_we          (rs_we),
    .rs_index       (rs_index),
    .rs_data        (rs_data),
    .cand_valid     (cand_valid),
    .cand_data      (cand_data),
    .rec_we         (rec_we),
    .rec_macro      (rec_macro),
    .rec_addr       (rec_addr),
    .rec_data       (rec_data),
    .col_done       (col_done),
    .col_done_macro (col_done_macro),
    .col_done_index (col_done_index),
    .bt_busy        (bt_busy),
    .column_done    (column_done),
    .column_cycles  (column_cycles)
  );

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    hub_tile_model u_tile (
      .clk        (clk),
      .rst        (rst),
      .latency    (latency),
      .iss_valid  (iss_valid[k]),
      .iss_first  (iss_first[k]),
      .iss_last   (iss_last[k]),
      .iss_mask   (iss_mask[k]),
      .iss_start  (iss_start[k*ROW_W +: ROW_W]),
      .iss_kind   (iss_kind[k*12 +: 12]),
      .iss_prefix (pmem_rdata[k*ENTRY_W +: ENTRY_W]),
      .iss_end    (iss_end[k*ENTRY_W +: ENTRY_W]),
      .rs_we      (rs_we[k]),
      .rs_index   (rs_index[k*WORD_W +: WORD_W]),
      .rs_data    (rs_data[k*STATE_W +: STATE_W]),
      .cand_valid (cand_valid[k]),
      .cand_data  (cand_data[k*CAND_W +: CAND_W])
    );
  end

  // ==========================================================================
  // Prefix macros, read data held between reads
  // ==========================================================================

  logic [PWORD_W-1:0] pmem [64];

  always @(posedge clk) begin
    if (pmem_ce && pmem_we) begin
      pmem[pmem_addr] <= pf_wdata;
    end else if (pmem_ce) begin
      pmem_rdata <= pmem[pmem_addr];
    end
  end

  // ==========================================================================
  // Column settings and reference results
  // ==========================================================================

  int                 col_tag [MAX_COLS];
  int                 col_index [MAX_COLS];
  int                 col_height [MAX_COLS];
  logic [SET_W-1:0]   col_set [MAX_COLS];
  logic [STATE_W-1:0] ref_state [MAX_COLS][ROWS];
  logic [REC_W-1:0]   ref_rec [MAX_COLS][ROWS];

  function automatic int kind_of(input logic [SET_W-1:0] set, input int c);
    int kind;
    kind = int'(set[SET_KIND + 2*c +: 2]);
    return (kind == 3) ? 1 : kind;
  endfunction

  function automatic logic [COST_W-1:0] saturate(input longint value);
    return (value > longint'(COST_SAT)) ? COST_SAT : COST_W'(value);
  endfunction

  task automatic make_column(input int n);
    logic [SET_W-1:0] set;
    int hmax_pick [16] = '{0, 1, 2, 3, 7, 8, 9, 16, 33, 100, 200, 255, 256, 257, 300, 511};
    int trans_mode;
    set = '0;
    set[SET_HMAX +: HMAX_W] = HMAX_W'(hmax_pick[$urandom % 16]);
    set[SET_KIND +: 12]     = 12'($urandom);
    for (int c = 0; c < CLASSES; c++) begin
      int pick;
      pick = $urandom % 8;
      set[SET_START + PRIOR_W*c +: PRIOR_W] = (pick == 0) ? '0
                                             : (pick == 1) ? 20'hFFFFF
                                             : (pick == 2) ? 20'hFFFFE
                                             : 20'($urandom % 4096);
    end
    trans_mode = $urandom % 4;
    for (int i = 0; i < 9; i++) begin
      set[SET_TRANS + TRANS_W*i +: TRANS_W] = (trans_mode == 0) ? '0
                                             : (trans_mode == 1) ? 16'($urandom % 256)
                                             : 16'($urandom);
    end
    col_set[n]   = set;
    col_tag[n]   = n + 1;
    col_index[n] = (n * 97 + 5) % 960;
    if (set[SET_HMAX +: HMAX_W] == '0) begin
      col_height[n] = 1;
    end else if (set[SET_HMAX +: HMAX_W] > HMAX_W'(ROWS)) begin
      col_height[n] = ROWS;
    end else begin
      col_height[n] = int'(set[SET_HMAX +: HMAX_W]);
    end
  endtask

  task automatic build_reference(input int n);
    logic [COST_W-1:0] state [ROWS+1][CLASSES];
    logic [SET_W-1:0]  set;
    int                tag;
    set = col_set[n];
    tag = col_tag[n];
    for (int c = 0; c < CLASSES; c++) begin
      state[0][c] = set[SET_START + PRIOR_W*c +: PRIOR_W];
    end
    for (int v = 0; v < ROWS; v++) begin
      logic [COST_W-1:0]  cost [CLASSES];
      int                 best [CLASSES];
      logic [REC_W-1:0]   rec;
      logic [ENTRY_W-1:0] prefix;
      int                 low;
      low = v + 1 - col_height[n];
      if (low < 0) begin
        low = 0;
      end
      rec = '0;
      for (int c = 0; c < CLASSES; c++) begin
        best[c] = -1;
        cost[c] = COST_MASK;
        for (int u = low; u <= v; u++) begin
          logic [COST_W-1:0] value;
          value = saturate(longint'(state[u][c]) + longint'(data_cost(tag, u, v, c)));
          if (best[c] < 0 || value < cost[c]) begin
            best[c] = u;
            cost[c] = value;
          end
        end
        rec[REC_CLASS_W*c +: ROW_W] = ROW_W'(best[c]);
      end
      if (v < ROWS - 1) begin
        for (int c = 0; c < CLASSES; c++) begin
          logic [COST_W-1:0] low_cost;
          int                pred;
          low_cost = '0;
          pred     = 0;
          for (int p = 0; p < CLASSES; p++) begin
            logic [COST_W-1:0] value;
            value = saturate(longint'(cost[p])
                  + longint'(set[SET_TRANS + TRANS_W*(3*kind_of(set, p) + kind_of(set, c)) +: TRANS_W]));
            if (p == 0 || value < low_cost) begin
              low_cost = value;
              pred     = p;
            end
          end
          state[v+1][c] = low_cost;
          rec[REC_CLASS_W*c + ROW_W +: 3] = 3'(pred);
        end
      end else begin
        int top;
        top = 0;
        for (int c = 1; c < CLASSES; c++) begin
          if (cost[c] < cost[top]) begin
            top = c;
          end
        end
        rec[REC_BEST_LSB +: 3] = 3'(top);
      end
      prefix = prefix_entry(tag, v + 1);
      rec[REC_DISP_LSB +: DISP_W] = prefix[DISP_LSB +: DISP_W];
      rec[REC_CNT_LSB +: COUNT_W] = prefix[COUNT_LSB +: COUNT_W];
      ref_rec[n][v] = rec;
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < CLASSES; c++) begin
        ref_state[n][r][c*COST_W +: COST_W] = state[r][c];
      end
    end
  endtask

  // ==========================================================================
  // Feeder model
  // ==========================================================================

  logic [1:0] fill_done = '0;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) begin
        slot_full[s] <= 1'b0;
      end else if (slot_release[s]) begin
        slot_full[s] <= 1'b0;
      end else if (fill_done[s]) begin
        slot_full[s] <= 1'b1;
      end
    end
  end

  // Each word is written one to three times with random gaps, so the writes
  // meet the issue reads of the other slot.
  task automatic fill_slot(input int n);
    int slot;
    slot = n % 2;
    for (int w = 0; w < 32; w++) begin
      int copies;
      logic [PWORD_W-1:0] word;
      for (int j = 0; j < TILES; j++) begin
        word[j*ENTRY_W +: ENTRY_W] = prefix_entry(col_tag[n], 8*w + j);
      end
      copies = 1 + ($urandom % 3);
      for (int i = 0; i < copies; i++) begin
        int gap;
        gap = ($urandom % 4 == 0) ? 0 : $urandom % 60;
        repeat (gap) @(posedge clk);
        pf_we    <= 1'b1;
        pf_waddr <= {1'(slot), 5'(w)};
        pf_wdata <= word;
        @(posedge clk);
        pf_we    <= 1'b0;
      end
    end
    slot_set[slot]   <= col_set[n];
    slot_col[slot]   <= COL_W'(col_index[n]);
    slot_total[slot] <= prefix_entry(col_tag[n], ROWS);
    fill_done[slot]  <= 1'b1;
    @(posedge clk);
    fill_done[slot]  <= 1'b0;
  endtask

  initial begin
    @(negedge rst);
    for (int n = 0; n < columns; n++) begin
      while (slot_full[n % 2] || fill_done[n % 2]) begin
        @(posedge clk);
      end
      @(posedge clk);
      if ($urandom % 5 == 0) begin
        repeat ($urandom % 8000) @(posedge clk);
      end
      fill_slot(n);
    end
  end

  // ==========================================================================
  // Backtracker model
  // ==========================================================================

  int busy_left [2] = '{0, 0};

  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (col_done && int'(col_done_macro) == m) begin
        int pick;
        pick = $urandom % 5;
        busy_left[m] <= (pick == 0) ? 1 : (pick == 1) ? 40 : (pick == 2) ? 3000 : (pick == 3) ? 6000 : 9000;
        bt_busy[m]   <= 1'b1;
      end else if (busy_left[m] > 1) begin
        busy_left[m] <= busy_left[m] - 1;
      end else begin
        busy_left[m] <= 0;
        bt_busy[m]   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Prefix port and issue checks
  // ==========================================================================

  function automatic void item_of(input int position, output bit load, output int row, output int word);
    int left;
    left = position;
    load = 1'b0;
    row  = 0;
    word = 0;
    for (int v = 0; v < ROWS; v++) begin
      if (v == 0 || (v % 8 == 7 && v != ROWS - 1)) begin
        if (left == 0) begin
          load = 1'b1;
          row  = v;
          word = (v + 1) / 8;
          return;
        end
        left--;
      end
      if (left <= v / 8) begin
        row  = v;
        word = left;
        return;
      end
      left -= v / 8 + 1;
    end
  endfunction

  int state_col = -1;
  int state_row = 0;
  int e0_cycle [MAX_COLS];

  int        read_col = 0;
  int        read_pos = 0;
  int        first_read [MAX_COLS];
  bit        prev_read = 1'b0;
  bit        prev_load;
  int        prev_row;
  int        prev_word;
  int        prev_col;
  int        last_turn = -1000;
  logic [1:0] bt_busy_prev = '0;

  always @(posedge clk) begin
    bt_busy_prev   <= bt_busy;
    if (!rst) begin
      bit is_read;
      is_read = pmem_ce && !pmem_we;

      // row-state writes
      if (rs_we != '0) begin
        int tile;
        int row;
        checks++;
        if ($countones(rs_we) != 1) begin
          fail($sformatf("rs_we %b", rs_we));
        end
        tile = 0;
        for (int k = 0; k < TILES; k++) begin
          if (rs_we[k]) begin
            tile = k;
          end
        end
        row = 8 * int'(rs_index[tile*WORD_W +: WORD_W]) + tile;
        if (row == 0) begin
          if (state_col >= 0) begin
            expect_equal(state_row, ROWS, "row-state writes of a column");
          end
          state_col++;
          state_row = 0;
          if (state_col < columns) begin
            e0_cycle[state_col] = cycle;
          end
        end
        expect_equal(row, state_row, "row-state row");
        checks++;
        if (state_col < columns && rs_data[tile*STATE_W +: STATE_W] != ref_state[state_col][row]) begin
          fail($sformatf("E[%0d] of column %0d", row, state_col));
        end
        state_row++;
      end

      // issue controls in the cycle after the read
      checks++;
      if (iss_valid != {TILES{prev_read && !prev_load}}) begin
        fail($sformatf("iss_valid %b after read %0d", iss_valid, prev_read));
      end
      if (iss_valid[0]) begin
        int tag;
        tag = col_tag[prev_col];
        if (prev_row == 0) begin
          checks++;
          if (state_col != prev_col || e0_cycle[prev_col] > cycle) begin
            fail("first issue of a column ahead of its E[0] write");
          end
        end
        expect_equal(iss_first, {TILES{prev_word == 0}}, "iss_first");
        expect_equal(iss_last, {TILES{prev_word == prev_row / 8}}, "iss_last");
        for (int k = 0; k < TILES; k++) begin
          int  start;
          bit  masked;
          start  = 8 * prev_word + k;
          masked = start > prev_row || prev_row - start + 1 > col_height[prev_col];
          expect_equal(iss_start[k*ROW_W +: ROW_W], start, "iss_start");
          expect_equal(iss_mask[k], masked, $sformatf("iss_mask row %0d start %0d", prev_row, start));
          expect_equal(iss_kind[k*12 +: 12], col_set[prev_col][SET_KIND +: 12], "iss_kind");
          checks++;
          if (iss_end[k*ENTRY_W +: ENTRY_W] != prefix_entry(tag, prev_row + 1)) begin
            fail($sformatf("iss_end of tile %0d for row %0d holds P[%0d] of tag %0d", k, prev_row,
                           row_of(iss_end[k*ENTRY_W +: ENTRY_W]), tag_of(iss_end[k*ENTRY_W +: ENTRY_W])));
          end
          checks++;
          if (pmem_rdata[k*ENTRY_W +: ENTRY_W] != prefix_entry(tag, start)) begin
            fail($sformatf("prefix entry of tile %0d, row %0d word %0d", k, prev_row, prev_word));
          end
        end
        if (iss_last[0]) begin
          checks++;
          if (cycle - last_turn < TURNAROUND) begin
            fail($sformatf("last words %0d cycles apart", cycle - last_turn));
          end
          last_turn = cycle;
        end
      end
      // read order
      if (is_read) begin
        bit load;
        int row;
        int word;
        if (read_col >= columns) begin
          fail("prefix read after the last column");
        end
        item_of(read_pos, load, row, word);
        if (read_pos == 0) begin
          first_read[read_col] = cycle;
          if (bt_busy_prev[read_col % 2]) begin
            fail("column started while its backtrack table was busy");
          end
        end
        if (!slot_full[read_col % 2]) begin
          fail("read of a slot that is not full");
        end
        expect_equal(pmem_addr, 32 * (read_col % 2) + word,
                     $sformatf("read address, column %0d item %0d", read_col, read_pos));
        prev_load = load;
        prev_row  = row;
        prev_word = word;
        prev_col  = read_col;
        read_pos++;
        if (read_pos == ITEMS) begin
          read_pos = 0;
          read_col++;
        end
      end

      // port use
      checks++;
      if (pf_we && !(pmem_ce && pmem_we && pmem_addr == pf_waddr)) begin
        fail("feeder write not passed to the prefix macros");
      end
      if (!pf_we && pmem_we) begin
        fail("prefix write without a feeder write");
      end

      prev_read = is_read;
    end
  end

  // ==========================================================================
  // Records, column done and slot release
  // ==========================================================================

  int rec_col = 0;
  int rec_row = 0;
  int done_due = -1;
  int last_record = 0;
  int release_col = 0;
  int column_total [MAX_COLS];

  always @(posedge clk) begin
    if (!rst) begin
      if (rec_we) begin
        expect_equal(rec_addr, rec_row, "record address");
        expect_equal(rec_macro, rec_col % 2, "record table");
        checks++;
        if (bt_busy[rec_macro]) begin
          fail("record written into a busy table");
        end
        checks++;
        if (rec_col < columns && rec_data != ref_rec[rec_col][rec_row]) begin
          fail($sformatf("record %0d of column %0d: %h, expected %h", rec_row, rec_col, rec_data,
                         ref_rec[rec_col][rec_row]));
        end
        if (rec_row == ROWS - 1) begin
          done_due    = cycle + 1;
          last_record = cycle;
          rec_row     = 0;
        end else begin
          rec_row++;
        end
      end
      checks++;
      if (col_done != (cycle == done_due)) begin
        fail($sformatf("col_done %0d, due in cycle %0d", col_done, done_due));
      end
      if (col_done) begin
        expect_equal(column_done, 1, "column_done with col_done");
        expect_equal(col_done_macro, rec_col % 2, "col_done_macro");
        expect_equal(col_done_index, col_index[rec_col], "col_done_index");
        expect_equal(column_cycles, last_record - first_read[rec_col], "column_cycles");
        column_total[rec_col] = int'(column_cycles);
        rec_col++;
      end else begin
        expect_equal(column_done, 0, "column_done alone");
      end
      if (slot_release != '0) begin
        checks++;
        if (slot_release != 2'(1 << (release_col % 2))) begin
          fail($sformatf("slot_release %b for column %0d", slot_release, release_col));
        end
        if (read_col <= release_col) begin
          fail("slot released before its last read");
        end
        release_col++;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("columns=%d", columns));
    void'($value$plusargs("seed=%d", seed));
    if (columns > MAX_COLS) begin
      columns = MAX_COLS;
    end
    void'($urandom(seed));
    for (int n = 0; n < columns; n++) begin
      make_column(n);
      build_reference(n);
    end
    slot_set[0]   = '0;
    slot_set[1]   = '0;
    slot_col[0]   = '0;
    slot_col[1]   = '0;
    slot_total[0] = '0;
    slot_total[1] = '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    while (rec_col < columns && cycle < columns * 20000 + 20000) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);

    expect_equal(rec_col, columns, "columns done");
    expect_equal(release_col, columns, "slot releases");
    expect_equal(read_col, columns, "columns read");
    expect_equal(read_pos, 0, "reads after the last column");
    expect_equal(state_col, columns - 1, "columns with row-state writes");
    for (int n = 0; n < columns; n++) begin
      $display("column %2d  tag %2d  H %3d  cycles %0d", n, col_tag[n], col_height[n], column_total[n]);
    end
    if (errors == 0) begin
      $display("PASS hub unit bench: latency %0d, %0d columns, %0d checks", latency, columns, checks);
      $finish;
    end else begin
      $display("FAIL hub unit bench: latency %0d, %0d errors in %0d checks", latency, errors, checks);
      $fatal(1);
    end
  end

endmodule
