// ============================================================================
// stx_tb_base.svh: constants, clocks, random numbers and verdict
// ============================================================================

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real FAB_HALF_NS   = 0.833;
  localparam real FAB_PHASE_NS  = 0.311;
  localparam real DRIVE_NS      = 0.100;
  localparam real PIN_NS        = 0.200;
  localparam int  BEATS         = 128;
  localparam int  CREDITS       = 8;
  localparam int  QUEUE_WORDS   = 64;
  localparam int  MAX_FAILS     = 10;
  localparam int  SETTINGS      = 17;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_HMAX        = 12'h008;
  localparam logic [11:0] REG_CLASS_KIND  = 12'h00C;
  localparam logic [11:0] REG_FRAME_COLS  = 12'h010;
  localparam logic [11:0] REG_COLUMNS     = 12'h014;
  localparam logic [11:0] REG_STIXELS     = 12'h018;
  localparam logic [11:0] REG_CYCLES      = 12'h01C;
  localparam logic [11:0] REG_START_PRIOR = 12'h020;
  localparam logic [11:0] REG_TRANS       = 12'h040;
  localparam logic [11:0] REG_GROUND      = 12'h400;

  localparam logic [31:0] ID_VALUE        = 32'h5354_5801;
  localparam logic [31:0] FRAME_ERR       = 32'h1;
  localparam logic [31:0] OVERFLOW        = 32'h2;
  localparam logic [31:0] IN_FRAME        = 32'h4;

  // Settings follow the order of settings.hex: HMAX, CLASS_KIND,
  // START_PRIOR0 to 5, TRANS0 to 8. Index SETTINGS stands for FRAME_COLS.
  function automatic logic [11:0] setting_addr(int index);
    if (index == 0)        return REG_HMAX;
    if (index == 1)        return REG_CLASS_KIND;
    if (index < 8)         return REG_START_PRIOR + 12'(4 * (index - 2));
    if (index < SETTINGS)  return REG_TRANS + 12'(4 * (index - 8));
    return REG_FRAME_COLS;
  endfunction

  function automatic logic [31:0] setting_mask(int index);
    if (index == 0)        return 32'h1FF;
    if (index == 1)        return 32'hFFF;
    if (index < 8)         return 32'hF_FFFF;
    if (index < SETTINGS)  return 32'hFFFF;
    return 32'h3FF;
  endfunction

  function automatic logic [31:0] setting_reset(int index);
    if (index == 0)        return 32'd256;
    if (index == 1)        return 32'h954;
    if (index < SETTINGS)  return 32'd0;
    return 32'd960;
  endfunction

  function automatic int setting_index(logic [11:0] addr);
    for (int i = 0; i <= SETTINGS; i++)
      if (setting_addr(i) == addr) return i;
    return -1;
  endfunction

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       test_name;
  string       cases_dir;
  int unsigned seed;
  real         period_ns;
  real         reset_ns;
  real         watchdog_ns;
  bit          bench_live;
  int          fail_count;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private xorshift keeps every run repeatable from +seed alone.
  int unsigned rng_state;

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

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int comp_cycle;
  int fab_cycle;

  function automatic string stamp();
    return $sformatf("t %0.3f ns, comp cycle %0d, fab cycle %0d", $realtime, comp_cycle, fab_cycle);
  endfunction

  // Messages are queued and printed by one process, so that the many call
  // sites stay small.
  bit    fail_stop;
  string message_queue [$];

  function automatic void fail(input string what);
    fail_count++;
    message_queue.push_back({"BENCH FAIL ", test_name, ": ", what});
    if (fail_count >= MAX_FAILS) fail_stop = 1;
  endfunction

  function automatic void fail_fatal(input string what);
    fail(what);
    fail_stop = 1;
  endfunction

  function automatic void note(input string what);
    message_queue.push_back({"note: ", what});
  endfunction

  initial begin : printer
    forever begin
      wait (message_queue.size() > 0);
      while (message_queue.size() > 0) $display("%s (%s)", message_queue.pop_front(), stamp());
    end
  end

  task automatic finish_run();
    while (message_queue.size() > 0) $display("%s (%s)", message_queue.pop_front(), stamp());
    if (fail_count == 0) $display("BENCH PASS");
    else                 $display("BENCH FAIL %s: %0d errors", test_name, fail_count);
    $finish;
  endtask

  initial begin : stopper
    fail_stop = 0;
    wait (fail_stop);
    finish_run();
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real comp_high_ns;
  real comp_low_ns;

  initial begin : comp_clock
    int period_ps;
    comp_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    if (period_ns < 0.1 || period_ns > 100.0) period_ns = 0.833;
    period_ps    = int'(period_ns * 1000.0);
    comp_high_ns = real'(period_ps / 2) / 1000.0;
    comp_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(comp_low_ns)  comp_clk = 1'b1;
      #(comp_high_ns) comp_clk = 1'b0;
    end
  end

  // fab_clk is exactly twice the nominal compute period, offset so that no
  // edge of one clock meets an edge of the other.
  initial begin : fab_clock
    fab_clk = 1'b0;
    #(FAB_PHASE_NS);
    forever #(FAB_HALF_NS) fab_clk = ~fab_clk;
  end

  always @(posedge comp_clk) comp_cycle++;
  always @(posedge fab_clk)  fab_cycle++;

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    #1;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail_fatal($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
      end
    end
  end

  // ==========================================================================
  // Reset pins
  // ==========================================================================

  realtime comp_fall_at;
  realtime comp_rise_at;
  realtime fab_fall_at;
  realtime fab_rise_at;
  int      comp_resets;
  int      fab_resets;
  int      comp_rises;
  int      fab_rises;
  int      comp_low_edges;
  int      fab_low_edges;

  always @(posedge comp_clk) comp_low_edges = comp_rst_n ? 0 : comp_low_edges + 1;
  always @(posedge fab_clk)  fab_low_edges  = fab_rst_n  ? 0 : fab_low_edges + 1;
