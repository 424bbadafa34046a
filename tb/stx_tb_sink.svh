// ============================================================================
// stx_tb_sink.svh: stixel sink, scoreboard and port checks
// ============================================================================

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_SLOW   = 2;
  localparam int SINK_HOLD   = 3;
  localparam int SINK_CRAWL  = 4;

  // ready in one fabric cycle of CRAWL_PERIOD
  localparam int CRAWL_PERIOD = 48;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  int          sb_index;
  int          sb_end;
  int          sb_received;
  int          sb_lost;
  bit          sb_skip;
  int          sb_skip_limit;
  bit          sb_skip_once;
  bit          sb_restart;
  int          sb_restart_index;
  int          sb_restart_end;
  bit          sb_held;
  logic [63:0] sb_held_word;
  realtime     sb_last_at [MAX_COLS];

  task automatic sb_begin(input int first, input int last);
    sb_index   = first;
    sb_end     = last;
    sb_skip    = 0;
    sb_restart = 0;
    sb_held    = 0;
    sb_lost    = 0;
  endtask

  function automatic bit sb_finished();
    return sb_index >= sb_end && !sb_restart;
  endfunction

  // Words lost to a reset may be skipped, never reordered. After a compute
  // reset only the word presented at its release may still be an old one.
  task automatic sb_take(input logic [63:0] word);
    int found;
    sb_received++;
    if (sb_restart) begin
      if (sb_held && word === sb_held_word) begin
        sb_held = 0;
      end else begin
        sb_index   = sb_restart_index;
        sb_end     = sb_restart_end;
        sb_restart = 0;
        sb_skip    = 0;
        sb_held    = 0;
      end
    end
    if (sb_index >= sb_end) begin
      fail($sformatf("stixel word after the last one expected: %s", word_text(word)));
      return;
    end
    if (sb_skip) begin
      found = -1;
      for (int j = sb_index; j < sb_end && (sb_skip_limit < 0 || j <= sb_index + sb_skip_limit); j++)
        if (case_exp[j] === word) begin
          found = j;
          break;
        end
      if (found < 0) begin
        fail($sformatf("stixel word %s is none of the next expected words from #%0d %s",
                       word_text(word), sb_index, word_text(case_exp[sb_index])));
        return;
      end
      sb_lost += found - sb_index;
      sb_index = found;
      // words taken before a fabric reset acts are not the first after it
      if (sb_skip_once && fab_rst_n && fab_rises == fab_resets) sb_skip = 0;
    end
    if (word !== case_exp[sb_index]) begin
      fail($sformatf("stixel #%0d: expected %s, seen %s", sb_index, word_text(case_exp[sb_index]),
                     word_text(word)));
    end else if (word[49]) begin
      sb_last_at[word[48:39] % MAX_COLS] = $realtime;
    end
    sb_index++;
  endtask

  task automatic wait_stixels(input string what);
    while (!sb_finished()) @(posedge fab_clk);
    repeat (300) @(posedge fab_clk);
    note($sformatf("%s: %0d stixel words checked", what, sb_received));
  endtask

  // ==========================================================================
  // Sink
  // ==========================================================================

  int          sink_mode;
  int          sink_count;
  int          fab_epoch;
  bit          hold_pending;
  int          hold_epoch;
  logic [63:0] hold_word;

  always @(negedge fab_rst_n) fab_epoch++;

  always @(posedge fab_clk) begin : sink
    // presented word stays until accepted, unless the fabric is reset
    if (hold_pending && hold_epoch == fab_epoch) begin
      if (stx_valid !== 1'b1)
        fail($sformatf("stx_valid fell before word %s was accepted", word_text(hold_word)));
      else if (stx_data !== hold_word)
        fail($sformatf("stx_data changed from %s to %s before acceptance", word_text(hold_word),
                       word_text(stx_data)));
    end
    hold_pending = bench_live && fab_rst_n && stx_valid === 1'b1 && stx_ready !== 1'b1;
    hold_word    = stx_data;
    hold_epoch   = fab_epoch;

    if (bench_live && fab_rst_n) begin
      if ($isunknown(stx_valid))   fail("stx_valid unknown");
      if (stx_valid === 1'b1 && $isunknown(stx_data)) fail("stx_data unknown while stx_valid");
    end
    if (bench_live && stx_valid === 1'b1 && stx_ready === 1'b1) sb_take(stx_data);

    // ready for the next cycle
    sink_count++;
    case (sink_mode)
      SINK_ALWAYS: stx_ready <= 1'b1;
      SINK_RANDOM: stx_ready <= chance(60);
      SINK_SLOW:   stx_ready <= (sink_count % 8 == 0);
      SINK_CRAWL:  stx_ready <= (sink_count % CRAWL_PERIOD == 0);
      default:     stx_ready <= 1'b0;
    endcase
    if (!fab_rst_n) stx_ready <= 1'b0;
  end

  // ==========================================================================
  // Fabric ports around reset
  // ==========================================================================

  always @(posedge fab_clk) begin : fab_ports
    if (fab_low_edges >= 5) begin
      if (stx_valid !== 1'b0)     fail("stx_valid high during fabric reset");
      if (ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low during fabric reset");
    end
    if (bench_live && fab_rst_n && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("ahb_hreadyout or ahb_hresp unknown");
  end
