// ============================================================================
// tb_bridge.sv: AHB bridge and register file testbench
// ============================================================================

`timescale 1ps/1ps

module tb_bridge;

  import stx_pkg::*;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // ==========================================================================
  // Clocks, resets and crossings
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

  // Delay of each synchronizer input, to skew one crossing against another
  int skew_flag = 0;
  int skew_req  = 0;
  int skew_ack  = 0;

  logic comp_rst_late;
  logic fab_released;
  logic fab_rst_late;
  logic br_req_late;
  logic br_ack_late;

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
    .released  (fab_released)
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
  // Bridge and register file
  // ==========================================================================

  logic              hsel = 1'b0;
  logic [11:0]       haddr = '0;
  logic [1:0]        htrans = 2'b00;
  logic              hwrite = 1'b0;
  logic [2:0]        hsize = 3'd2;
  logic [31:0]       hwdata = '0;
  logic              hready;
  logic              hreadyout;
  logic              hresp_slave;
  logic [31:0]       hrdata_slave;

  logic              br_req;
  logic [11:0]       br_addr;
  logic              br_write;
  logic [2:0]        br_size;
  logic [31:0]       br_wdata;
  logic              br_ack;
  logic [31:0]       br_rdata;
  logic              br_err;

  logic [SET_W-1:0]  set_live;
  logic [COL_W-1:0]  frame_cols;
  logic              gnd_req;
  logic              gnd_write;
  logic [7:0]        gnd_addr;
  logic [31:0]       gnd_wdata;
  logic              gnd_done = 1'b0;
  logic              gnd_err = 1'b0;
  logic [31:0]       gnd_rdata = '0;
  logic              in_frame = 1'b0;
  logic              err_frame = 1'b0;
  logic              err_overflow = 1'b0;
  logic              column_done = 1'b0;
  logic [15:0]       column_cycles = '0;
  logic              stixel_done = 1'b0;

  always @(comp_rst) comp_rst_late <= #(skew_flag) comp_rst;
  always @(fab_rst) fab_rst_late <= #(skew_flag) fab_rst;
  always @(br_req) br_req_late <= #(skew_req) br_req;
  always @(br_ack) br_ack_late <= #(skew_ack) br_ack;

  stx_ahb u_ahb (
    .clk           (fab_clk),
    .rst           (fab_rst),
    .released      (fab_released),
    .comp_rst_seen (comp_rst_at_fab),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp_slave),
    .ahb_hrdata    (hrdata_slave),
    .br_req        (br_req),
    .br_addr       (br_addr),
    .br_write      (br_write),
    .br_size       (br_size),
    .br_wdata      (br_wdata),
    .br_ack        (br_ack_late),
    .br_rdata      (br_rdata),
    .br_err        (br_err)
  );

  stx_regs u_regs (
    .clk           (comp_clk),
    .rst           (comp_rst),
    .fab_rst_seen  (fab_rst_at_comp),
    .br_req        (br_req_late),
    .br_addr       (br_addr),
    .br_write      (br_write),
    .br_size       (br_size),
    .br_wdata      (br_wdata),
    .br_ack        (br_ack),
    .br_rdata      (br_rdata),
    .br_err        (br_err),
    .set_live      (set_live),
    .frame_cols    (frame_cols),
    .gnd_req       (gnd_req),
    .gnd_write     (gnd_write),
    .gnd_addr      (gnd_addr),
    .gnd_wdata     (gnd_wdata),
    .gnd_done      (gnd_done),
    .gnd_err       (gnd_err),
    .gnd_rdata     (gnd_rdata),
    .in_frame      (in_frame),
    .err_frame     (err_frame),
    .err_overflow  (err_overflow),
    .column_done   (column_done),
    .column_cycles (column_cycles),
    .stixel_done   (stixel_done)
  );

  // ==========================================================================
  // Ground table behind the feeder
  // ==========================================================================

  logic [31:0] ground [0:255];
  bit          feeder_busy    = 1'b0;
  int          ground_effects = 0;
  int          register_effects = 0;
  int          ground_wait    = 0;

  initial begin
    for (int r = 0; r < 256; r++) begin
      ground[r] = ground_start(r);
    end
  end

  function automatic logic [31:0] ground_start(input int r);
    return 32'hDEAD_0000 | 32'(r);
  endfunction

  always @(posedge comp_clk) begin
    if (comp_rst) begin
      gnd_done    <= 1'b0;
      ground_wait = 0;
    end else begin
      gnd_done <= 1'b0;
      if (gnd_req) begin
        check(ground_wait == 0, "ground request while one is open");
        ground_wait = 1 + $urandom_range(2);
        if (feeder_busy) begin
          gnd_err <= 1'b1;
        end else begin
          gnd_err <= 1'b0;
          ground_effects++;
          if (gnd_write) begin
            ground[gnd_addr] = gnd_wdata;
          end else begin
            gnd_rdata <= ground[gnd_addr];
          end
        end
      end
      if (ground_wait > 0) begin
        ground_wait--;
        if (ground_wait == 0) begin
          gnd_done <= 1'b1;
        end
      end
      // Every access carried out on the compute side
      if (u_regs.new_req && !u_regs.ground_access) begin
        register_effects++;
      end
    end
  end

  function automatic int effects();
    return ground_effects + register_effects;
  endfunction

  // ==========================================================================
  // AHB master, a second slave and the bus
  // ==========================================================================

  typedef struct {
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          other;
    int          gap;
  } xfer_t;

  // rise_edge counts the fabric edges from the pin's rise to the address
  // phase, and waits the data-phase cycles with hready low.
  typedef struct {
    xfer_t       x;
    bit          err;
    bit          aborted;
    logic [31:0] rdata;
    int          rise_edge;
    int          waits;
  } result_t;

  xfer_t   pending_q [$];
  result_t done_q [$];

  bit    a_valid  = 1'b0;
  xfer_t a_x;
  bit    d_valid  = 1'b0;
  xfer_t d_x;
  int    gap_left = -1;
  bit    taken    = 1'b0;
  int    rise_edges  = 0;
  int    d_rise_edge = 0;
  int    d_waits     = 0;

  logic  dsel_other = 1'b0;
  logic  other_hsel = 1'b0;
  int    other_wait = 0;
  logic  other_ready;
  logic  hresp;
  logic  [31:0] hrdata;

  assign other_ready = (other_wait == 0);
  assign hready      = dsel_other ? other_ready : hreadyout;
  assign hresp       = dsel_other ? 1'b0 : hresp_slave;
  assign hrdata      = dsel_other ? 32'h0BAD_0BAD : hrdata_slave;

  function automatic xfer_t make_xfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                                      input int gap = 0, input logic [2:0] size = 3'd2, input bit other = 1'b0);
    xfer_t x;
    x.addr  = addr;
    x.write = write;
    x.size  = size;
    x.wdata = wdata;
    x.other = other;
    x.gap   = gap;
    return x;
  endfunction

  // The master is reset by the pin at once
  always @(posedge fab_clk or negedge fab_rst_n) begin
    taken = 1'b0;
    if (!fab_rst_n) begin
      rise_edges = 0;
      if (a_valid) begin
        done_q.push_back('{x: a_x, err: 1'b0, aborted: 1'b1, rdata: '0, rise_edge: 0, waits: 0});
      end
      if (d_valid) begin
        done_q.push_back('{x: d_x, err: 1'b0, aborted: 1'b1, rdata: '0, rise_edge: d_rise_edge,
                           waits: d_waits});
      end
      a_valid    = 1'b0;
      d_valid    = 1'b0;
      gap_left   = -1;
      hsel       <= 1'b0;
      other_hsel <= 1'b0;
      htrans     <= 2'b00;
      dsel_other <= 1'b0;
    end else if (!hready) begin
      rise_edges++;
      d_waits++;
    end else begin
      rise_edges++;
      if (d_valid) begin
        done_q.push_back('{x: d_x, err: hresp, aborted: 1'b0, rdata: hrdata, rise_edge: d_rise_edge,
                           waits: d_waits});
      end
      d_valid     = a_valid;
      d_x         = a_x;
      d_rise_edge = rise_edges;
      d_waits     = 0;
      taken       = a_valid && !a_x.other;
      if (a_valid) begin
        hwdata <= a_x.wdata;
      end
      a_valid = 1'b0;
      if (pending_q.size() > 0) begin
        if (gap_left < 0) begin
          gap_left = pending_q[0].gap;
        end
        if (gap_left == 0) begin
          a_x      = pending_q.pop_front();
          a_valid  = 1'b1;
          gap_left = -1;
        end else begin
          gap_left--;
        end
      end
      dsel_other <= d_valid && d_x.other;
      if (a_valid) begin
        hsel       <= !a_x.other;
        other_hsel <= a_x.other;
        htrans     <= 2'b10;
        haddr      <= a_x.addr;
        hwrite     <= a_x.write;
        hsize      <= a_x.size;
      end else begin
        // Idle cycles select the slave at random with an IDLE transfer
        hsel       <= 1'($urandom_range(1));
        other_hsel <= 1'b0;
        htrans     <= 2'b00;
        haddr      <= 12'($urandom);
        hwrite     <= 1'($urandom_range(1));
      end
    end
  end

  // Second slave with random wait states
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      other_wait <= 0;
    end else if (other_wait > 0) begin
      other_wait <= other_wait - 1;
    end else if (hready && other_hsel && htrans[1]) begin
      other_wait <= $urandom_range(3);
    end
  end

  // ==========================================================================
  // Bus and crossing monitors
  // ==========================================================================

  logic prev_resp   = 1'b0;
  logic prev_ready  = 1'b1;
  logic prev_req    = 1'b0;
  logic prev_flag   = 1'b1;
  int   low_edges   = 0;
  int   request_count = 0;
  int   reset_takes   = 0;

  always @(posedge fab_clk) begin
    // Two-cycle ERROR
    if (!fab_rst) begin
      if (prev_resp && !prev_ready) begin
        check(hresp_slave && hreadyout, "ERROR not completed in its second cycle");
      end
      if (hresp_slave && hreadyout) begin
        check(prev_resp && !prev_ready, "ERROR without its first cycle");
      end
    end

    // Idle slave while the other one holds hready low
    if (dsel_other) begin
      check(hreadyout && !hresp_slave, "slave busy during the other slave's data phase");
    end

    // Ready and OKAY in fabric reset
    low_edges = fab_rst_n ? 0 : low_edges + 1;
    if (low_edges > 3) begin
      check(hreadyout && !hresp_slave, "hreadyout low or ERROR in fabric reset");
    end

    // Address phases taken in the release delay
    if (u_ahb.take && fab_rst) begin
      reset_takes++;
    end

    // No request while the compute domain is in reset
    if (br_req != prev_req) begin
      request_count++;
      check(!(br_req && prev_flag), "request raised with the compute reset flag high");
    end

    prev_resp  = hresp_slave;
    prev_ready = hreadyout;
    prev_req   = br_req;
    prev_flag  = comp_rst_at_fab;
  end

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [8:0]  m_hmax;
  logic [11:0] m_kind;
  logic [9:0]  m_cols;
  logic [19:0] m_prior [0:5];
  logic [15:0] m_trans [0:8];
  bit          m_frame_err;
  bit          m_overflow;
  logic [31:0] m_columns;
  logic [31:0] m_stixels;
  logic [15:0] m_cycles;
  logic [31:0] m_ground [0:255];
  bit          m_known [0:255];

  task automatic model_comp_reset();
    m_hmax      = 9'd256;
    m_kind      = 12'h954;
    m_cols      = 10'd960;
    m_frame_err = 1'b0;
    m_overflow  = 1'b0;
    m_columns   = '0;
    m_stixels   = '0;
    m_cycles    = '0;
    for (int c = 0; c < 6; c++) begin
      m_prior[c] = '0;
    end
    for (int t = 0; t < 9; t++) begin
      m_trans[t] = '0;
    end
  endtask

  // Expected response; rdata is checked only when check_data is set
  task automatic model_access(input xfer_t x, output bit err, output logic [31:0] rdata,
                              output bit check_data);
    int index;
    err        = 1'b0;
    rdata      = '0;
    check_data = !x.write;
    index      = int'(x.addr[6:2]);
    if (x.size != 3'd2 || x.addr[1:0] != 2'b00) begin
      err = 1'b1;
    end else if (x.addr[11:10] == 2'b01) begin
      index = int'(x.addr[9:2]);
      if (feeder_busy) begin
        err = 1'b1;
      end else if (x.write) begin
        m_ground[index] = x.wdata;
        m_known[index]  = 1'b1;
      end else begin
        rdata      = m_ground[index];
        check_data = m_known[index];
      end
    end else if (x.addr[11:7] != 5'd0) begin
      err = 1'b1;
    end else begin
      case (index)
        0: rdata = 32'h5354_5801;
        1: begin
          rdata = {29'd0, in_frame, m_overflow, m_frame_err};
          if (x.write) begin
            m_frame_err = m_frame_err && !x.wdata[0];
            m_overflow  = m_overflow && !x.wdata[1];
          end
        end
        2: begin
          rdata = {23'd0, m_hmax};
          if (x.write) m_hmax = x.wdata[8:0];
        end
        3: begin
          rdata = {20'd0, m_kind};
          if (x.write) m_kind = x.wdata[11:0];
        end
        4: begin
          rdata = {22'd0, m_cols};
          if (x.write) m_cols = x.wdata[9:0];
        end
        5: rdata = m_columns;
        6: rdata = m_stixels;
        7: rdata = {16'd0, m_cycles};
        8, 9, 10, 11, 12, 13: begin
          rdata = {12'd0, m_prior[index - 8]};
          if (x.write) m_prior[index - 8] = x.wdata[19:0];
        end
        16, 17, 18, 19, 20, 21, 22, 23, 24: begin
          rdata = {16'd0, m_trans[index - 16]};
          if (x.write) m_trans[index - 16] = x.wdata[15:0];
        end
        default: err = 1'b1;
      endcase
    end
  endtask

  function automatic logic [SET_W-1:0] model_settings();
    logic [SET_W-1:0] bank;
    bank = '0;
    bank[SET_HMAX +: 9] = m_hmax;
    bank[SET_KIND +: 12] = m_kind;
    for (int c = 0; c < 6; c++) begin
      bank[SET_START + 20 * c +: 20] = m_prior[c];
    end
    for (int t = 0; t < 9; t++) begin
      bank[SET_TRANS + 16 * t +: 16] = m_trans[t];
    end
    return bank;
  endfunction

  // An address phase at the first to third edge after the fabric pin rose
  // still meets the reset: it ends OKAY at once and has no effect.
  function automatic bit before_window(input result_t r);
    return r.rise_edge >= 1 && r.rise_edge <= 3;
  endfunction

  // Check a completed transfer against the model
  task automatic check_result(input result_t r);
    bit          err;
    logic [31:0] rdata;
    bit          check_data;
    if (r.x.other) begin
      check(!r.err && !r.aborted, "transfer to the other slave");
      return;
    end
    if (before_window(r)) begin
      check(!r.aborted && !r.err && r.waits == 0,
            $sformatf("%s %h at edge %0d after the fabric release: aborted %0d, response %0d, %0d waits",
                      r.x.write ? "write" : "read", r.x.addr, r.rise_edge, r.aborted, r.err, r.waits));
      return;
    end
    model_access(r.x, err, rdata, check_data);
    check(!r.aborted, "transfer aborted");
    check(r.err == err, $sformatf("%s %h size %0d: response %0d, expected %0d",
                                  r.x.write ? "write" : "read", r.x.addr, r.x.size, r.err, err));
    if (!err && !r.err && check_data) begin
      check(r.rdata == rdata, $sformatf("read %h: %h, expected %h", r.x.addr, r.rdata, rdata));
    end
    if (!err && !r.err && !r.x.write && r.x.addr[11:10] == 2'b01) begin
      m_ground[r.x.addr[9:2]] = r.rdata;
      m_known[r.x.addr[9:2]]  = 1'b1;
    end
  endtask

  // ==========================================================================
  // Waits and transfer lists
  // ==========================================================================

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic comp_cycles(input int count);
    repeat (count) @(posedge comp_clk);
  endtask

  task automatic wait_done(input int count, input string where);
    int limit;
    limit = 0;
    while (done_q.size() < count && limit < 20000) begin
      fab_cycles(1);
      limit++;
    end
    check(done_q.size() >= count, {"transfers did not complete: ", where});
    if (done_q.size() < count) begin
      $display("FAILED tb_bridge: stuck in %s", where);
      $fatal(1);
    end
  endtask

  // Send, wait and check every transfer against the model
  task automatic run_checked(input xfer_t list [$], input string where);
    done_q.delete();
    foreach (list[i]) begin
      pending_q.push_back(list[i]);
    end
    wait_done(list.size(), where);
    foreach (done_q[i]) begin
      check_result(done_q[i]);
    end
    done_q.delete();
  endtask

  task automatic reset_both();
    comp_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    fab_cycles(26);
    #($urandom_range(1665));
    comp_rst_n = 1'b1;
    #($urandom_range(1665));
    fab_rst_n = 1'b1;
    while (comp_rst_at_fab || fab_rst || fab_rst_at_comp) begin
      fab_cycles(1);
    end
    fab_cycles(4);
    model_comp_reset();
    done_q.delete();
  endtask

  task automatic pulse(ref logic line);
    @(negedge comp_clk);
    line = 1'b1;
    @(negedge comp_clk);
    line = 1'b0;
  endtask

  // ==========================================================================
  // Directed accesses
  // ==========================================================================

  task automatic directed();
    xfer_t list [$];

    // Reset values, then every register written and read back
    for (int a = 0; a < 12'h80; a += 4) begin
      list.push_back(make_xfer(12'(a), 1'b0, '0));
    end
    run_checked(list, "reset values");
    list.delete();
    for (int a = 0; a < 12'h80; a += 4) begin
      list.push_back(make_xfer(12'(a), 1'b1, $urandom));
      list.push_back(make_xfer(12'(a), 1'b0, '0));
    end
    run_checked(list, "write and read back");
    list.delete();
    check(set_live == model_settings(), "settings bank");
    check(frame_cols == m_cols, "frame_cols");

    // Sizes, alignment and holes in the map
    for (int s = 0; s < 8; s++) begin
      list.push_back(make_xfer(12'h008, 1'b1, $urandom, 0, 3'(s)));
      list.push_back(make_xfer(12'h408, 1'b1, $urandom, 0, 3'(s)));
      list.push_back(make_xfer(12'h008, 1'b0, '0));
      list.push_back(make_xfer(12'h408, 1'b0, '0));
    end
    for (int a = 1; a < 4; a++) begin
      list.push_back(make_xfer(12'h008 + 12'(a), 1'b1, $urandom));
      list.push_back(make_xfer(12'h404 + 12'(a), 1'b0, '0));
    end
    list.push_back(make_xfer(12'h038, 1'b1, $urandom));
    list.push_back(make_xfer(12'h03C, 1'b0, '0));
    list.push_back(make_xfer(12'h064, 1'b1, $urandom));
    list.push_back(make_xfer(12'h07C, 1'b0, '0));
    list.push_back(make_xfer(12'h080, 1'b0, '0));
    list.push_back(make_xfer(12'h3FC, 1'b1, $urandom));
    list.push_back(make_xfer(12'h800, 1'b0, '0));
    list.push_back(make_xfer(12'hFFC, 1'b1, $urandom));
    for (int a = 0; a < 12'h80; a += 4) begin
      list.push_back(make_xfer(12'(a), 1'b0, '0));
    end
    run_checked(list, "errors");
    list.delete();

    // Ground table, then refused while a frame is in the feeder
    for (int r = 0; r < 256; r += 17) begin
      list.push_back(make_xfer(12'h400 + 12'(4 * r), 1'b1, $urandom));
    end
    list.push_back(make_xfer(12'h7FC, 1'b1, $urandom));
    for (int r = 0; r < 256; r += 17) begin
      list.push_back(make_xfer(12'h400 + 12'(4 * r), 1'b0, '0));
    end
    list.push_back(make_xfer(12'h7FC, 1'b0, '0));
    run_checked(list, "ground table");
    feeder_busy = 1'b1;
    run_checked(list, "ground table busy");
    feeder_busy = 1'b0;
    list.delete();
    for (int r = 0; r < 256; r += 17) begin
      list.push_back(make_xfer(12'h400 + 12'(4 * r), 1'b0, '0));
    end
    run_checked(list, "ground table after refusal");
    list.delete();

    // Status bits and counters
    pulse(err_frame);
    m_frame_err = 1'b1;
    in_frame    = 1'b1;
    list.push_back(make_xfer(12'h004, 1'b0, '0));
    run_checked(list, "frame error");
    list.delete();
    pulse(err_overflow);
    m_overflow = 1'b1;
    list.push_back(make_xfer(12'h004, 1'b0, '0));
    list.push_back(make_xfer(12'h004, 1'b1, 32'h0000_0005));
    list.push_back(make_xfer(12'h004, 1'b0, '0));
    list.push_back(make_xfer(12'h004, 1'b1, 32'hFFFF_FFFF));
    list.push_back(make_xfer(12'h004, 1'b0, '0));
    run_checked(list, "status clear");
    list.delete();
    in_frame = 1'b0;
    for (int i = 0; i < 5; i++) begin
      @(negedge comp_clk);
      column_cycles = 16'(1000 + 37 * i);
      column_done   = 1'b1;
      stixel_done   = 1'b1;
      @(negedge comp_clk);
      column_done   = 1'b0;
      stixel_done   = 1'b0;
      pulse(stixel_done);
      pulse(stixel_done);
    end
    m_columns = 5;
    m_stixels = 15;
    m_cycles  = 16'(1000 + 37 * 4);
    list.push_back(make_xfer(12'h014, 1'b0, '0));
    list.push_back(make_xfer(12'h018, 1'b0, '0));
    list.push_back(make_xfer(12'h01C, 1'b0, '0));
    list.push_back(make_xfer(12'h014, 1'b1, 32'h1234));
    list.push_back(make_xfer(12'h014, 1'b0, '0));
    run_checked(list, "counters");
    list.delete();
  endtask

  // Random pipelined traffic with the other slave and idle gaps
  task automatic random_traffic(input int count);
    xfer_t list [$];
    int    kind;
    logic [11:0] addr;
    for (int i = 0; i < count; i++) begin
      kind = $urandom_range(99);
      if (kind < 45) begin
        addr = 12'(4 * $urandom_range(31));
      end else if (kind < 75) begin
        addr = 12'h400 + 12'(4 * $urandom_range(255));
      end else if (kind < 80) begin
        addr = 12'($urandom);
      end else begin
        addr = 12'h008;
      end
      list.push_back(make_xfer(addr, 1'($urandom_range(1)), $urandom,
                               ($urandom_range(9) < 7) ? 0 : $urandom_range(3),
                               ($urandom_range(19) == 0) ? 3'($urandom_range(7)) : 3'd2,
                               $urandom_range(5) == 0));
    end
    run_checked(list, "random traffic");
    check(set_live == model_settings(), "settings bank after random traffic");
    check(frame_cols == m_cols, "frame_cols after random traffic");
  endtask

  // ==========================================================================
  // Address phases during the fabric reset release
  // ==========================================================================

  int window_counts [0:5];

  task automatic release_window();
    xfer_t list [$];
    int    base;
    int    performed;
    for (int delay = 0; delay < 8; delay++) begin
      fab_rst_n = 1'b0;
      fab_cycles(26);
      #($urandom_range(1665));
      done_q.delete();
      list.delete();
      list.push_back(make_xfer(12'h000, 1'b0, '0, delay));
      list.push_back(make_xfer(12'h008, 1'b1, 32'(100 + delay)));
      list.push_back(make_xfer(12'h008, 1'b0, '0));
      foreach (list[i]) begin
        pending_q.push_back(list[i]);
      end
      base      = effects();
      fab_rst_n = 1'b1;
      wait_done(3, "release window");
      performed = 0;
      foreach (done_q[i]) begin
        check_result(done_q[i]);
        window_counts[(done_q[i].rise_edge < 5) ? done_q[i].rise_edge : 5]++;
        if (!before_window(done_q[i])) begin
          performed++;
        end
      end
      check(effects() == base + performed,
            $sformatf("release window, delay %0d: %0d effects, expected %0d", delay, effects() - base,
                      performed));
      done_q.delete();
    end
  endtask

  // ==========================================================================
  // Address phases at the start of a fabric reset
  // ==========================================================================

  // Word write driven past the master, whose address phase meets the next
  // edge; end_address then returns the bus to IDLE and drives the data.
  task automatic present_write(input logic [11:0] addr);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = 1'b1;
    hsize  = 3'd2;
  endtask

  task automatic end_address(input logic [31:0] wdata);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
  endtask

  int entry_cases = 0;

  // The pin falls between two edges and a TRANS0 write meets the second,
  // third or fourth edge after it. From the fourth edge to the end of the
  // reset the slave shows ready and OKAY, and the write has no effect.
  task automatic reset_entry();
    xfer_t       list [$];
    int          fall_offset;
    int          base;
    int          edges;
    int          low_cycles;
    logic [31:0] value;
    low_cycles = 24;
    for (int at_edge = 2; at_edge <= 4; at_edge++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        value = 32'(m_trans[0] ^ 16'(1 + $urandom_range(16'hFFFE)));
        base  = effects();
        fall_offset = 1 + $urandom_range(fab_period - 2);
        @(posedge fab_clk);
        #(fall_offset);
        fab_rst_n = 1'b0;

        // Write at the chosen edge
        fab_cycles(at_edge - 1);
        #1;
        present_write(12'h040);
        fab_cycles(1);
        end_address(value);

        // Ready and OKAY from the fourth edge to the end of the reset
        edges = at_edge;
        while (edges < low_cycles + 6) begin
          @(posedge fab_clk);
          edges++;
          if (edges >= 4) begin
            check(hreadyout && !hresp_slave,
                  $sformatf("write at edge %0d of a fabric reset: edge %0d shows hreadyout %b hresp %b",
                            at_edge, edges, hreadyout, hresp_slave));
          end
          if (edges == low_cycles) begin
            #(fall_offset);
            fab_rst_n = 1'b1;
          end
        end
        while (fab_rst || comp_rst_at_fab) begin
          fab_cycles(1);
        end
        fab_cycles(2);
        check(effects() == base, $sformatf("write at edge %0d of a fabric reset took effect", at_edge));

        list.delete();
        list.push_back(make_xfer(12'h040, 1'b0, '0));
        run_checked(list, "TRANS0 after a write at a fabric reset");
        entry_cases++;
      end
    end
  endtask

  // ==========================================================================
  // Write at the fabric release while the compute domain leaves reset
  // ==========================================================================

  int race_okay_without = 0;
  int race_okay_with    = 0;
  int race_error        = 0;

  // Both resets end, the compute pin 0 to 2 fabric cycles after the fabric
  // pin, and a START_PRIOR0 write meets the first to fourth edge after the
  // fabric pin's rise. Before the fourth edge it ends OKAY at once without
  // effect. At the fourth edge it is held, and it is refused if the compute
  // reset flag is high at its address phase or at any later edge.
  task automatic release_race();
    xfer_t       list [$];
    int          rise_offset;
    int          comp_delay;
    int          base;
    int          waits;
    bit          flag_seen;
    bit          err;
    bit          performed;
    logic [31:0] value;
    for (int at_edge = 1; at_edge <= 4; at_edge++) begin
      for (int delay_index = 0; delay_index < 12; delay_index++) begin
        comp_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        fab_cycles(26);
        model_comp_reset();
        value       = 32'(1 + $urandom_range(20'hFFFFE));
        base        = effects();
        rise_offset = 1 + $urandom_range(fab_period - 2);
        if (delay_index < 11) begin
          comp_delay = delay_index * 2 * fab_period / 10;
        end else begin
          comp_delay = fab_period - rise_offset + fab_period / 2;
        end
        @(posedge fab_clk);
        #(rise_offset);
        fab_rst_n = 1'b1;

        fork
          begin
            #(comp_delay);
            comp_rst_n = 1'b1;
          end
          begin
            // Address phase at the chosen edge, then its data phase
            if (at_edge > 1) begin
              fab_cycles(at_edge - 1);
              #1;
            end
            present_write(12'h020);
            @(posedge fab_clk);
            flag_seen = comp_rst_at_fab;
            end_address(value);
            waits = 0;
            forever begin
              @(posedge fab_clk);
              if (hreadyout) begin
                break;
              end
              waits++;
              flag_seen = flag_seen || comp_rst_at_fab;
            end
            err = hresp_slave;
          end
        join

        while (fab_rst || comp_rst_at_fab || fab_rst_at_comp) begin
          fab_cycles(1);
        end
        fab_cycles(4);
        performed = (effects() != base);
        check(effects() - base <= 1, "more than one effect of one write");

        if (at_edge < 4) begin
          check(!err && waits == 0 && !performed,
                $sformatf("write at edge %0d of the release, compute pin %0d ps later: response %0d, %0d waits, effect %0d",
                          at_edge, comp_delay, err, waits, performed));
        end else if (flag_seen) begin
          check(err && !performed,
                $sformatf("held write with the compute reset flag seen, compute pin %0d ps later: response %0d, effect %0d",
                          comp_delay, err, performed));
        end else begin
          check(!err && performed,
                $sformatf("held write after the compute reset, compute pin %0d ps later: response %0d, effect %0d",
                          comp_delay, err, performed));
        end
        if (err) begin
          race_error++;
        end else if (performed) begin
          race_okay_with++;
          m_prior[0] = value[19:0];
        end else begin
          race_okay_without++;
        end

        list.delete();
        list.push_back(make_xfer(12'h020, 1'b0, '0));
        run_checked(list, "START_PRIOR0 after the release");
      end
    end
  endtask

  // ==========================================================================
  // One reset landing in the handshake
  // ==========================================================================

  int outcome [0:5];

  task automatic reset_shot(input bit fabric, input int prior_count, input int offset, input bit settings);
    xfer_t       list [$];
    xfer_t       shot;
    result_t     shot_result;
    int          base;
    int          extra;
    int          word [0:4];
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [8:0]  old_hmax;
    int          spare;
    int          readbacks;
    bit          performed;

    reset_both();
    base = effects();

    // Accesses before the shot, so br_req rests at 0 or 1
    for (int i = 0; i < prior_count; i++) begin
      word[i] = 5 * i + $urandom_range(4);
      if (i == 1) begin
        list.push_back(make_xfer(12'h008, 1'b1, 32'($urandom_range(255))));
      end else begin
        list.push_back(make_xfer(12'h400 + 12'(4 * word[i]), 1'b1, $urandom));
      end
    end
    run_checked(list, "before the reset");
    list.delete();
    check(effects() == base + prior_count, "accesses before the reset");

    // The shot: a ground or HMAX write with a new value
    spare     = 40 + $urandom_range(200);
    old_value = m_ground[spare];
    new_value = ~old_value;
    old_hmax  = m_hmax;
    if (settings) begin
      shot = make_xfer(12'h008, 1'b1, 32'(~old_hmax));
    end else begin
      shot = make_xfer(12'h400 + 12'(4 * spare), 1'b1, new_value);
    end
    pending_q.push_back(shot);
    while (!taken) begin
      @(posedge fab_clk);
      #1;
    end
    #(offset);

    readbacks = 0;
    if (fabric) begin
      fab_rst_n = 1'b0;
      fab_cycles(26 + $urandom_range(6));
      #($urandom_range(1665));
      wait_done(1, "shot");
      shot_result = done_q.pop_front();
      // Read back from the first cycle after the release. The first two
      // reads meet the reset and are repeated at the end.
      for (int i = 0; i < prior_count; i++) begin
        list.push_back(make_xfer((i == 1) ? 12'h008 : 12'h400 + 12'(4 * word[i]), 1'b0, '0));
      end
      list.push_back(make_xfer(12'h400 + 12'(4 * spare), 1'b0, '0));
      list.push_back(make_xfer(12'h008, 1'b0, '0));
      for (int i = 0; i < 2; i++) begin
        list.push_back(make_xfer((i == 1) ? 12'h008 : 12'h400 + 12'(4 * word[i]), 1'b0, '0));
      end
      foreach (list[i]) begin
        pending_q.push_back(list[i]);
      end
      readbacks = list.size();
      fab_rst_n = 1'b1;
    end else begin
      comp_rst_n = 1'b0;
      fab_cycles(6);
      wait_done(1, "shot");
      shot_result = done_q.pop_front();
      // Accesses while the compute domain is in reset have no effect
      pending_q.push_back(make_xfer(12'h400 + 12'(4 * (spare + 1)), 1'b1, ~m_ground[spare + 1]));
      pending_q.push_back(make_xfer(12'h008, 1'b0, '0));
      pending_q.push_back(make_xfer(12'h00C, 1'b1, 32'h0));
      wait_done(3, "during compute reset");
      foreach (done_q[i]) begin
        check(done_q[i].err, "ERROR while the compute domain is in reset");
      end
      done_q.delete();
      comp_cycles(50 + $urandom_range(8));
      #($urandom_range(832));
      comp_rst_n = 1'b1;
      while (comp_rst_at_fab) begin
        fab_cycles(1);
      end
      fab_cycles(2);
      for (int i = 0; i < prior_count; i++) begin
        list.push_back(make_xfer((i == 1) ? 12'h008 : 12'h400 + 12'(4 * word[i]), 1'b0, '0));
      end
      list.push_back(make_xfer(12'h400 + 12'(4 * spare), 1'b0, '0));
      list.push_back(make_xfer(12'h400 + 12'(4 * (spare + 1)), 1'b0, '0));
      list.push_back(make_xfer(12'h00C, 1'b0, '0));
      foreach (list[i]) begin
        pending_q.push_back(list[i]);
      end
      readbacks = list.size();
    end
    wait_done(readbacks, "read back");
    foreach (done_q[i]) begin
      if (before_window(done_q[i])) begin
        readbacks--;
      end
    end

    // The shot has an effect at most once, and nothing else happened
    extra    = effects() - (base + prior_count + readbacks);
    check(extra == 0 || extra == 1, $sformatf("%0d effects of one interrupted access", extra));
    performed = (extra == 1);
    if (!shot_result.aborted && !shot_result.err) begin
      check(performed, "OKAY for an access without effect");
    end
    if (shot_result.aborted) begin
      outcome[performed ? 1 : 0]++;
    end else if (shot_result.err) begin
      outcome[performed ? 3 : 2]++;
    end else begin
      outcome[4]++;
    end

    // Model after the reset: the shot took effect or not
    if (!fabric) begin
      model_comp_reset();
    end
    if (settings && fabric && performed) begin
      m_hmax = ~old_hmax;
    end
    if (!settings && performed) begin
      m_ground[spare] = new_value;
    end
    foreach (done_q[i]) begin
      check_result(done_q[i]);
    end
    done_q.delete();

    // Normal operation afterwards
    list.delete();
    list.push_back(make_xfer(12'h010, 1'b1, 32'(spare)));
    list.push_back(make_xfer(12'h010, 1'b0, '0));
    list.push_back(make_xfer(12'h000, 1'b0, '0));
    run_checked(list, "after the reset");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int r = 0; r < 256; r++) begin
      m_ground[r] = ground_start(r);
      m_known[r]  = 1'b1;
    end
    for (int k = 0; k < 6; k++) begin
      outcome[k] = 0;
      window_counts[k] = 0;
    end

    reset_both();
    directed();
    random_traffic(400);
    feeder_busy = 1'b1;
    in_frame    = 1'b1;
    random_traffic(200);
    feeder_busy = 1'b0;
    in_frame    = 1'b0;
    random_traffic(200);
    release_window();
    reset_entry();
    release_race();

    // Each reset alone over the handshake, after odd and even access counts
    for (int skew_case = 0; skew_case < 4; skew_case++) begin
      skew_flag = (skew_case == 1) ? 833 : (skew_case == 3) ? 416 : 0;
      skew_req  = (skew_case == 2) ? 833 : 0;
      skew_ack  = (skew_case == 2) ? 833 : 0;
      for (int fabric = 0; fabric < 2; fabric++) begin
        for (int prior_count = 3; prior_count <= 4; prior_count++) begin
          for (int offset = 0; offset < 13 * 1666; offset += 833 / 2) begin
            reset_shot(fabric[0], prior_count, offset, ((offset / 416) % 3) == 1);
          end
        end
      end
    end

    check(reset_takes > 8, $sformatf("only %0d address phases taken in the release delay", reset_takes));
    $display("bridge: %0d requests, %0d taken in the release delay; interrupted access aborted %0d/%0d, ERROR %0d/%0d (without/with effect), OKAY %0d",
             request_count, reset_takes, outcome[0], outcome[1], outcome[2], outcome[3], outcome[4]);
    check(outcome[0] > 0 && outcome[1] > 0 && outcome[2] > 0 && outcome[3] > 0 && outcome[4] > 0,
          "every outcome of an interrupted access seen");
    $display("bridge: address phases at release edges 1, 2, 3, 4 and later: %0d %0d %0d %0d %0d; %0d writes at a fabric reset; writes at the release with the compute reset: OKAY %0d without and %0d with effect, ERROR %0d",
             window_counts[1], window_counts[2], window_counts[3], window_counts[4], window_counts[5],
             entry_cases, race_okay_without, race_okay_with, race_error);
    check(window_counts[2] > 0 && window_counts[3] > 0 && window_counts[4] > 0,
          "address phases at the second, third and fourth edge of the release");
    if (errors == 0) begin
      $display("PASS tb_bridge");
    end else begin
      $display("FAILED tb_bridge: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
