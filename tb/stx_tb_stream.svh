// ============================================================================
// stx_tb_stream.svh: credit-based column sender and settings feed
// ============================================================================

  // ==========================================================================
  // Sender
  // ==========================================================================

  int  snd_credits;
  int  snd_sent;
  int  snd_returned;
  bit  snd_enable;
  int  snd_next;
  int  snd_end;
  int  snd_first;
  int  snd_frame;
  int  snd_junk;
  int  snd_idle_pct;
  bit  snd_reset_junk;
  bit  snd_col_open  [MAX_COLS];
  bit  snd_col_begun [MAX_COLS];
  int  inj_extra_eoc;
  int  inj_extra_sof;
  int  inj_missing_eoc;

  always @(posedge comp_clk) begin : sender
    bit send;
    send = 0;

    // credits
    if (!comp_rst_n) begin
      snd_credits  = 0;
      snd_sent     = 0;
      snd_returned = 0;
      snd_enable   = 0;
    end else if (col_credit === 1'b1) begin
      snd_credits++;
      snd_returned++;
      if (snd_returned > snd_sent + CREDITS)
        fail($sformatf("col_credit returned %0d credits for %0d beats since reset",
                       snd_returned, snd_sent));
    end

    // beat
    col_valid <= 1'b0;
    col_sof   <= 1'b0;
    col_eoc   <= 1'b0;
    col_data  <= {rnd(), rnd(), rnd(), rnd()};
    if (!comp_rst_n) begin
      // ignored by the block while the compute domain is in reset
      if (snd_reset_junk && chance(50)) begin
        col_valid <= 1'b1;
        col_sof   <= chance(50);
        col_eoc   <= chance(20);
      end
    end else if (snd_enable && snd_credits > 0 && !chance(snd_idle_pct)) begin
      if (snd_junk > 0) begin
        col_valid <= 1'b1;
        snd_junk--;
        send = 1;
      end else if (snd_next < snd_end
                   && (snd_next % BEATS != 0 || snd_col_open[snd_next / BEATS])) begin
        col_valid <= 1'b1;
        col_sof   <= ((snd_next - snd_first) % (snd_frame * BEATS) == 0) ^ (snd_next == inj_extra_sof);
        col_eoc   <= (snd_next % BEATS == BEATS - 1) ^ (snd_next == inj_extra_eoc)
                     ^ (snd_next == inj_missing_eoc);
        col_data  <= case_beat[snd_next];
        if (snd_next % BEATS == 0) snd_col_begun[snd_next / BEATS] = 1;
        snd_next++;
        send = 1;
      end
      if (send) begin
        snd_credits--;
        snd_sent++;
      end
    end
  end

  // ==========================================================================
  // Credits after a compute reset
  // ==========================================================================

  // 0 waiting for the first credit, 1 counting, 2 done
  int credit_state;
  int credit_run;
  int credit_wait;

  always @(posedge comp_clk) begin : credit_monitor
    if (!comp_rst_n) begin
      credit_state = 0;
      credit_run   = 0;
      credit_wait  = 0;
      if (comp_low_edges >= 5 && col_credit !== 1'b0)
        fail("col_credit high during compute reset");
    end else begin
      if (bench_live && $isunknown(col_credit)) fail("col_credit unknown");
      case (credit_state)
        0: begin
          if (col_credit === 1'b1) begin
            credit_state = 1;
            credit_run   = 1;
          end else if (++credit_wait > 64) begin
            fail("no credit within 64 compute cycles of the compute reset release");
            credit_state = 2;
          end
        end
        1: begin
          if (col_credit === 1'b1) begin
            credit_run++;
            if (credit_run == CREDITS) credit_state = 2;
          end else begin
            fail($sformatf("initial credits not in %0d consecutive cycles: run of %0d",
                           CREDITS, credit_run));
            credit_state = 2;
          end
        end
        default: ;
      endcase
    end
  end

  // Waits for the initial credits with the sender idle and checks that no
  // further credit follows.
  task automatic wait_credits(input string what);
    int cycles;
    cycles = 0;
    while (!(comp_rst_n && credit_state == 2)) begin
      @(posedge comp_clk);
      if (++cycles > 400) begin
        fail($sformatf("%s: initial credits not seen", what));
        return;
      end
    end
    repeat (24) @(posedge comp_clk);
    if (snd_sent == 0 && snd_returned != CREDITS)
      fail($sformatf("%s: %0d credits after the compute reset, expected %0d", what,
                     snd_returned, CREDITS));
  endtask

  // ==========================================================================
  // Settings feed
  // ==========================================================================

  bit feed_abort;
  int feed_delay_max;
  int feed_busy;
  bit feed_go;
  int feed_first;
  int feed_last;

  // Writes the settings of every later column that differ from those of the
  // column before. The writes start after the earlier column's first beat has
  // been registered and end before the later column's first beat is sent.
  task automatic feed_settings(input int first, input int last);
    feed_busy++;
    for (int column = first + 1; column < last; column++) begin
      while (!snd_col_begun[column - 1] && !feed_abort) @(posedge comp_clk);
      if (feed_abort) break;
      repeat (3 + (feed_delay_max > 0 ? rnd_range(0, feed_delay_max) : 0)) @(posedge comp_clk);
      if (feed_abort) break;
      bus_acquire();
      acc_clear();
      for (int i = 0; i < SETTINGS; i++)
        if (case_setting(column, i) != case_setting(column - 1, i))
          acc_add(setting_addr(i), 1'b1, 3'd2, case_setting(column, i));
      acc_stop_on_reset = 1;
      if (acc_count > 0 && !feed_abort) ahb_run();
      acc_stop_on_reset = 0;
      if (!feed_abort) check_okay($sformatf("settings of column %0d", column));
      bus_release();
      if (feed_abort) break;
      snd_col_open[column] = 1;
    end
    feed_busy--;
  endtask

  initial begin : settings_feed
    feed_go = 0;
    forever begin
      wait (feed_go);
      feed_go = 0;
      feed_settings(feed_first, feed_last);
    end
  end

  // Sends columns first .. first+count-1 of the loaded case, col_sof on the
  // first column of each frame, once the first column's settings are in
  // place.
  task automatic start_case(input int first, input int count, input int idle_pct,
                            input int frame = 0);
    foreach (snd_col_open[i]) begin
      snd_col_open[i]  = 0;
      snd_col_begun[i] = 0;
    end
    snd_col_open[first] = 1;
    snd_first    = first * BEATS;
    snd_frame    = (frame > 0) ? frame : MAX_COLS;
    snd_next     = first * BEATS;
    snd_end      = (first + count) * BEATS;
    snd_idle_pct = idle_pct;
    while (feed_busy > 0) @(posedge comp_clk);
    feed_abort   = 0;
    feed_first   = first;
    feed_last    = first + count;
    feed_go      = 1;
    snd_enable   = 1;
  endtask

  task automatic program_case(input bit ground, input bit check);
    bus_acquire();
    acc_clear();
    acc_add(REG_FRAME_COLS, 1'b1, 3'd2, case_frame_cols);
    if (ground)
      for (int r = 0; r < 256; r++) acc_add(REG_GROUND + 12'(4 * r), 1'b1, 3'd2, case_ground[r]);
    for (int i = 0; i < SETTINGS; i++) acc_add(setting_addr(i), 1'b1, 3'd2, case_setting(0, i));
    ahb_run();
    if (check) check_okay("programming");
    bus_release();
  endtask

  // ==========================================================================
  // Stream held by the block
  // ==========================================================================

  // Column c starts in the feeder only once its slot is free, that is once
  // column c-2 has left the hub, which starts it only after the walk of
  // column c-4 has ended. By then the words of columns up to c-4 that are
  // not yet accepted fit in the queue, the word presented, the word read
  // ahead and the writer and backtracker stages.
  localparam int STARTED_BEATS = 16;
  localparam int WALK_SLACK    = QUEUE_WORDS + 8;
  localparam int RESUME_CYCLES = 15000;

  bit held_watch;
  int held_cycles;
  int held_run;
  int held_longest;
  int held_column;
  int accepted_at [MAX_COLS];

  task automatic held_begin();
    held_cycles  = 0;
    held_run     = 0;
    held_longest = 0;
    held_column  = 0;
    foreach (accepted_at[i]) accepted_at[i] = -1;
    held_watch   = 1;
  endtask

  always @(posedge comp_clk) begin : held_monitor
    if (held_watch && comp_rst_n) begin
      // no credit while beats wait
      if (snd_credits == 0 && snd_next < snd_end && col_credit !== 1'b1) begin
        held_cycles++;
        held_run++;
        if (held_run > held_longest) held_longest = held_run;
      end else begin
        held_run = 0;
      end

      // last word of a column accepted
      for (int c = 0; c < case_cols; c++)
        if (accepted_at[c] < 0 && sb_index >= case_first[c + 1]) accepted_at[c] = comp_cycle;

      // start of the next column
      if (held_column < case_cols
          && snd_returned - CREDITS > held_column * BEATS + STARTED_BEATS) begin
        if (held_column >= 4 && sb_index < case_first[held_column - 3] - WALK_SLACK)
          fail($sformatf("column %0d started with %0d words of columns up to %0d accepted, at least %0d expected",
                         held_column, sb_index, held_column - 4,
                         case_first[held_column - 3] - WALK_SLACK));
        held_column++;
      end

      // credits back once the table is free
      if (held_column >= 4 && held_column < case_cols && accepted_at[held_column - 4] >= 0
          && comp_cycle - accepted_at[held_column - 4] == RESUME_CYCLES)
        fail($sformatf("column %0d not started %0d cycles after the last word of column %0d",
                       held_column, RESUME_CYCLES, held_column - 4));
    end
  end
