// ============================================================================
// tb_queue.sv: two-clock stixel queue testbench
// ============================================================================

`timescale 1ps/1ps

module tb_queue;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // ==========================================================================
  // Clocks, resets and flags
  // ==========================================================================

  int phase      = 300;
  int fab_period = 1666;
  int seed       = 1;

  logic comp_clk = 1'b0;
  logic fab_clk  = 1'b0;

  initial begin
    forever begin
      #416 comp_clk = 1'b1;
      #417 comp_clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("fab_period=%d", fab_period));
    #(phase);
    forever begin
      #(fab_period / 2) fab_clk = 1'b1;
      #(fab_period - fab_period / 2) fab_clk = 1'b0;
    end
  end

  logic comp_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;
  logic comp_rst;
  logic fab_rst;
  logic comp_rst_at_fab;
  logic fab_rst_at_comp;
  logic comp_rst_late;
  logic fab_rst_late;

  // Skew of a flag crossing against the pointer crossings
  int skew_comp_flag = 0;
  int skew_fab_flag  = 0;

  always @(comp_rst) comp_rst_late <= #(skew_comp_flag) comp_rst;
  always @(fab_rst) fab_rst_late <= #(skew_fab_flag) fab_rst;

  stx_rst_sync u_comp_rst (
    .clk       (comp_clk),
    .rst_n     (comp_rst_n),
    .scan_mode (1'b0),
    .rst       (comp_rst),
    .released  ()
  );

  stx_rst_sync u_fab_rst (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .scan_mode (1'b0),
    .rst       (fab_rst),
    .released  ()
  );

  stx_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_comp_rst_at_fab (
    .clk (fab_clk),
    .rst (1'b0),
    .d   (comp_rst_late),
    .q   (comp_rst_at_fab)
  );

  stx_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_fab_rst_at_comp (
    .clk (comp_clk),
    .rst (1'b0),
    .d   (fab_rst_late),
    .q   (fab_rst_at_comp)
  );

  // ==========================================================================
  // Queue and register file
  // ==========================================================================

  logic        we = 1'b0;
  logic [63:0] wdata = '0;
  logic        wfull;
  logic        stx_valid;
  logic [63:0] stx_data;
  logic        stx_ready = 1'b0;
  logic        mem_wen;
  logic [5:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic        mem_ren;
  logic [5:0]  mem_raddr;
  logic [63:0] mem_rdata;

  stx_queue u_queue (
    .wclk        (comp_clk),
    .wrst        (comp_rst),
    .w_other_rst (fab_rst_at_comp),
    .we          (we),
    .wdata       (wdata),
    .wfull       (wfull),
    .rclk        (fab_clk),
    .rrst        (fab_rst),
    .r_other_rst (comp_rst_at_fab),
    .stx_valid   (stx_valid),
    .stx_data    (stx_data),
    .stx_ready   (stx_ready),
    .mem_wen     (mem_wen),
    .mem_waddr   (mem_waddr),
    .mem_wdata   (mem_wdata),
    .mem_ren     (mem_ren),
    .mem_raddr   (mem_raddr),
    .mem_rdata   (mem_rdata)
  );

  stx_sram_queue u_sram_queue (
    .wclk      (comp_clk),
    .rclk      (fab_clk),
    .scan_mode (1'b0),
    .wen       (mem_wen),
    .waddr     (mem_waddr),
    .wdata     (mem_wdata),
    .ren       (mem_ren),
    .raddr     (mem_raddr),
    .rdata     (mem_rdata)
  );

  // ==========================================================================
  // Writer
  // ==========================================================================

  // Word: tag, epoch (one per compute reset), number number and a check
  function automatic logic [63:0] make_word(input int unsigned word_epoch, input int unsigned number);
    logic [15:0] mark;
    mark = 16'(number) ^ {8'(word_epoch), 8'h5A};
    return {8'hC3, 8'(word_epoch), 32'(number), mark};
  endfunction

  int unsigned epoch         = 0;
  int unsigned wseq          = 0;
  int          write_percent = 100;
  bit          writer_on     = 1'b0;
  int          write_count   = 0;
  int unsigned first_after_fab_flush = 0;
  bit          fab_flush_seen = 1'b0;

  always @(posedge comp_rst) epoch++;

  always @(posedge comp_clk) begin
    bit          accepted;
    int unsigned next_seq;
    if (comp_rst) begin
      we   <= 1'b0;
      wseq <= 0;
    end else begin
      accepted = we && !wfull;
      next_seq = wseq + (accepted ? 1 : 0);
      if (accepted) begin
        write_count++;
      end
      if (!we || accepted) begin
        we    <= writer_on && ($urandom_range(99) < write_percent);
        wdata <= make_word(epoch, next_seq);
      end
      wseq <= next_seq;

      // Writes wait while the fabric flag is high, so the held word is the
      // first one the reader can see after a fabric reset
      if (fab_rst_at_comp) begin
        check(wfull, "wfull high while the fabric flag is high");
        first_after_fab_flush = next_seq;
        fab_flush_seen        = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Reader and checks
  // ==========================================================================

  int          ready_percent = 100;
  int          read_count    = 0;
  bit          have_last     = 1'b0;
  int unsigned last_epoch    = 0;
  int unsigned last_seq      = 0;
  int unsigned min_epoch     = 0;
  bit          keep_valid    = 1'b0;
  logic [63:0] keep_word     = '0;
  int          kept_count    = 0;
  bit          after_fab     = 1'b0;
  int          max_lost      = 0;

  logic        prev_valid = 1'b0;
  logic        prev_ready = 1'b0;
  logic        prev_rst   = 1'b1;
  logic [63:0] prev_data  = '0;
  logic        prev_flag  = 1'b1;

  task automatic take_word(input logic [63:0] word);
    int unsigned word_epoch;
    int unsigned number;
    word_epoch = int'(word[55:48]);
    number   = int'(word[47:16]);
    read_count++;
    check(word == make_word(word_epoch, number), $sformatf("corrupt word %h", word));
    if (word_epoch < min_epoch) begin
      check(keep_valid && word == keep_word, $sformatf("stale word %h after a compute reset", word));
    end
    if (keep_valid && word == keep_word) begin
      kept_count++;
      keep_valid = 1'b0;
    end
    if (after_fab) begin
      // First word after a fabric reset
      check(number == first_after_fab_flush,
            $sformatf("first word after a fabric reset is %0d, expected %0d", number, first_after_fab_flush));
      if (have_last && word_epoch == last_epoch && number > last_seq + 1) begin
        max_lost = (int'(number - last_seq - 1) > max_lost) ? int'(number - last_seq - 1) : max_lost;
        check(number - last_seq - 1 <= 66, $sformatf("%0d words lost in a fabric reset", number - last_seq - 1));
      end
      after_fab = 1'b0;
    end else if (have_last && word_epoch == last_epoch) begin
      check(number == last_seq + 1, $sformatf("word %0d follows %0d", number, last_seq));
    end else if (have_last) begin
      check(word_epoch > last_epoch, "epoch went back");
      check(number == 0, $sformatf("new epoch starts at word %0d", number));
    end
    have_last  = 1'b1;
    last_epoch = word_epoch;
    last_seq   = number;
  endtask

  always @(posedge fab_clk) begin
    // Stream rule, checked on the values of the cycle just ended
    if (prev_valid && !prev_ready && !prev_rst) begin
      check(stx_valid && stx_data == prev_data, "presented word dropped or changed");
    end
    if (prev_rst && fab_rst) begin
      check(!stx_valid, "stx_valid high in fabric reset");
    end

    if (stx_valid && stx_ready && !fab_rst) begin
      take_word(stx_data);
    end

    // Flush point of a compute reset: the word still presented may follow
    if (comp_rst_at_fab && !prev_flag && !fab_rst) begin
      min_epoch = epoch;
      if (stx_valid && !stx_ready) begin
        keep_valid = 1'b1;
        keep_word  = stx_data;
      end
    end
    if (fab_rst) begin
      after_fab  = 1'b1;
      keep_valid = 1'b0;
    end

    prev_valid = stx_valid;
    prev_ready = stx_ready;
    prev_rst   = fab_rst;
    prev_data  = stx_data;
    prev_flag  = comp_rst_at_fab;

    stx_ready <= ($urandom_range(99) < ready_percent);
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic comp_cycles(input int count);
    repeat (count) @(posedge comp_clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // Stop writing, read everything and check that the last word arrived
  task automatic drain(input string where);
    writer_on     = 1'b0;
    ready_percent = 100;
    fab_cycles(200);
    check(!stx_valid, {"queue empty after drain, ", where});
    check(have_last && last_epoch == epoch && last_seq + 1 == wseq,
          $sformatf("%s: last word %0d of epoch %0d, writer at %0d of epoch %0d",
                    where, last_seq, last_epoch, wseq, epoch));
  endtask

  initial begin
    int run_length;
    int streak;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    comp_cycles(60);
    comp_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    fab_cycles(20);

    // Fill with the reader stalled: 64 words and the two read stages
    ready_percent = 0;
    writer_on     = 1'b1;
    fab_cycles(200);
    check(write_count == 66, $sformatf("%0d words taken while stalled, expected 66", write_count));
    check(wfull, "wfull high when the queue is full");
    check(stx_valid && stx_data == make_word(epoch, 0), "first word presented while stalled");

    // Drain at one word a cycle. The writer's held word follows the 66.
    writer_on     = 1'b0;
    ready_percent = 100;
    streak        = 0;
    fab_cycles(1);
    while (!(stx_valid && stx_ready)) begin
      fab_cycles(1);
    end
    while (stx_valid && stx_ready) begin
      streak++;
      fab_cycles(1);
    end
    fab_cycles(20);
    check(streak == 67, $sformatf("%0d words drained in one burst, expected 67", streak));
    check(!stx_valid, "stx_valid low when empty");
    check(read_count == write_count, "every word read");

    // Streaming with a faster writer: no bubble at the port
    writer_on  = 1'b1;
    fab_cycles(20);
    run_length = read_count;
    fab_cycles(500);
    check(read_count - run_length == 500,
          $sformatf("%0d words in 500 fabric cycles while streaming", read_count - run_length));
    drain("streaming");

    // Random traffic
    for (int mode = 0; mode < 4; mode++) begin
      write_percent = (mode == 0) ? 30 : (mode == 1) ? 90 : 60;
      ready_percent = (mode == 2) ? 10 : (mode == 3) ? 95 : 50;
      writer_on     = 1'b1;
      fab_cycles(1500);
    end
    drain("random traffic");

    // Compute reset alone in mid-traffic, over flag skews and landing times
    for (int skew = 0; skew <= 833; skew += 833 / 2) begin
      skew_comp_flag = skew;
      for (int shot = 0; shot < 24; shot++) begin
        write_percent = 40 + $urandom_range(60);
        ready_percent = (shot % 3 == 0) ? 5 : 20 + $urandom_range(80);
        writer_on     = 1'b1;
        fab_cycles(60 + $urandom_range(120));
        #($urandom_range(1665));
        comp_rst_n = 1'b0;
        comp_cycles(50 + $urandom_range(20));
        #($urandom_range(832));
        comp_rst_n = 1'b1;
        fab_cycles(100 + $urandom_range(100));
        drain($sformatf("compute reset %0d, skew %0d", shot, skew));
      end
    end
    skew_comp_flag = 0;
    check(kept_count > 10, $sformatf("presented word kept through a compute reset only %0d times", kept_count));

    // Fabric reset alone in mid-traffic
    for (int skew = 0; skew <= 833; skew += 833 / 2) begin
      skew_fab_flag = skew;
      for (int shot = 0; shot < 24; shot++) begin
        write_percent  = 40 + $urandom_range(60);
        ready_percent  = (shot % 3 == 0) ? 5 : 20 + $urandom_range(80);
        writer_on      = 1'b1;
        fab_cycles(60 + $urandom_range(120));
        #($urandom_range(1665));
        fab_rst_n = 1'b0;
        fab_cycles(25 + $urandom_range(10));
        #($urandom_range(1665));
        fab_rst_n = 1'b1;
        fab_cycles(100 + $urandom_range(100));
        drain($sformatf("fabric reset %0d, skew %0d", shot, skew));
      end
    end
    skew_fab_flag = 0;
    check(fab_flush_seen, "fabric flag seen by the writer");
    check(max_lost > 0, "words were in the queue at some fabric reset");

    $display("queue: %0d written, %0d read, %0d kept through a compute reset, at most %0d lost in a fabric reset",
             write_count, read_count, kept_count, max_lost);
    if (errors == 0) begin
      $display("PASS tb_queue");
    end else begin
      $display("FAILED tb_queue: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
