// ============================================================================
// stx_tb_runs.svh: resets, register checks and the runs
// ============================================================================

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic model_reset();
    for (int i = 0; i <= SETTINGS; i++) model_set[i] = setting_reset(i);
  endtask

  task automatic comp_reset_assert();
    comp_rst_n      = 1'b0;
    comp_fall_at    = $realtime;
    comp_resets++;
    acc_since_reset = 0;
    feed_abort      = 1;
    snd_enable      = 0;
    sb_skip         = 1;
    sb_skip_limit   = -1;
    sb_skip_once    = 0;
    model_reset();
  endtask

  // Settings return to their reset values, and the word presented now is the
  // only old word that may still be accepted.
  task automatic comp_reset_release();
    comp_rst_n   = 1'b1;
    comp_rise_at = $realtime;
    comp_rises++;
    model_reset();
    sb_restart   = 1;
    sb_held      = fab_rst_n && stx_valid === 1'b1;
    sb_held_word = stx_data;
  endtask

  // Up to a full queue of words is lost, with the word presented and one
  // word read ahead of it.
  task automatic fab_reset_assert();
    fab_rst_n       = 1'b0;
    fab_fall_at     = $realtime;
    fab_resets++;
    acc_since_reset = 0;
    if (!(sb_skip && !sb_skip_once)) begin
      sb_skip       = 1;
      sb_skip_limit = QUEUE_WORDS + 2;
      sb_skip_once  = 1;
    end
  endtask

  task automatic fab_reset_release();
    fab_rst_n   = 1'b1;
    fab_rise_at = $realtime;
    fab_rises++;
  endtask

  task automatic comp_reset_pulse(input real length);
    comp_reset_assert();
    #(length);
    comp_reset_release();
  endtask

  task automatic fab_reset_pulse(input real length);
    fab_reset_assert();
    #(length);
    fab_reset_release();
  endtask

  function automatic int fab_cycles(input realtime from, input realtime to);
    return int'((to - from) / (2.0 * FAB_HALF_NS));
  endfunction

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic check_reset_values(input string what);
    reg_check(REG_ID,      ID_VALUE, what);
    reg_check(REG_STATUS,  32'd0,    what);
    reg_check(REG_COLUMNS, 32'd0,    what);
    reg_check(REG_STIXELS, 32'd0,    what);
    reg_check(REG_CYCLES,  32'd0,    what);
    check_settings_model(what);
  endtask

  task automatic check_counters(input int columns, input int words, input string what);
    reg_check(REG_COLUMNS, columns, {what, ", COLUMNS"});
    reg_check(REG_STIXELS, words,   {what, ", STIXELS"});
  endtask

  // Address decoding, access sizes, read-only and unused bits. Runs with no
  // frame in the feeder and leaves the settings changed.
  task automatic check_register_map();
    logic [31:0] value_read;
    logic [31:0] value_again;
    logic [11:0] unmapped [8] = '{12'h038, 12'h03C, 12'h064, 12'h200, 12'h3FC, 12'h800,
                                  12'hC04, 12'hFFC};
    logic [11:0] counters [3] = '{REG_COLUMNS, REG_STIXELS, REG_CYCLES};
    foreach (unmapped[i]) begin
      reg_error(unmapped[i], 1'b0, 3'd2, '0, "unmapped read");
      reg_error(unmapped[i], 1'b1, 3'd2, 32'h33, "unmapped write");
    end
    reg_error(12'h808, 1'b1, 3'd2, 32'h33, "write to an alias of HMAX");
    reg_error(12'hC08, 1'b1, 3'd2, 32'h33, "write to an alias of HMAX");
    reg_error(REG_HMAX + 12'd1, 1'b0, 3'd2, '0, "misaligned read");
    reg_error(REG_HMAX + 12'd2, 1'b1, 3'd2, 32'h33, "misaligned write");
    reg_error(REG_HMAX, 1'b1, 3'd0, 32'h33, "byte write");
    reg_error(REG_HMAX, 1'b1, 3'd1, 32'h33, "halfword write");
    reg_error(REG_HMAX, 1'b1, 3'd3, 32'h33, "doubleword write");
    reg_error(REG_HMAX, 1'b0, 3'd1, '0, "halfword read");
    reg_check(REG_HMAX, model_set[0], "HMAX after refused writes");

    // read-only registers
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, ID_VALUE, "ID after a write");
    foreach (counters[i]) begin
      reg_read(counters[i], value_read);
      reg_write(counters[i], ~value_read);
      reg_read(counters[i], value_again);
      if (value_again !== value_read)
        fail($sformatf("read-only 0x%03h changed from %08h to %08h by a write", counters[i],
                       value_read, value_again));
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_STATUS, 32'd0, "STATUS after writing ones");

    // unused bits
    for (int i = 0; i <= SETTINGS; i++) begin
      reg_write(setting_addr(i), 32'hFFFF_FFFF);
      reg_check(setting_addr(i), setting_mask(i), "setting written with ones");
      reg_write(setting_addr(i), 32'h0);
      reg_check(setting_addr(i), 32'h0, "setting written with zeros");
    end
  endtask

  // ==========================================================================
  // Runs of one case
  // ==========================================================================

  task automatic run_case(input string name, input int idle_pct, input int sink, input bit random,
                          input int feed_delay);
    load_case(name);
    watchdog_ns  = $realtime + 30000.0 + case_cols * 14000.0;
    bus_random   = random;
    feed_delay_max = feed_delay;
    program_case(1, 1);
    sink_mode = sink;
    sb_begin(0, case_words);
    start_case(0, case_cols, idle_pct);
    wait_stixels(name);
    check_counters(case_cols, case_words, name);
  endtask

  task automatic run_random();
    watchdog_ns = $realtime + 10000.0;
    bus_random  = 1;
    check_reset_values("reset values");
    load_case("random");

    // framing errors leave the beats counted as sent
    inj_extra_eoc   = 5;
    inj_extra_sof   = (case_cols > 1) ? BEATS + 60 : -1;
    inj_missing_eoc = case_cols * BEATS - 1;
    run_case("random", 20, SINK_RANDOM, 1, 200);
    inj_extra_eoc   = -1;
    inj_extra_sof   = -1;
    inj_missing_eoc = -1;
    reg_check(REG_STATUS, FRAME_ERR, "STATUS after framing errors");
    reg_write(REG_STATUS, FRAME_ERR);
    reg_check(REG_STATUS, 32'd0, "STATUS after clearing FRAME_ERR");
  endtask

  task automatic run_settings();
    int          row;
    int          other;
    int          spare;
    logic [31:0] data;

    load_case("settings");
    watchdog_ns    = $realtime + 30000.0 + case_cols * 14000.0;
    bus_random     = 1;
    feed_delay_max = 700;
    program_case(1, 1);
    sink_mode = SINK_RANDOM;
    sb_begin(0, case_words);
    row    = rnd_range(0, 255);
    other  = (row + rnd_range(1, 255)) % 256;
    start_case(0, case_cols, 10);

    // ground table while the frame is in the feeder
    while (!snd_col_begun[0]) @(posedge comp_clk);
    repeat (12) @(posedge comp_clk);
    bus_acquire();
    acc_clear();
    acc_add(REG_STATUS, 1'b0, 3'd2, '0);
    acc_add(REG_GROUND + 12'(4 * row), 1'b1, 3'd2, ~case_ground[row]);
    acc_add(REG_GROUND + 12'(4 * other), 1'b0, 3'd2, '0);
    ahb_run();
    if (acc_status[0] != ACC_OKAY || (acc_rdata[0] & IN_FRAME) == 0)
      fail($sformatf("STATUS in a frame: expected OKAY with IN_FRAME, seen %s %08h",
                     status_text(acc_status[0]), acc_rdata[0]));
    if (acc_status[1] != ACC_ERROR)
      fail($sformatf("ground write in a frame: expected ERROR, seen %s", status_text(acc_status[1])));
    if (acc_status[2] != ACC_ERROR)
      fail($sformatf("ground read in a frame: expected ERROR, seen %s", status_text(acc_status[2])));
    bus_release();

    wait_stixels("settings");
    check_counters(case_cols, case_words, "settings");
    reg_check(REG_STATUS, 32'd0, "STATUS after the frame");

    // sub-word and misaligned ground writes after the frame
    reg_error(REG_GROUND + 12'(4 * row), 1'b1, 3'd0, ~case_ground[row], "byte ground write");
    reg_error(REG_GROUND + 12'(4 * row), 1'b1, 3'd1, ~case_ground[row], "halfword ground write");
    reg_error(REG_GROUND + 12'(4 * row) + 12'd2, 1'b1, 3'd2, ~case_ground[row],
              "misaligned ground write");
    reg_check(REG_GROUND + 12'(4 * row), case_ground[row], "ground word after refused writes");
    for (int i = 0; i < 8; i++) begin
      spare = rnd_range(0, 255);
      reg_check(REG_GROUND + 12'(4 * spare), case_ground[spare], "ground word read back");
    end
    data = rnd();
    reg_write(REG_GROUND + 12'(4 * other), data);
    reg_check(REG_GROUND + 12'(4 * other), data, "ground word written after the frame");

    check_register_map();
  endtask

  task automatic run_workload();
    real         cycles;
    logic [31:0] issue;
    run_case("workload", 0, SINK_ALWAYS, 0, 0);
    if (case_cols < 6) begin
      fail($sformatf("workload case has %0d columns, at least 6 needed", case_cols));
      return;
    end
    cycles = (sb_last_at[case_cols - 1] - sb_last_at[1]) / (case_cols - 2) / period_ns;
    $display("FIGURE cycles_per_column %0d", int'(cycles));
    if (cycles > 5000.0)
      fail($sformatf("%0.1f compute cycles per column, above 5000", cycles));
    reg_read(REG_CYCLES, issue);
    if (issue[15:0] < 16'd4224 || issue[15:0] > 16'd5000)
      fail($sformatf("CYCLES %0d outside 4224 to 5000", issue[15:0]));
  endtask

  // ==========================================================================
  // Frames back to back
  // ==========================================================================

  // The consecutive case as two frames of two columns with no gap, so that
  // the second col_sof is registered while the end of the first frame still
  // waits in the beat buffer. The second frame must hold STATUS.IN_FRAME
  // until its own last beat.
  localparam int FRAME_SPLIT = 2;
  localparam int MIN_POLLS   = 8;

  task automatic run_consecutive();
    int polls;

    load_case("consecutive");
    if (case_cols != 2 * FRAME_SPLIT) begin
      fail_fatal($sformatf("consecutive case has %0d columns, %0d needed", case_cols, 2 * FRAME_SPLIT));
      return;
    end
    for (int i = 0; i < case_words; i++)
      case_exp[i][48:39] = 10'(int'(case_exp[i][48:39]) % FRAME_SPLIT);
    case_frame_cols = FRAME_SPLIT;
    watchdog_ns     = $realtime + 30000.0 + case_cols * 14000.0;
    bus_random      = 0;
    feed_delay_max  = 0;
    program_case(1, 1);
    sink_mode = SINK_ALWAYS;
    sb_begin(0, case_words);
    start_case(0, case_cols, 0, FRAME_SPLIT);

    // STATUS while the second frame is in the feeder
    while (snd_next <= FRAME_SPLIT * BEATS) @(posedge comp_clk);
    repeat (2) @(posedge comp_clk);
    polls = 0;
    while (snd_next < snd_end) begin
      bus_acquire();
      acc_clear();
      acc_add(REG_STATUS, 1'b0, 3'd2, '0);
      ahb_run();
      bus_release();
      if (snd_next >= snd_end) break;
      @(posedge fab_clk);
      polls++;
      if (acc_status[0] != ACC_OKAY || acc_rdata[0] !== IN_FRAME)
        fail($sformatf("STATUS in the second frame, %0d beats sent: expected OKAY %08h, seen %s %08h",
                       snd_next, IN_FRAME, status_text(acc_status[0]), acc_rdata[0]));
    end
    note($sformatf("%0d STATUS reads inside the second frame", polls));
    if (polls < MIN_POLLS)
      fail($sformatf("%0d STATUS reads inside the second frame, at least %0d expected", polls,
                     MIN_POLLS));

    wait_stixels("consecutive");
    check_counters(case_cols, case_words, "consecutive");
    reg_check(REG_STATUS, 32'd0, "STATUS after the second frame");
  endtask

  // ==========================================================================
  // Slow stixel sink
  // ==========================================================================

  // The ties case, replayed to five columns so that the start of column 4
  // depends on the walk of column 0, against a sink that takes one word in
  // CRAWL_PERIOD fabric cycles. A column's words take longer than its
  // computation, so the queue fills, the walk stalls and the hub waits for
  // the backtrack table. Without a stall a column waits at most one column
  // time, so the longest hold must exceed that by a full column of
  // candidate words.
  localparam int BACKPRESSURE_COLS = 5;
  localparam int COLUMN_CYCLES     = 5000;
  localparam int CANDIDATE_CYCLES  = 4224;

  task automatic run_backpressure();
    load_case("ties");
    extend_case(BACKPRESSURE_COLS);
    watchdog_ns = $realtime + 30000.0 + case_cols * 14000.0
                  + case_words * CRAWL_PERIOD * 2.0 * FAB_HALF_NS;
    bus_random     = 1;
    feed_delay_max = 0;
    program_case(1, 1);
    sink_mode = SINK_CRAWL;
    sb_begin(0, case_words);
    held_begin();
    start_case(0, case_cols, 0);
    wait_stixels("backpressure");
    held_watch = 0;
    check_counters(case_cols, case_words, "backpressure");

    note($sformatf("column stream held for %0d compute cycles, %0d in the longest stretch",
                   held_cycles, held_longest));
    if (held_column != case_cols)
      fail($sformatf("%0d of %0d columns started", held_column, case_cols));
    if (held_longest < COLUMN_CYCLES + CANDIDATE_CYCLES)
      fail($sformatf("longest hold %0d cycles, below %0d: the stall did not span a column",
                     held_longest, COLUMN_CYCLES + CANDIDATE_CYCLES));

    // beat into the full buffer
    run_overflow();
  endtask

  // ==========================================================================
  // Compute reset in mid-traffic
  // ==========================================================================

  task automatic run_reset_comp();
    realtime     fall;
    int          row;
    int          taken;
    int          first_status;

    load_case("random");
    watchdog_ns = $realtime + 80000.0;
    bus_random  = 1;
    program_case(1, 1);
    sink_mode = SINK_HOLD;
    sb_begin(0, case_words);
    start_case(0, case_cols, 10);
    while (stx_valid !== 1'b1) @(posedge fab_clk);
    repeat (rnd_range(0, 3000)) @(posedge comp_clk);
    #(PIN_NS);

    // reset, junk beats and refused accesses
    row  = rnd_range(0, 255);
    fall = $realtime;
    note($sformatf("compute reset with %0d beats sent, word presented: %0d", snd_next,
                   stx_valid));
    comp_reset_assert();
    fork
      begin
        #(reset_ns);
        comp_reset_release();
      end
      begin
        repeat (4) @(posedge comp_clk);
        snd_reset_junk = 1;
        #(reset_ns - 10.0 * period_ns);
        snd_reset_junk = 0;
      end
    join_none
    bus_acquire();
    bus_random = 0;
    acc_clear();
    acc_add(REG_ID,                   1'b0, 3'd2, '0);
    acc_add(REG_HMAX,                 1'b1, 3'd2, 32'h0AB);
    acc_add(REG_GROUND + 12'(4 * row), 1'b1, 3'd2, ~case_ground[row]);
    acc_add(REG_TRANS + 12'd12,       1'b1, 3'd2, 32'h1234);
    acc_add(REG_HMAX,                 1'b0, 3'd2, '0);
    acc_add(REG_STATUS,               1'b0, 3'd2, '0);
    acc_deadline = fall + reset_ns - 16.0 * FAB_HALF_NS;
    ahb_run();
    acc_deadline = 0;
    taken = 0;
    for (int i = 0; i < acc_count; i++) begin
      if (acc_status[i] == ACC_ABORTED) continue;
      taken++;
      if (acc_status[i] != ACC_ERROR)
        fail($sformatf("AHB %s during compute reset: expected ERROR, seen %s", acc_text(i),
                       status_text(acc_status[i])));
    end
    if (taken == 0) fail("no AHB access was taken during the compute reset");
    note($sformatf("%0d AHB accesses taken during the compute reset", taken));

    // access in the first cycle after release
    wait (comp_rst_n === 1'b1);
    acc_clear();
    acc_add(REG_HMAX, 1'b1, 3'd2, 32'h0CD);
    ahb_run(1);
    first_status = acc_status[0];
    note($sformatf("write presented at the compute reset release ended with %s",
                   status_text(first_status)));
    bus_release();
    bus_random = 1;
    wait_credits("compute reset");

    // state after release
    check_settings_model("after the compute reset");
    reg_check(REG_ID,      ID_VALUE, "after the compute reset");
    reg_check(REG_STATUS,  32'd0,    "after the compute reset");
    check_counters(0, 0, "after the compute reset");
    reg_check(REG_GROUND + 12'(4 * row), case_ground[row], "ground word written during reset");

    // fresh column behind discarded beats
    program_case(0, 1);
    sb_restart_index = 0;
    sb_restart_end   = case_first[1];
    sink_mode = SINK_RANDOM;
    snd_junk  = 5;
    start_case(0, 1, 10);
    while (!sb_finished()) @(posedge fab_clk);
    repeat (300) @(posedge fab_clk);
    if (sb_held) fail("word presented at the compute reset release was never accepted");
    check_counters(1, case_first[1], "fresh column after the compute reset");
  endtask

  // ==========================================================================
  // Fabric reset in mid-traffic
  // ==========================================================================

  // A fabric reset is seen by the slave at the third edge after the pin
  // falls and lasts to the fourth edge after the pin rises.
  localparam int RESET_SEEN_EDGE = 3;
  localparam int RELEASE_EDGE    = 4;

  int edge_status;
  int edge_waits;

  // One word write driven past the master, with its address phase at the
  // at_edge-th fabric edge from now, and its data phase to the end
  task automatic edge_write(input int at_edge, input logic [11:0] addr, input logic [31:0] data);
    bit first_error;
    if (at_edge > 1) begin
      repeat (at_edge - 1) @(posedge fab_clk);
      #(DRIVE_NS);
    end
    bus_ours        = 1'b0;
    bus_other_ready = 1'b1;
    ahb_hsel        = 1'b1;
    ahb_htrans      = 2'b10;
    ahb_haddr       = addr;
    ahb_hwrite      = 1'b1;
    ahb_hsize       = 3'd2;
    @(posedge fab_clk);
    #(DRIVE_NS);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    bus_ours   = 1'b1;

    edge_waits  = 0;
    first_error = 0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1) break;
      first_error = (ahb_hresp === 1'b1);
      edge_waits++;
      if (edge_waits > ACC_TIMEOUT) begin
        fail_fatal($sformatf("write 0x%03h at edge %0d: no response", addr, at_edge));
        break;
      end
    end
    edge_status = (ahb_hresp === 1'b1) ? ACC_ERROR : ACC_OKAY;
    if (edge_status == ACC_ERROR && !first_error)
      fail($sformatf("write 0x%03h at edge %0d: ERROR without a first cycle with ahb_hreadyout low",
                     addr, at_edge));
    #(DRIVE_NS);
    bus_ours = 1'b0;
  endtask

  // Ready and OKAY from the fourth edge after the pin falls to the edge at
  // which the reset ends; started just after the pin falls.
  task automatic reset_ready_watch(input string what);
    int edges;
    int after_rise;
    edges      = 0;
    after_rise = 0;
    while (after_rise < RELEASE_EDGE) begin
      @(posedge fab_clk);
      edges++;
      if (fab_rst_n === 1'b1) after_rise++;
      if (edges > RESET_SEEN_EDGE && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("%s: ahb_hreadyout %b and ahb_hresp %b at fabric edge %0d of the reset",
                       what, ahb_hreadyout, ahb_hresp, edges));
    end
  endtask

  initial begin : power_up_ready
    reset_ready_watch("power-up reset");
  end

  task automatic run_reset_fab();
    logic [31:0] columns;
    logic [31:0] trans_old;
    int          span;
    int          entry_edge;

    load_case("random");
    watchdog_ns = $realtime + 30000.0 + case_cols * 16000.0;
    bus_random  = 1;
    program_case(1, 1);
    sink_mode = SINK_SLOW;
    sb_begin(0, case_words);
    start_case(0, case_cols, 10);
    while (stx_valid !== 1'b1) @(posedge fab_clk);
    repeat (rnd_range(0, 2500)) @(posedge comp_clk);

    // no settings write may be in flight
    bus_acquire();
    acc_clear();
    acc_add(REG_COLUMNS, 1'b0, 3'd2, '0);
    ahb_run();
    columns = acc_rdata[0];
    span    = fab_cycles(acc_taken[0], acc_done[0]);
    @(posedge fab_clk);
    #(PIN_NS);
    note($sformatf("fabric reset after %0d words", sb_index));
    fab_reset_assert();
    fork
      begin
        #(reset_ns);
        fab_reset_release();
      end
      reset_ready_watch("reset_fab");
    join_none

    // TRANS0 write meeting the second to fourth edge of the reset
    entry_edge = rnd_range(2, 4);
    trans_old  = model_set[8];
    edge_write(entry_edge, REG_TRANS, fresh_value(8));
    note($sformatf("TRANS0 write at edge %0d of the fabric reset ended %s after %0d waits", entry_edge,
                   status_text(edge_status), edge_waits));

    // Address phases at the first four edges of the release, then an
    // ordinary one
    wait (fab_rst_n === 1'b1);
    bus_random = 0;
    acc_clear();
    acc_add(REG_HMAX,  1'b0, 3'd2, '0);
    acc_add(REG_TRANS, 1'b1, 3'd2, fresh_value(8));
    acc_add(REG_ID,    1'b0, 3'd2, '0);
    acc_add(REG_TRANS, 1'b0, 3'd2, '0);
    acc_add(REG_COLUMNS, 1'b0, 3'd2, '0);
    ahb_run(1);
    model_set[8] = trans_old;
    check_okay("accesses from the fabric reset release");

    // The first three still meet the reset: each ends OKAY in one cycle and
    // has no effect. The fourth is held to the release and then takes as
    // long as an ordinary access.
    if (acc_taken[0] - fab_rise_at > 2.0 * FAB_HALF_NS)
      fail($sformatf("access at the fabric reset release taken %0.3f ns after the pin rose",
                     acc_taken[0] - fab_rise_at));
    for (int i = 0; i < RELEASE_EDGE - 1; i++)
      if (fab_cycles(acc_taken[i], acc_done[i]) != 1)
        fail($sformatf("AHB %s at edge %0d of the fabric release took %0d fabric cycles, expected 1",
                       acc_text(i), i + 1, fab_cycles(acc_taken[i], acc_done[i])));
    if (fab_cycles(acc_taken[RELEASE_EDGE - 1], acc_done[RELEASE_EDGE - 1]) != span)
      fail($sformatf("access held at the fabric reset release took %0d fabric cycles, expected %0d as an ordinary access",
                     fab_cycles(acc_taken[RELEASE_EDGE - 1], acc_done[RELEASE_EDGE - 1]), span));
    if (acc_rdata[3] !== model_set[8])
      fail($sformatf("TRANS0 read after the fabric reset: expected %08h, seen %08h",
                     model_set[8], acc_rdata[3]));
    if (acc_rdata[4] < columns)
      fail($sformatf("COLUMNS fell from %0d to %0d across the fabric reset", columns,
                     acc_rdata[4]));
    bus_random = 1;
    bus_release();

    wait_stixels("reset_fab");
    note($sformatf("%0d words lost to the fabric reset", sb_lost));
    check_counters(case_cols, case_words, "after the fabric reset");
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================

  bit program_done;

  task automatic both_resets(input bit comp_first, input int gap, input string what);
    real comp_length;
    real fab_length;
    comp_length = reset_ns + rnd_range(0, 20);
    fab_length  = reset_ns + rnd_range(0, 20);
    note($sformatf("%s: %0s reset first, %0d fabric cycles apart", what,
                   comp_first ? "compute" : "fabric", gap));
    fork
      begin
        if (!comp_first) #(gap * 2.0 * FAB_HALF_NS);
        comp_reset_pulse(comp_length);
      end
      begin
        if (comp_first) #(gap * 2.0 * FAB_HALF_NS);
        fab_reset_pulse(fab_length);
      end
    join
    wait_credits(what);
    repeat (16) @(posedge fab_clk);
  endtask

  task automatic run_reset_both();
    load_case("random");
    watchdog_ns = $realtime + 30000.0 + case_cols * 28000.0;
    bus_random  = 1;
    sb_restart_index = 0;
    sb_restart_end   = 0;

    // together, during programming
    program_done = 0;
    fork
      begin
        program_case(1, 0);
        program_done = 1;
      end
    join_none
    repeat (rnd_range(20, 1500)) @(posedge fab_clk);
    #(PIN_NS);
    note("both resets together during programming");
    comp_reset_assert();
    fab_reset_assert();
    #(reset_ns);
    comp_reset_release();
    fab_reset_release();
    while (!program_done) @(posedge fab_clk);
    wait_credits("both resets together");
    model_reset();
    reg_check(REG_ID, ID_VALUE, "after both resets");
    check_settings_model("after both resets");

    // staggered, during traffic
    program_case(1, 1);
    sink_mode = SINK_RANDOM;
    sb_begin(0, case_words);
    start_case(0, case_cols, 10);
    repeat (rnd_range(500, 6000)) @(posedge comp_clk);
    #(PIN_NS);
    both_resets(rnd() % 2, rnd_range(0, 20), "staggered resets in traffic");
    check_counters(0, 0, "after staggered resets");

    // staggered, idle
    repeat (rnd_range(10, 400)) @(posedge comp_clk);
    #(PIN_NS);
    both_resets(rnd() % 2, rnd_range(0, 20), "staggered resets at idle");
    check_settings_model("after staggered resets");

    // clean case
    program_case(1, 1);
    sb_begin(0, case_words);
    start_case(0, case_cols, 10);
    wait_stixels("reset_both");
    check_counters(case_cols, case_words, "clean case after both resets");
  endtask

  // ==========================================================================
  // Register bridge across resets
  // ==========================================================================

  function automatic logic [31:0] fresh_value(int index);
    logic [31:0] value;
    value = rnd() & setting_mask(index);
    if (value == model_set[index] || value == setting_reset(index)) value ^= 32'h1;
    if (value == model_set[index] || value == setting_reset(index)) value ^= 32'h2;
    return value;
  endfunction

  int bridge_seen [2][4];

  task automatic bridge_step(input bit comp, input int parity, input int offset, input int step);
    int          target;
    int          side;
    int          extra;
    int          status;
    int          first_status;
    int          rises;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] extra_value;
    logic [31:0] extra_old;
    logic [31:0] data;
    realtime     taken;
    realtime     done;
    string       what;

    target = step % (SETTINGS + 1);
    side   = (step + 7) % (SETTINGS + 1);
    extra  = (step + 13) % (SETTINGS + 1);
    what   = $sformatf("reset after an %0s count of accesses, offset %0d",
                       parity ? "odd" : "even", offset);
    what   = comp ? {"compute ", what} : {"fabric ", what};

    // accesses before the target set the parity
    bus_acquire();
    acc_clear();
    acc_add(setting_addr(side), 1'b1, 3'd2, fresh_value(side));
    if ((acc_since_reset + 1) % 2 != parity) acc_add(REG_ID, 1'b0, 3'd2, '0);
    ahb_run();
    check_okay(what);

    // target write, with the reset landing offset cycles after its address
    old_value = model_set[target];
    new_value = fresh_value(target);
    rises     = comp ? comp_rises : fab_rises;
    acc_clear();
    acc_add(setting_addr(target), 1'b1, 3'd2, new_value);
    acc_watch = 0;
    fork
      begin
        @(acc_present_event);
        repeat (offset) @(posedge fab_clk);
        #(PIN_NS);
        if (comp) comp_reset_pulse(reset_ns);
        else      fab_reset_pulse(reset_ns);
      end
    join_none
    ahb_run();
    status = acc_status[0];
    taken  = acc_taken[0];
    done   = acc_done[0];
    bridge_seen[comp][status]++;

    // access presented in the first cycle after release
    if (comp) wait (comp_rises == rises + 1);
    else      wait (fab_rises == rises + 1);
    extra_value = fresh_value(extra);
    extra_old   = model_set[extra];
    acc_clear();
    if (step % 2 == 0) acc_add(setting_addr(extra), 1'b1, 3'd2, extra_value);
    else               acc_add(REG_ID, 1'b0, 3'd2, '0);
    ahb_run(1);
    first_status = acc_status[0];
    data         = acc_rdata[0];

    if (comp) begin
      if (status != ACC_ERROR && (taken >= comp_fall_at || done >= comp_fall_at + 12.0 * FAB_HALF_NS))
        fail($sformatf("%s: target write in flight at the compute reset ended with %s", what,
                       status_text(status)));
      if (first_status == ACC_OKAY && step % 2 == 1 && data !== ID_VALUE)
        fail($sformatf("%s: ID read at release returned %08h", what, data));
      wait_credits(what);
    end else begin
      // The first edge of the release is still in reset: OKAY at once and
      // no effect
      model_set[extra] = extra_old;
      if (first_status != ACC_OKAY || fab_cycles(acc_taken[0], acc_done[0]) != 1)
        fail($sformatf("%s: access presented at the fabric reset release ended with %s after %0d fabric cycles, expected OKAY after 1",
                       what, status_text(first_status), fab_cycles(acc_taken[0], acc_done[0])));
      repeat (8) @(posedge fab_clk);
    end

    // read-back
    if (!comp && status == ACC_ABORTED) begin
      acc_clear();
      acc_add(setting_addr(target), 1'b0, 3'd2, '0);
      ahb_run();
      if (acc_status[0] != ACC_OKAY || (acc_rdata[0] !== old_value && acc_rdata[0] !== new_value))
        fail($sformatf("%s: register 0x%03h after an aborted write: expected %08h or %08h, seen %s %08h",
                       what, setting_addr(target), old_value, new_value,
                       status_text(acc_status[0]), acc_rdata[0]));
      model_set[target] = acc_rdata[0];
    end
    acc_clear();
    acc_add(setting_addr(target), 1'b0, 3'd2, '0);
    acc_add(setting_addr(side),   1'b0, 3'd2, '0);
    acc_add(setting_addr(extra),  1'b0, 3'd2, '0);
    acc_add(REG_ID,               1'b0, 3'd2, '0);
    ahb_run();
    check_okay(what);
    for (int i = 0; i < 3; i++) begin
      int index;
      index = (i == 0) ? target : (i == 1) ? side : extra;
      if (acc_rdata[i] !== model_set[index])
        fail($sformatf("%s: register 0x%03h expected %08h, seen %08h", what, setting_addr(index),
                       model_set[index], acc_rdata[i]));
    end
    if (acc_rdata[3] !== ID_VALUE)
      fail($sformatf("%s: ID expected %08h, seen %08h", what, ID_VALUE, acc_rdata[3]));

    // a later write must stick
    new_value = fresh_value(target);
    acc_clear();
    acc_add(setting_addr(target), 1'b1, 3'd2, new_value);
    acc_add(setting_addr(target), 1'b0, 3'd2, '0);
    ahb_run();
    check_okay(what);
    if (acc_rdata[1] !== new_value)
      fail($sformatf("%s: register 0x%03h written %08h after the reset reads %08h", what,
                     setting_addr(target), new_value, acc_rdata[1]));
    bus_release();
  endtask

  // A TRANS0 write meets the second, third or fourth edge after the
  // fabric pin falls. From the fourth edge to the end of the reset the slave
  // shows ready and OKAY, and the write has no effect.
  task automatic bridge_reset_entry();
    string what;
    for (int at_edge = 2; at_edge <= RELEASE_EDGE; at_edge++) begin
      what = $sformatf("TRANS0 write at edge %0d of a fabric reset", at_edge);
      bus_acquire();
      @(posedge fab_clk);
      #(PIN_NS);
      fab_reset_assert();
      fork
        begin
          #(reset_ns);
          fab_reset_release();
        end
        reset_ready_watch(what);
        edge_write(at_edge, REG_TRANS, fresh_value(8));
      join
      bus_release();
      repeat (8) @(posedge fab_clk);
      reg_check(REG_TRANS, model_set[8], what);
    end
  endtask

  // OKAY without effect, OKAY with effect, ERROR
  int race_counts [3];

  // Both resets end, the compute pin 0 to 2 fabric cycles after the fabric
  // pin, and a START_PRIOR0 write meets the first to fourth edge after the
  // fabric pin rose. At the first three edges it ends OKAY at once without
  // effect. At the fourth it is held and refused while the compute reset
  // flag is high, which is certain unless the compute pin rises more than
  // three compute cycles before the second edge.
  task automatic bridge_release_race();
    real         first_edge;
    real         certain;
    real         comp_delay;
    logic [31:0] value;
    logic [31:0] data;
    bit          performed;
    string       what;

    foreach (race_counts[i]) race_counts[i] = 0;
    first_edge = 2.0 * FAB_HALF_NS - PIN_NS;
    certain    = first_edge + 2.0 * FAB_HALF_NS - 3.0 * period_ns;
    for (int at_edge = 1; at_edge <= RELEASE_EDGE; at_edge++)
      for (int delay_index = 0; delay_index < 12; delay_index++) begin
        if (delay_index < 11) comp_delay = delay_index * 0.4 * FAB_HALF_NS;
        else                  comp_delay = first_edge + FAB_HALF_NS;
        what  = $sformatf("START_PRIOR0 write at edge %0d of the fabric release, compute pin %0.3f ns later",
                          at_edge, comp_delay);
        value = fresh_value(2);

        // both resets, released on an edge of the sweep
        bus_acquire();
        @(posedge fab_clk);
        #(PIN_NS);
        comp_reset_assert();
        fab_reset_assert();
        repeat (int'(reset_ns / (2.0 * FAB_HALF_NS)) + 1) @(posedge fab_clk);
        #(PIN_NS);
        fab_reset_release();
        fork
          begin
            #(comp_delay);
            comp_reset_release();
          end
          edge_write(at_edge, REG_START_PRIOR, value);
        join
        bus_release();
        wait_credits(what);

        // effect from the register itself
        reg_read(REG_START_PRIOR, data);
        performed = (data === (value & setting_mask(2)));
        if (!performed && data !== setting_reset(2))
          fail($sformatf("%s: START_PRIOR0 reads %08h", what, data));
        race_counts[(edge_status == ACC_ERROR) ? 2 : performed]++;
        if (at_edge < RELEASE_EDGE) begin
          if (edge_status != ACC_OKAY || edge_waits != 0 || performed)
            fail($sformatf("%s: %s after %0d waits, effect %0d; expected OKAY at once without effect",
                           what, status_text(edge_status), edge_waits, performed));
        end else if (edge_status == ACC_ERROR) begin
          if (performed) fail($sformatf("%s: refused write took effect", what));
        end else begin
          if (comp_delay >= certain)
            fail($sformatf("%s: held write ended OKAY in the compute reset, effect %0d", what,
                           performed));
          else if (!performed)
            fail($sformatf("%s: held write ended OKAY without effect", what));
        end
        model_set[2] = data;
      end
    note($sformatf("writes at the fabric release with the compute reset: %0d OKAY without effect, %0d OKAY with effect, %0d ERROR",
                   race_counts[0], race_counts[1], race_counts[2]));
  endtask

  task automatic run_bridge();
    int          span;
    int          step;
    logic [31:0] data;

    watchdog_ns  = $realtime + 90000.0;
    bus_random   = 0;
    bus_pipeline = 0;
    check_reset_values("reset values");

    // length of one access in fabric cycles
    bus_acquire();
    acc_clear();
    acc_add(REG_HMAX, 1'b1, 3'd2, 32'h055);
    ahb_run();
    check_okay("first access");
    span = int'((acc_done[0] - acc_taken[0]) / (2.0 * FAB_HALF_NS));
    bus_release();
    note($sformatf("one access takes %0d fabric cycles", span));
    if (span > 14) span = 14;

    step = 0;
    foreach (bridge_seen[i, j]) bridge_seen[i][j] = 0;
    for (int comp = 1; comp >= 0; comp--)
      for (int parity = 1; parity >= 0; parity--)
        for (int offset = 0; offset <= span + 2; offset++) begin
          bridge_step(comp, parity, offset, step);
          step++;
        end
    note($sformatf("%0d resets; targets at a compute reset: %0d OKAY, %0d ERROR; at a fabric reset: %0d OKAY, %0d aborted",
                   step, bridge_seen[1][ACC_OKAY], bridge_seen[1][ACC_ERROR], bridge_seen[0][ACC_OKAY],
                   bridge_seen[0][ACC_ABORTED]));
    bridge_reset_entry();
    bridge_release_race();
    bus_pipeline = 1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic init_bench();
    fail_count = 0; comp_cycle = 0; fab_cycle = 0; bench_live = 0;
    watchdog_ns = 20000.0;
    comp_resets = 1; fab_resets = 1; comp_rises = 0; fab_rises = 0;
    comp_low_edges = 0; fab_low_edges = 0;
    comp_fall_at = 0; comp_rise_at = 0; fab_fall_at = 0; fab_rise_at = 0;
    acc_count = 0; acc_watch = -1; acc_stop_on_reset = 0; acc_deadline = 0; acc_since_reset = 0;
    bus_busy = 0; bus_random = 0; bus_pipeline = 1;
    model_reset();
    snd_credits = 0; snd_sent = 0; snd_returned = 0; snd_enable = 0;
    snd_next = 0; snd_end = 0; snd_first = 0; snd_frame = MAX_COLS; snd_junk = 0; snd_idle_pct = 0;
    snd_reset_junk = 0;
    foreach (snd_col_open[i]) begin
      snd_col_open[i]  = 0;
      snd_col_begun[i] = 0;
      sb_last_at[i]    = 0;
    end
    inj_extra_eoc = -1; inj_extra_sof = -1; inj_missing_eoc = -1;
    credit_state = 0; credit_run = 0; credit_wait = 0;
    feed_abort = 0; feed_delay_max = 0; feed_busy = 0;
    sb_index = 0; sb_end = 0; sb_received = 0; sb_lost = 0; sb_skip = 0; sb_skip_limit = -1;
    sb_skip_once = 0; sb_restart = 0; sb_restart_index = 0; sb_restart_end = 0;
    sb_held = 0; sb_held_word = '0;
    sink_mode = SINK_RANDOM; sink_count = 0; fab_epoch = 0;
    hold_pending = 0; hold_epoch = 0; hold_word = '0;
    program_done = 0;
    held_watch = 0; held_cycles = 0; held_run = 0; held_longest = 0; held_column = 0;
    run_go = 0; run_done = 0; run_known = 0;
    case_cols = 0; case_words = 0; case_frame_cols = 0;
  endtask

  // Each run has its own process, which keeps every generated function small.
  bit run_go    = 0;
  bit run_done  = 0;
  bit run_known = 0;

  `define STX_RUN(NAME, CALL) \
    initial begin \
      wait (run_go); \
      if (test_name == NAME) begin \
        run_known = 1; \
        CALL; \
        run_done = 1; \
      end \
    end

  `STX_RUN("random",       run_random())
  `STX_RUN("consecutive",  run_consecutive())
  `STX_RUN("flat",         run_case("flat", 15, SINK_RANDOM, 1, 300))
  `STX_RUN("saturate",     run_case("saturate", 5, SINK_RANDOM, 1, 100))
  `STX_RUN("settings",     run_settings())
  `STX_RUN("workload",     run_workload())
  `STX_RUN("height1",      run_case("height1", 0, SINK_SLOW, 0, 0))
  `STX_RUN("reset_comp",   run_reset_comp())
  `STX_RUN("reset_fab",    run_reset_fab())
  `STX_RUN("reset_both",   run_reset_both())
  `STX_RUN("bridge",       run_bridge())
  `STX_RUN("backpressure", run_backpressure())

  initial begin
    wait (run_go);
    #(0.001);
    if (!run_known) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1;
    end
  end

  initial begin : main
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    rng_state = seed * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (rng_state == 0) rng_state = 32'h1234_5678;

    // inputs idle, both resets from time zero
    comp_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    col_valid  = 1'b0;
    col_sof    = 1'b0;
    col_eoc    = 1'b0;
    col_data   = '0;
    stx_ready  = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    bus_idle();
    #(0.001);
    reset_ns = (48.0 * period_ns > 40.0) ? 48.0 * period_ns + 0.001 : 40.0;
    $display("test %s, seed %0d, comp_clk %0.3f ns, reset %0.3f ns", test_name, seed, period_ns,
             reset_ns);

    #(60.0 + PIN_NS);
    fab_reset_release();
    #(rnd_range(0, 4000) / 1000.0);
    comp_reset_release();
    sb_restart = 0;
    sb_held    = 0;
    repeat (8) @(posedge fab_clk);
    bench_live = 1;
    wait_credits("initial reset");

    run_go = 1;
    wait (run_done);
    finish_run();
  end
