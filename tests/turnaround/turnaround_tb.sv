// ============================================================================
// turnaround_tb.sv: hub, eight tiles and prefix macros, turnaround figure
// ============================================================================

module turnaround_tb;

  import stx_pkg::*;

  localparam int MAX_COLS = 8;
  localparam int LIMIT    = 12;

  // ==========================================================================
  // Clock, reset and run options
  // ==========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   columns = 3;
  int   errors = 0;
  int   checks = 0;
  string data = "data";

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

  // ==========================================================================
  // Column data from the reference model
  // ==========================================================================

  logic [PWORD_W-1:0] col_prefix [MAX_COLS*WORDS];
  logic [ENTRY_W-1:0] col_total [MAX_COLS];
  logic [SET_W-1:0]   col_set [MAX_COLS];
  logic [STATE_W-1:0] ref_state [MAX_COLS*ROWS];
  logic [REC_W-1:0]   ref_rec [MAX_COLS*ROWS];

  // ==========================================================================
  // Hub, tiles and prefix macros as wired in the top level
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
  logic [255:0]              pmem_rd [6];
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

  stx_hub u_hub (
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

  for (genvar m = 0; m < 6; m++) begin : g_macro
    stx_sram_prefix u_sram_prefix (
      .clk       (clk),
      .scan_mode (1'b0),
      .ce        (pmem_ce),
      .we        (pmem_we),
      .addr      (pmem_addr),
      .wdata     ({32'd0, pf_wdata[224*m +: 224]}),
      .rdata     (pmem_rd[m])
    );
  end

  assign pmem_rdata = {pmem_rd[5][223:0], pmem_rd[4][223:0], pmem_rd[3][223:0],
                       pmem_rd[2][223:0], pmem_rd[1][223:0], pmem_rd[0][223:0]};

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    stx_tile u_tile (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (1'b0),
      .scan_in    (2'b00),
      .scan_out   (),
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
  // Feeder and backtracker stand-ins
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

  // One prefix word every eight cycles, as the feeder forms one row a cycle
  initial begin
    @(negedge rst);
    for (int n = 0; n < columns; n++) begin
      int slot;
      slot = n % 2;
      while (slot_full[slot] || fill_done[slot]) begin
        @(posedge clk);
      end
      for (int w = 0; w < WORDS; w++) begin
        repeat (7) @(posedge clk);
        pf_we    <= 1'b1;
        pf_waddr <= {1'(slot), 5'(w)};
        pf_wdata <= col_prefix[n*WORDS + w];
        @(posedge clk);
        pf_we    <= 1'b0;
      end
      slot_set[slot]   <= col_set[n];
      slot_col[slot]   <= COL_W'(n);
      slot_total[slot] <= col_total[n];
      fill_done[slot]  <= 1'b1;
      @(posedge clk);
      fill_done[slot]  <= 1'b0;
    end
  end

  int busy_left [2] = '{0, 0};

  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (col_done && int'(col_done_macro) == m) begin
        busy_left[m] <= 300;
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
  // Port events
  // ==========================================================================

  // Cycles are those in which the event is present at the tile or hub port.
  int last_issue [MAX_COLS][ROWS];
  int cand_seen [MAX_COLS][ROWS][TILES];
  int state_seen [MAX_COLS][ROWS];
  int issue_col = 0;
  int issue_row = 0;
  int cand_col [TILES];
  int cand_row [TILES];
  int state_col = -1;
  int state_row = 0;
  int rec_col = 0;
  int rec_row = 0;
  int cycles_seen [MAX_COLS];

  initial begin
    for (int k = 0; k < TILES; k++) begin
      cand_col[k] = 0;
      cand_row[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (iss_valid[0] && iss_last[0]) begin
        if (issue_col < MAX_COLS) begin
          last_issue[issue_col][issue_row] = cycle;
        end
        if (issue_row == ROWS - 1) begin
          issue_row = 0;
          issue_col++;
        end else begin
          issue_row++;
        end
      end

      for (int k = 0; k < TILES; k++) begin
        if (cand_valid[k]) begin
          if (cand_col[k] < MAX_COLS) begin
            cand_seen[cand_col[k]][cand_row[k]][k] = cycle;
          end
          if (cand_row[k] == ROWS - 1) begin
            cand_row[k] = 0;
            cand_col[k]++;
          end else begin
            cand_row[k]++;
          end
        end
      end

      if (rs_we != '0) begin
        int tile;
        int row;
        tile = 0;
        for (int k = 0; k < TILES; k++) begin
          if (rs_we[k]) begin
            tile = k;
          end
        end
        row = 8 * int'(rs_index[tile*WORD_W +: WORD_W]) + tile;
        if (row == 0) begin
          state_col++;
          state_row = 0;
        end
        checks++;
        if ($countones(rs_we) != 1 || row != state_row) begin
          fail($sformatf("row-state write %b for row %0d, expected row %0d", rs_we, row, state_row));
        end else if (state_col < columns) begin
          state_seen[state_col][row] = cycle;
          checks++;
          if (rs_data[tile*STATE_W +: STATE_W] != ref_state[state_col*ROWS + row]) begin
            fail($sformatf("E[%0d] of column %0d: %h, expected %h", row, state_col,
                           rs_data[tile*STATE_W +: STATE_W], ref_state[state_col*ROWS + row]));
          end
        end
        state_row++;
      end

      if (rec_we) begin
        checks++;
        if (int'(rec_addr) != rec_row || int'(rec_macro) != rec_col % 2) begin
          fail($sformatf("record %0d to table %0d, expected %0d", rec_addr, rec_macro, rec_row));
        end
        checks++;
        if (rec_col < columns && rec_data != ref_rec[rec_col*ROWS + rec_row]) begin
          fail($sformatf("record %0d of column %0d: %h, expected %h", rec_row, rec_col, rec_data,
                         ref_rec[rec_col*ROWS + rec_row]));
        end
        if (rec_row == ROWS - 1) begin
          rec_row = 0;
        end else begin
          rec_row++;
        end
      end

      if (column_done) begin
        if (rec_col < MAX_COLS) begin
          cycles_seen[rec_col] = int'(column_cycles);
        end
        checks++;
        if (int'(col_done_index) != rec_col) begin
          fail($sformatf("col_done_index %0d, expected %0d", col_done_index, rec_col));
        end
        rec_col++;
      end
    end
  end

  // ==========================================================================
  // Turnaround
  // ==========================================================================

  // add(v): add stage of the last candidate of end row v, one cycle ahead of
  // cand_valid of tile v mod 8. usable(r): first add stage that can use E[r],
  // one cycle after its write is seen at the tile. The turnaround of end row
  // v is usable(v+1) - add(v). E[v+1] is first needed by start row v+1 in the
  // last word of end row v+1, whose add stage is add(v+1).
  int worst = 0;
  int early = 0;

  task automatic measure(input int n);
    for (int v = 0; v < ROWS; v++) begin
      int add;
      int usable;
      int latency;
      add     = cand_seen[n][v][v % TILES] - 1;
      latency = add - last_issue[n][v];
      for (int k = 0; k < TILES; k++) begin
        checks++;
        if (cand_seen[n][v][k] - 1 - last_issue[n][v] != latency) begin
          fail($sformatf("tile %0d latency differs in end row %0d of column %0d", k, v, n));
        end
      end
      usable = state_seen[n][v] + 1;
      checks++;
      if (add < usable) begin
        early++;
        fail($sformatf("column %0d: start row %0d added in cycle %0d, E[%0d] usable from cycle %0d",
                       n, v, add, v, usable));
      end
      if (v < ROWS - 1) begin
        int turn;
        turn = state_seen[n][v+1] + 1 - add;
        if (turn > worst) begin
          worst = turn;
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("columns=%d", columns));
    void'($value$plusargs("data=%s", data));
    if (columns > MAX_COLS) begin
      columns = MAX_COLS;
    end
    $readmemh({data, "/prefix.hex"}, col_prefix, 0, columns * WORDS - 1);
    $readmemh({data, "/total.hex"}, col_total, 0, columns - 1);
    $readmemh({data, "/settings.hex"}, col_set, 0, columns - 1);
    $readmemh({data, "/state.hex"}, ref_state, 0, columns * ROWS - 1);
    $readmemh({data, "/records.hex"}, ref_rec, 0, columns * ROWS - 1);
    slot_set[0]   = '0;
    slot_set[1]   = '0;
    slot_col[0]   = '0;
    slot_col[1]   = '0;
    slot_total[0] = '0;
    slot_total[1] = '0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    while (rec_col < columns && cycle < columns * 8000 + 2000) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    checks++;
    if (rec_col != columns) begin
      fail($sformatf("%0d of %0d columns done", rec_col, columns));
    end else begin
      for (int n = 0; n < columns; n++) begin
        measure(n);
        $display("column %0d: %0d cycles", n, cycles_seen[n]);
      end
    end

    $display("early uses of row state: %0d", early);
    $display("FIGURE turnaround_cycles %0d", worst);
    checks++;
    if (worst > LIMIT) begin
      fail($sformatf("turnaround of %0d cycles, above %0d", worst, LIMIT));
    end
    if (errors == 0) begin
      $display("PASS turnaround: %0d columns, %0d checks", columns, checks);
      $finish;
    end else begin
      $display("FAIL turnaround: %0d errors in %0d checks", errors, checks);
      $fatal(1);
    end
  end

endmodule
