// ============================================================================
// stx_tile_tb.sv: self-checking sign-off testbench of the tile
// ============================================================================

`timescale 1ns/1ps

module stx_tile_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int ROWS      = 256;
  localparam int CLASSES   = 6;
  localparam int WORDS     = 32;
  localparam int COST_W    = 20;
  localparam int ENTRY_W   = 168;
  localparam int STATE_W   = COST_W * CLASSES;
  localparam int CAND_W    = (COST_W + 8) * CLASSES;
  localparam int COST_SAT  = (1 << COST_W) - 2;
  localparam int COST_MASK = (1 << COST_W) - 1;
  localparam int MAX_FAILS = 10;
  localparam int MAX_DELAY = 24;

  // prefix entry fields
  localparam int SCORE_SUM_W = 13;
  localparam int COUNT_LSB   = 78;
  localparam int DISP_LSB    = 87;
  localparam int SQ_LSB      = 106;
  localparam int GRES_LSB    = 136;
  localparam int SRES_LSB    = 152;

  // column styles
  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_NOISY  = 1;
  localparam int STYLE_FLAT   = 2;
  localparam int STYLE_WILD   = 3;
  localparam int STYLE_EMPTY  = 4;
  localparam int STYLE_SPARSE = 5;
  localparam int STYLE_DENSE  = 6;
  localparam int STYLES       = 7;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic               clk;
  logic               rst;
  logic               scan_en;
  logic [1:0]         scan_in;
  logic [1:0]         scan_out;
  logic               iss_valid;
  logic               iss_first;
  logic               iss_last;
  logic               iss_mask;
  logic [7:0]         iss_start;
  logic [11:0]        iss_kind;
  logic [ENTRY_W-1:0] iss_prefix;
  logic [ENTRY_W-1:0] iss_end;
  logic               rs_we;
  logic [4:0]         rs_index;
  logic [STATE_W-1:0] rs_data;
  logic               cand_valid;
  logic [CAND_W-1:0]  cand_data;

  stx_tile dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .iss_valid  (iss_valid),
    .iss_first  (iss_first),
    .iss_last   (iss_last),
    .iss_mask   (iss_mask),
    .iss_start  (iss_start),
    .iss_kind   (iss_kind),
    .iss_prefix (iss_prefix),
    .iss_end    (iss_end),
    .rs_we      (rs_we),
    .rs_index   (rs_index),
    .rs_data    (rs_data),
    .cand_valid (cand_valid),
    .cand_data  (cand_data)
  );

  // ==========================================================================
  // Clock, random numbers and verdict
  // ==========================================================================

  real         period_ns;
  real         watchdog_ns;
  int unsigned seed;
  int unsigned rng_state;
  int          fail_count;

  initial begin : clock
    int period_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    if (period_ns < 0.1 || period_ns > 100.0) period_ns = 0.833;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0)             clk = 1'b0;
    end
  end

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (rnd() % 100) < percent;
  endfunction

  function automatic void fail(input string what);
    fail_count++;
    if (fail_count <= MAX_FAILS) $display("BENCH FAIL %s", what);
  endfunction

  task automatic finish_run();
    if (fail_count == 0) $display("BENCH PASS");
    else                 $display("BENCH FAIL %0d errors", fail_count);
    $finish;
  endtask

  initial begin : watchdog
    watchdog_ns = 200000.0;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Column of cells and its prefix entries
  // ==========================================================================

  int     col_score  [ROWS + 1][CLASSES];
  int     col_count  [ROWS + 1];
  int     col_disp   [ROWS + 1];
  longint col_square [ROWS + 1];
  int     col_ground [ROWS + 1];
  int     col_sky    [ROWS + 1];

  function automatic void make_column(input int style);
    int level;
    int noise;
    int valid_pct;
    int d;
    int g;
    int low;
    bit valid;

    level     = rnd_range(0, 2047);
    noise     = (1 << rnd_range(1, 10)) - 1;
    valid_pct = (style == STYLE_SPARSE) ? 10 : (style == STYLE_RANDOM) ? 80 : 100;
    if (style == STYLE_EMPTY) valid_pct = 0;

    for (int c = 0; c < CLASSES; c++) col_score[0][c] = 0;
    col_count[0] = 0; col_disp[0] = 0; col_square[0] = 0; col_ground[0] = 0; col_sky[0] = 0;

    for (int r = 0; r < ROWS; r++) begin
      case (style)
        STYLE_NOISY: d = level + rnd_range(-noise, noise);
        STYLE_FLAT: begin
          if (chance(4)) level = rnd_range(0, 2047);
          d = level;
        end
        STYLE_WILD:  d = (r % 2) ? 2047 : 0;
        default:     d = rnd_range(0, 2047);
      endcase
      if (d < 0)    d = 0;
      if (d > 2047) d = 2047;
      valid = chance(valid_pct);
      g     = rnd_range(0, 2047);

      for (int c = 0; c < CLASSES; c++)
        col_score[r + 1][c] = col_score[r][c]
                              + ((style == STYLE_WILD) ? 31 : (style == STYLE_EMPTY) ? 0 : rnd_range(0, 31));
      col_count[r + 1]  = col_count[r]  + int'(valid);
      col_disp[r + 1]   = col_disp[r]   + (valid ? d : 0);
      col_square[r + 1] = col_square[r] + (valid ? longint'(d) * d : 0);
      low = (d > g) ? d - g : g - d;
      col_ground[r + 1] = col_ground[r] + (valid ? ((low / 4 > 255) ? 255 : low / 4) : 0);
      col_sky[r + 1]    = col_sky[r]    + (valid ? ((d / 4 > 255) ? 255 : d / 4) : 0);
    end
  endfunction

  function automatic logic [ENTRY_W-1:0] entry(int r);
    logic [ENTRY_W-1:0] value;
    value = '0;
    for (int c = 0; c < CLASSES; c++) value[SCORE_SUM_W*c +: SCORE_SUM_W] = 13'(col_score[r][c]);
    value[COUNT_LSB +: 9] = 9'(col_count[r]);
    value[DISP_LSB +: 19] = 19'(col_disp[r]);
    value[SQ_LSB +: 30]   = 30'(col_square[r]);
    value[GRES_LSB +: 16] = 16'(col_ground[r]);
    value[SRES_LSB +: 16] = 16'(col_sky[r]);
    return value;
  endfunction

  // ==========================================================================
  // Reference: data cost of a segment
  // ==========================================================================

  function automatic longint reciprocal(int count);
    if (count == 0) return 0;
    return (longint'(65536) + count / 2) / count;
  endfunction

  // D_c for the segment from start row u up to end row e - 1
  function automatic logic [STATE_W-1:0] data_cost(int u, int e, logic [11:0] kind);
    logic [STATE_W-1:0] cost;
    longint count;
    longint disp;
    longint square;
    longint spread;
    longint object;
    longint term;
    longint total;

    count  = col_count[e] - col_count[u];
    disp   = col_disp[e] - col_disp[u];
    square = col_square[e] - col_square[u];
    spread = count * square - disp * disp;
    object = (spread <= 0) ? 0 : (spread * reciprocal(int'(count))) >>> 22;
    for (int c = 0; c < CLASSES; c++) begin
      case (kind[2*c +: 2])
        2'd0:    term = col_ground[e] - col_ground[u];
        2'd2:    term = col_sky[e] - col_sky[u];
        default: term = object;
      endcase
      total = col_score[e][c] - col_score[u][c] + term;
      cost[COST_W*c +: COST_W] = COST_W'((total > COST_SAT) ? COST_SAT : total);
    end
    return cost;
  endfunction

  function automatic int add_cost(int state, int cost);
    return (state + cost > COST_SAT) ? COST_SAT : state + cost;
  endfunction

  // ==========================================================================
  // Program: the inputs of every cycle
  // ==========================================================================

  typedef struct packed {
    logic               issue;
    logic               first;
    logic               last;
    logic               mask;
    logic [7:0]         start;
    logic [11:0]        kind;
    logic [ENTRY_W-1:0] prefix;
    logic [ENTRY_W-1:0] end_entry;
    logic [STATE_W-1:0] cost;
    logic               write;
    logic [4:0]         index;
    logic [STATE_W-1:0] data;
  } slot_t;

  slot_t program_slots [$];
  int    cursor;
  int    delay;

  // Offsets from an issue of a row-state write that reaches its add stage
  // through the stored entry, the read bypass and the add-stage bypass
  int    write_offsets [4];

  function automatic void reserve(int cycle);
    slot_t empty;
    empty = '0;
    while (program_slots.size() <= cycle) program_slots.push_back(empty);
  endfunction

  function automatic bit put_write(int cycle, int index, logic [STATE_W-1:0] data);
    if (cycle < 0) return 0;
    reserve(cycle);
    if (program_slots[cycle].write) return 0;
    program_slots[cycle].write = 1'b1;
    program_slots[cycle].index = 5'(index);
    program_slots[cycle].data  = data;
    return 1;
  endfunction

  // Row-state write for an issue, at the first free offset from a random one
  function automatic bit put_state(int cycle, int index, logic [STATE_W-1:0] data);
    int pick;
    pick = rnd_range(0, 3);
    for (int i = 0; i < 4; i++)
      if (put_write(cycle + write_offsets[(pick + i) % 4], index, data)) return 1;
    return 0;
  endfunction

  function automatic void put_issue(bit first, bit last, bit mask, int u, int e, logic [11:0] kind);
    int cycle;
    cycle = cursor;
    reserve(cycle);
    program_slots[cycle].issue     = 1'b1;
    program_slots[cycle].first     = first;
    program_slots[cycle].last      = last;
    program_slots[cycle].mask      = mask;
    program_slots[cycle].start     = 8'(u);
    program_slots[cycle].kind      = kind;
    program_slots[cycle].prefix    = entry(u);
    program_slots[cycle].end_entry = entry(e);
    program_slots[cycle].cost      = (u < e) ? data_cost(u, e, kind) : '0;
    cursor++;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic int random_cost();
    case (rnd_range(0, 19))
      0:          return 0;
      1, 2, 3, 4: return rnd_range(0, 63);
      5, 6, 7, 8: return rnd_range(0, 4095);
      9:          return COST_SAT;
      10:         return COST_MASK;
      11:         return COST_MASK - rnd_range(0, 63);
      default:    return int'(rnd() % (1 << COST_W));
    endcase
  endfunction

  function automatic int random_delta();
    int size;
    case (rnd_range(0, 9))
      0, 1:    size = 0;
      2:       size = 1;
      3:       size = 2;
      4, 5:    size = rnd_range(0, 31);
      6, 7:    size = rnd_range(0, 2047);
      default: size = 1 << rnd_range(0, 19);
    endcase
    return chance(50) ? size : -size;
  endfunction

  function automatic logic [11:0] random_kind();
    case (rnd_range(0, 3))
      0:       return 12'h954;
      1:       return 12'hFFF;
      2:       return 12'h555;
      default: return 12'(rnd());
    endcase
  endfunction

  function automatic logic [STATE_W-1:0] random_state();
    logic [STATE_W-1:0] state;
    for (int c = 0; c < CLASSES; c++) state[COST_W*c +: COST_W] = COST_W'(random_cost());
    return state;
  endfunction

  function automatic void fill_state();
    for (int i = 0; i < WORDS; i++) begin
      void'(put_write(cursor, i, random_state()));
      cursor++;
    end
  endfunction

  // Segments issued alone, so that every data cost shows on the candidate
  // bus. The row states are kept low to avoid saturation, and some entries
  // are left unwritten for long stretches.
  function automatic void single_segments(int count, logic [11:0] kind, int write_pct);
    int u;
    int v;
    logic [STATE_W-1:0] state;
    for (int i = 0; i < count; i++) begin
      if (i == 0) begin
        u = 0;
        v = ROWS - 1;
      end else begin
        u = rnd_range(0, ROWS - 1);
        v = u + rnd_range(0, (1 << rnd_range(0, 8)) - 1);
        if (v > ROWS - 1) v = ROWS - 1;
      end
      for (int c = 0; c < CLASSES; c++)
        state[COST_W*c +: COST_W] = COST_W'(chance(50) ? 0 : rnd_range(0, 4095));
      if (chance(write_pct)) void'(put_state(cursor, u / 8, state));
      put_issue(1'b1, 1'b1, chance(3), u, v + 1, kind);
      if (chance(5)) cursor += rnd_range(1, 3);
    end
  endfunction

  // Segments whose W * R(N) lies just above a multiple of 2^22, where the
  // object term is one step from the next value down
  function automatic void rounding_edges(int limit, logic [11:0] kind);
    longint count;
    longint disp;
    longint spread;
    longint product;
    int     found;
    found = 0;
    for (int u = 0; u < ROWS && found < limit; u++) begin
      for (int e = u + 1; e <= ROWS && found < limit; e++) begin
        count   = col_count[e] - col_count[u];
        disp    = col_disp[e] - col_disp[u];
        spread  = count * (col_square[e] - col_square[u]) - disp * disp;
        product = spread * reciprocal(int'(count));
        if (spread > 0 && product < (longint'(1) << 41) && product % (1 << 22) < 2048) begin
          void'(put_state(cursor, u / 8, '0));
          put_issue(1'b1, 1'b1, 1'b0, u, e, kind);
          found++;
        end
      end
    end
  endfunction

  // One end row as the hub issues it, with row states chosen so that the
  // candidates land close to the running minimum.
  function automatic void end_row(int k, int v, int hmax, logic [11:0] kind, int tie_pct,
                                  int stall_pct, int mask_pct);
    int height;
    int last_word;
    int u;
    int best [CLASSES];
    int cost;
    int target;
    int value;
    bit mask;
    bit planned;
    logic [STATE_W-1:0] state;
    logic [STATE_W-1:0] data;

    height    = (hmax == 0) ? 1 : (hmax > ROWS) ? ROWS : hmax;
    last_word = v / 8;
    planned   = 0;
    for (int w = 0; w <= last_word; w++) begin
      u    = 8 * w + k;
      mask = (u > v) || (v - u + 1 > height) || chance(mask_pct);
      while (chance(stall_pct)) cursor++;

      data = (u <= v) ? data_cost(u, v + 1, kind) : '0;
      for (int c = 0; c < CLASSES; c++) begin
        cost = int'(data[COST_W*c +: COST_W]);
        if (mask) begin
          value = chance(50) ? 0 : rnd_range(0, 255);
        end else if (planned && best[c] == COST_MASK && chance(40)) begin
          value = COST_MASK - rnd_range(0, 15);
        end else if (planned && chance(tie_pct)) begin
          target = best[c] + random_delta();
          value  = target - cost;
          if (value < 0 || value > COST_MASK) value = random_cost();
        end else begin
          value = random_cost();
        end
        state[COST_W*c +: COST_W] = COST_W'(value);
      end

      if (!put_state(cursor, w, state)) planned = 0;
      put_issue(w == 0, w == last_word, mask, u, v + 1, kind);

      for (int c = 0; c < CLASSES; c++) begin
        cost = mask ? COST_MASK : add_cost(int'(state[COST_W*c +: COST_W]), int'(data[COST_W*c +: COST_W]));
        if (w == 0 || cost < best[c]) best[c] = cost;
      end
      if (w == 0) planned = 1;
    end
  endfunction

  function automatic void build_program();
    int style;
    int hmax;
    logic [11:0] kind;

    cursor = 0;
    fill_state();

    // data cost, one segment a cycle
    for (int column = 0; column < 160; column++) begin
      style = (column % 4 == 0) ? rnd_range(0, STYLES - 1) : STYLE_NOISY;
      make_column(style);
      single_segments(300, random_kind(), (column % 8 == 1) ? 10 : 100);
    end

    // full-count segments of nearly flat columns
    for (int column = 0; column < 800; column++) begin
      make_column(STYLE_NOISY);
      single_segments(1, random_kind(), 100);
    end

    // object terms on their rounding edges
    for (int column = 0; column < 60; column++) begin
      make_column(chance(50) ? STYLE_NOISY : STYLE_RANDOM);
      rounding_edges(40, 12'hFFF);
    end

    // end rows with close costs, masks and bypassed writes
    for (int column = 0; column < 60; column++) begin
      make_column(rnd_range(0, STYLES - 1));
      kind = random_kind();
      case (rnd_range(0, 5))
        0:       hmax = 0;
        1:       hmax = rnd_range(1, 8);
        2:       hmax = rnd_range(9, 64);
        3:       hmax = rnd_range(257, 511);
        default: hmax = 256;
      endcase
      for (int row = 0; row < 24; row++)
        end_row(rnd_range(0, 7), rnd_range(0, ROWS - 1), hmax, kind, 70, 8, 5);
    end
    cursor += 4;
    reserve(cursor);
  endfunction

  // ==========================================================================
  // Drive and check
  // ==========================================================================

  task automatic drive_idle();
    iss_valid  = 1'b0;
    iss_first  = rnd() % 2;
    iss_last   = rnd() % 2;
    iss_mask   = rnd() % 2;
    iss_start  = 8'(rnd());
    iss_kind   = 12'(rnd());
    iss_prefix = {6{28'(rnd())}};
    iss_end    = {6{28'(rnd())}};
    rs_we      = 1'b0;
    rs_index   = 5'(rnd());
    rs_data    = {4{30'(rnd())}};
  endtask

  task automatic drive(input slot_t slot);
    drive_idle();
    if (slot.issue) begin
      iss_valid  = 1'b1;
      iss_first  = slot.first;
      iss_last   = slot.last;
      iss_mask   = slot.mask;
      iss_start  = slot.start;
      iss_kind   = slot.kind;
      iss_prefix = slot.prefix;
      iss_end    = slot.end_entry;
    end
    if (slot.write) begin
      rs_we    = 1'b1;
      rs_index = slot.index;
      rs_data  = slot.data;
    end
  endtask

  function automatic string candidate_text(logic [CAND_W-1:0] value);
    string text;
    text = "";
    for (int c = 0; c < CLASSES; c++)
      text = {text, $sformatf(" %0d@%0d", value[28*c +: COST_W], value[28*c + COST_W +: 8])};
    return text;
  endfunction

  // Issues presented in cycle n reach the add stage in cycle n + delay. A
  // row-state write presented in cycle n counts from the add stage of
  // cycle n + 1, and cand_valid follows the add stage of a last issue by one
  // cycle.
  task automatic run_program();
    logic [STATE_W-1:0] state [WORDS];
    bit                 known [WORDS];
    int                 best_cost  [CLASSES];
    int                 best_start [CLASSES];
    bit                 expect_valid;
    logic [CAND_W-1:0]  expect_data;
    int                 candidates;
    int                 cost;
    slot_t              slot;

    foreach (known[i]) known[i] = 0;
    expect_valid = 0;
    expect_data  = '0;
    candidates   = 0;

    for (int cycle = 0; cycle < program_slots.size() + delay + 2; cycle++) begin
      @(negedge clk);
      if (cand_valid !== expect_valid) begin
        fail($sformatf("cycle %0d: cand_valid %b, expected %b", cycle, cand_valid, expect_valid));
      end else if (expect_valid && cand_data !== expect_data) begin
        fail($sformatf("cycle %0d: candidates%s, expected%s", cycle, candidate_text(cand_data),
                       candidate_text(expect_data)));
      end
      if (expect_valid) candidates++;

      drive(cycle < program_slots.size() ? program_slots[cycle] : slot_t'('0));

      // add stage of this cycle
      expect_valid = 0;
      if (cycle >= delay && cycle - delay < program_slots.size()) begin
        slot = program_slots[cycle - delay];
        if (slot.issue) begin
          if (!slot.mask && !known[slot.start / 8])
            fail($sformatf("cycle %0d: bench reads row-state entry %0d before writing it", cycle,
                           slot.start / 8));
          for (int c = 0; c < CLASSES; c++) begin
            cost = slot.mask ? COST_MASK
                 : add_cost(int'(state[slot.start / 8][COST_W*c +: COST_W]),
                            int'(slot.cost[COST_W*c +: COST_W]));
            if (slot.first || cost < best_cost[c]) begin
              best_cost[c]  = cost;
              best_start[c] = int'(slot.start);
            end
          end
          if (slot.last) begin
            expect_valid = 1;
            for (int c = 0; c < CLASSES; c++) begin
              expect_data[28*c +: COST_W]    = COST_W'(best_cost[c]);
              expect_data[28*c + COST_W +: 8] = 8'(best_start[c]);
            end
          end
        end
      end

      // write of this cycle
      if (cycle < program_slots.size() && program_slots[cycle].write) begin
        state[program_slots[cycle].index] = program_slots[cycle].data;
        known[program_slots[cycle].index] = 1;
      end
    end
    $display("tile: %0d cycles, %0d candidates checked, issue to add stage %0d cycles",
             program_slots.size(), candidates, delay);
    if (candidates < 1000) fail($sformatf("only %0d candidates checked", candidates));
  endtask

  // Cycles from an issue to its add stage, from a lone issue after reset
  task automatic measure_delay();
    drive_idle();
    @(negedge clk);
    iss_valid = 1'b1;
    iss_first = 1'b1;
    iss_last  = 1'b1;
    iss_mask  = 1'b1;
    delay = -1;
    for (int cycle = 0; cycle < MAX_DELAY; cycle++) begin
      @(negedge clk);
      drive_idle();
      if (cand_valid === 1'b1) begin
        delay = cycle;
        break;
      end
      if (cand_valid !== 1'b0) fail($sformatf("cand_valid %b after reset", cand_valid));
    end
    if (delay < 3) begin
      fail($sformatf("no candidate within %0d cycles of a lone issue", MAX_DELAY));
      finish_run();
    end
    if (cand_data[COST_W-1:0] !== COST_W'(COST_MASK))
      fail($sformatf("masked lone issue gave%s", candidate_text(cand_data)));
    write_offsets = '{0, delay - 3, delay - 2, delay - 1};
    repeat (delay + 2) begin
      @(negedge clk);
      if (cand_valid !== 1'b0) fail("second cand_valid for one lone issue");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    fail_count = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = seed * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (rng_state == 0) rng_state = 32'h1234_5678;

    scan_en = 1'b0;
    scan_in = '0;
    rst     = 1'b1;
    drive_idle();
    @(negedge clk);
    repeat (8) begin
      @(negedge clk);
      if (cand_valid !== 1'b0) fail($sformatf("cand_valid %b during reset", cand_valid));
      drive_idle();
      iss_valid = rnd() % 2;
      rs_we     = rnd() % 2;
    end
    rst = 1'b0;
    drive_idle();
    @(negedge clk);
    if (cand_valid !== 1'b0) fail($sformatf("cand_valid %b after reset", cand_valid));

    measure_delay();
    build_program();
    watchdog_ns = $realtime + 4.0 * period_ns * program_slots.size() + 1000.0;
    $display("tile: seed %0d, %0d program cycles", seed, program_slots.size());
    run_program();
    finish_run();
  end

endmodule
