// ============================================================================
// stx_tb_overflow.svh: beat beyond the credits into a full beat buffer
// ============================================================================

  // The height1 case with HMAX 0, which counts as a height of 1, so the case
  // words stand. With stx_ready low the queue, the backtrack tables and both
  // prefix slots fill, and the sender stops inside a column with 8 beats in
  // the buffer and no credit left. A beat sent then without a credit must be
  // dropped and change nothing but STATUS.OVERFLOW.
  localparam int OVERFLOW_COLS = 7;
  localparam int QUIET_CYCLES  = 12000;

  int credit_quiet;

  always @(posedge comp_clk) begin : credit_silence
    if (!comp_rst_n || col_credit === 1'b1) credit_quiet = 0;
    else                                    credit_quiet++;
  end

  // The sender clears col_valid again at the next edge, as it has no credit.
  task automatic send_beyond_credits();
    @(posedge comp_clk);
    #(DRIVE_NS);
    col_valid = 1'b1;
    col_sof   = 1'b0;
    col_eoc   = 1'b0;
    col_data  = {rnd(), rnd(), rnd(), rnd()};
    @(posedge comp_clk);
  endtask

  task automatic run_overflow();
    logic [31:0] status;
    logic [31:0] columns;
    logic [31:0] words;

    load_case("height1");
    extend_case(OVERFLOW_COLS);
    for (int column = 0; column < case_cols; column++) case_set[column * SET_WORDS] = 32'd0;
    watchdog_ns    = $realtime + 30000.0 + case_cols * 14000.0 + QUIET_CYCLES * period_ns;
    bus_random     = 1;
    feed_delay_max = 0;
    program_case(1, 1);
    reg_read(REG_COLUMNS, columns);
    reg_read(REG_STIXELS, words);
    sink_mode = SINK_HOLD;
    sb_begin(0, case_words);
    start_case(0, case_cols, 0);

    // stream held with the buffer full
    while (!(snd_credits == 0 && credit_quiet >= QUIET_CYCLES)) @(posedge comp_clk);
    note($sformatf("overflow: no credit for %0d compute cycles, column %0d at beat %0d",
                   credit_quiet, snd_next / BEATS, snd_next % BEATS));
    if (snd_next >= snd_end) begin
      fail("overflow: the whole stream went in before the block held it");
      return;
    end
    reg_read(REG_STATUS, status);
    if ((status & (OVERFLOW | FRAME_ERR)) != 0)
      fail($sformatf("STATUS %08h with the buffer full, before any extra beat", status));

    // one beat without a credit
    send_beyond_credits();
    repeat (40) @(posedge comp_clk);
    reg_read(REG_STATUS, status);
    if ((status & (OVERFLOW | FRAME_ERR)) != OVERFLOW)
      fail($sformatf("STATUS %08h after a beat into the full buffer, OVERFLOW alone expected",
                     status));

    // stream and words as sent
    sink_mode = SINK_ALWAYS;
    wait_stixels("overflow");
    check_counters(columns + case_cols, words + case_words, "overflow");
    reg_check(REG_STATUS, OVERFLOW, "STATUS after the frame with a dropped beat");
    reg_write(REG_STATUS, OVERFLOW);
    reg_check(REG_STATUS, 32'd0, "STATUS after clearing OVERFLOW");
  endtask
