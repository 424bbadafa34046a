// ============================================================================
// stx_tb_ahb.svh: AHB-Lite master with a second slave on the bus
// ============================================================================

  localparam int ACC_MAX     = 320;
  localparam int ACC_TIMEOUT = 400;

  localparam int ACC_PENDING = 0;
  localparam int ACC_OKAY    = 1;
  localparam int ACC_ERROR   = 2;
  localparam int ACC_ABORTED = 3;

  logic [11:0] acc_addr   [ACC_MAX];
  logic        acc_write  [ACC_MAX];
  logic [2:0]  acc_size   [ACC_MAX];
  logic [31:0] acc_wdata  [ACC_MAX];
  logic [31:0] acc_rdata  [ACC_MAX];
  int          acc_status [ACC_MAX];
  realtime     acc_taken  [ACC_MAX];
  realtime     acc_done   [ACC_MAX];
  int          acc_count;
  int          acc_watch;
  event        acc_present_event;

  bit          acc_stop_on_reset;
  realtime     acc_deadline;
  int          acc_since_reset;

  logic        bus_ours;
  logic        bus_other_ready;
  bit          bus_busy;
  bit          bus_random;
  bit          bus_pipeline;

  logic [31:0] model_set [SETTINGS + 1];

  // The bus ready follows this slave only in its own data phase. Otherwise
  // it comes from the other slave, whose wait states hold it low.
  assign ahb_hready = bus_ours ? ahb_hreadyout : bus_other_ready;

  function automatic string acc_text(int index);
    string text;
    text = $sformatf("0x%03h size %0d", acc_addr[index], acc_size[index]);
    if (acc_write[index]) return {"write ", text, $sformatf(" data %08h", acc_wdata[index])};
    return {"read ", text};
  endfunction

  function automatic string status_text(int status);
    case (status)
      ACC_OKAY:    return "OKAY";
      ACC_ERROR:   return "ERROR";
      ACC_ABORTED: return "aborted";
      default:     return "pending";
    endcase
  endfunction

  task automatic acc_clear();
    acc_count = 0;
    acc_watch = -1;
  endtask

  function automatic void acc_add(input logic [11:0] addr, input bit write,
                                  input logic [2:0] size, input logic [31:0] data);
    if (acc_count == ACC_MAX) begin
      fail_fatal("AHB batch too long");
      return;
    end
    acc_addr[acc_count]   = addr;
    acc_write[acc_count]  = write;
    acc_size[acc_count]   = size;
    acc_wdata[acc_count]  = data;
    acc_rdata[acc_count]  = '0;
    acc_status[acc_count] = ACC_PENDING;
    acc_count++;
  endfunction

  task automatic bus_idle();
    ahb_hsel        = 1'b0;
    ahb_htrans      = 2'b00;
    ahb_haddr       = '0;
    ahb_hwrite      = 1'b0;
    ahb_hsize       = 3'd2;
    ahb_hwdata      = '0;
    bus_ours        = 1'b0;
    bus_other_ready = 1'b1;
  endtask

  function automatic void model_write(int index);
    int setting;
    if (!acc_write[index] || acc_size[index] != 3'd2) return;
    setting = setting_index(acc_addr[index]);
    if (setting >= 0) model_set[setting] = acc_wdata[index] & setting_mask(setting);
  endfunction

  // ==========================================================================
  // Batch of transfers
  // ==========================================================================

  // Runs acc[0 .. acc_count-1]. Outputs are sampled at the fabric edge and
  // driven DRIVE_NS later, because a write from a suspended process at the
  // edge itself can reach the design's flops in the same edge. With now set,
  // the first address phase is driven at the request time instead.
  bit ahb_go;
  bit ahb_now;

  task automatic ahb_execute(input bit now);
    int  issue;
    int  done;
    int  phase;
    int  index;
    int  other_wait;
    int  waited;
    int  resets_at_start;
    bit  addr_on;
    bit  addr_ours;
    bit  first_error;
    bit  started;
    bit  ready_seen;
    bit  present;
    bit  first;

    issue = 0; done = 0; phase = 0; index = 0; other_wait = 0; waited = 0;
    addr_on = 0; addr_ours = 0; first_error = 0; started = 0; first = 1;
    resets_at_start = comp_resets;
    for (int i = 0; i < acc_count; i++) acc_status[i] = ACC_PENDING;
    if (!now) begin
      @(posedge fab_clk);
      #(DRIVE_NS);
    end

    forever begin
      if (!first) begin
        @(posedge fab_clk);

        // master reset with the fabric
        if (!fab_rst_n) begin
          if (phase == 1) acc_status[index] = ACC_ABORTED;
          for (int i = issue; i < acc_count; i++) acc_status[i] = ACC_ABORTED;
          break;
        end

        // data phase
        ready_seen = ahb_hready;
        if (phase == 1) begin
          if (ahb_hreadyout === 1'b1) begin
            if (ahb_hresp === 1'b1) begin
              if (!first_error)
                fail($sformatf("AHB %s: ERROR without a first cycle with ahb_hreadyout low",
                               acc_text(index)));
              acc_status[index] = ACC_ERROR;
            end else begin
              if (first_error)
                fail($sformatf("AHB %s: first ERROR cycle followed by OKAY", acc_text(index)));
              acc_status[index] = ACC_OKAY;
              model_write(index);
              if (!acc_write[index] && $isunknown(ahb_hrdata))
                fail($sformatf("AHB %s: ahb_hrdata unknown", acc_text(index)));
            end
            acc_rdata[index] = ahb_hrdata;
            acc_done[index]  = $realtime;
            done++;
            phase = 0;
          end else begin
            if (first_error)
              fail($sformatf("AHB %s: first ERROR cycle not followed by the second",
                             acc_text(index)));
            first_error = (ahb_hresp === 1'b1);
            waited++;
            if (waited > ACC_TIMEOUT) begin
              fail_fatal($sformatf("AHB %s: no response in %0d fabric cycles", acc_text(index),
                                   ACC_TIMEOUT));
              acc_status[index] = ACC_ABORTED;
              for (int i = issue; i < acc_count; i++) acc_status[i] = ACC_ABORTED;
              break;
            end
          end
        end else if (phase == 2) begin
          if (bus_other_ready) phase = 0;
        end

        // address phase
        started = 0;
        if (addr_on && ready_seen) begin
          addr_on = 0;
          if (addr_ours) begin
            phase            = 1;
            index            = issue;
            acc_taken[index] = $realtime;
            first_error      = 0;
            waited           = 0;
            started          = 1;
            issue++;
            acc_since_reset++;
          end else begin
            phase      = 2;
            other_wait = rnd_range(0, 3);
          end
        end

        if (done == acc_count && !addr_on && phase != 2) break;
        #(DRIVE_NS);
      end
      first = 0;

      // new transfers stop at a compute reset or at the deadline
      if (issue < acc_count && !addr_on
          && ((acc_stop_on_reset && comp_resets != resets_at_start)
              || (acc_deadline > 0 && $realtime > acc_deadline))) begin
        for (int i = issue; i < acc_count; i++) acc_status[i] = ACC_ABORTED;
        done += acc_count - issue;
        issue = acc_count;
        if (done == acc_count && phase == 0) break;
      end

      // drive the data phase
      bus_ours = (phase == 1);
      if (phase == 2) begin
        bus_other_ready = (other_wait == 0);
        if (other_wait > 0) other_wait--;
      end else begin
        bus_other_ready = 1'b1;
      end
      if (phase == 1 && started)      ahb_hwdata = acc_wdata[index];
      else if (phase != 1 && bus_random) ahb_hwdata = rnd();

      // drive the next address phase
      if (!addr_on) begin
        present = 0;
        if (issue < acc_count) begin
          if (!bus_random) present = (phase != 1) || bus_pipeline;
          else             present = (phase == 1) ? chance(50) : chance(75);
        end
        if (present) begin
          addr_on    = 1;
          addr_ours  = 1;
          ahb_hsel   = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr  = acc_addr[issue];
          ahb_hwrite = acc_write[issue];
          ahb_hsize  = acc_size[issue];
          if (issue == acc_watch) -> acc_present_event;
        end else if (bus_random && issue < acc_count && chance(25)) begin
          addr_on    = 1;
          addr_ours  = 0;
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b10;
          ahb_haddr  = 12'(rnd());
          ahb_hwrite = rnd() % 2;
          ahb_hsize  = 3'd2;
        end else begin
          ahb_hsel   = bus_random ? 1'(rnd()) : 1'b0;
          ahb_htrans = 2'b00;
          ahb_haddr  = bus_random ? 12'(rnd()) : 12'h0;
          ahb_hwrite = bus_random ? 1'(rnd()) : 1'b0;
          ahb_hsize  = bus_random ? 3'(rnd()) : 3'd2;
        end
      end
    end
    #(DRIVE_NS);
    bus_idle();
  endtask

  // One master process serves every batch, so the transfer code is built once.
  initial begin : ahb_master
    ahb_go = 0;
    forever begin
      wait (ahb_go);
      ahb_execute(ahb_now);
      ahb_go = 0;
    end
  end

  task automatic ahb_run(input bit now = 1'b0);
    ahb_now = now;
    ahb_go  = 1;
    wait (!ahb_go);
  endtask

  // ==========================================================================
  // Single accesses
  // ==========================================================================

  task automatic bus_acquire();
    while (bus_busy) @(posedge fab_clk);
    bus_busy = 1;
  endtask

  task automatic bus_release();
    bus_busy = 0;
  endtask

  // Register operations also run in one process: 0 read, 1 write expecting
  // OKAY, 2 read expecting OKAY and a value, 3 access expecting ERROR.
  localparam int OP_READ  = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_ERROR = 3;

  bit          op_go;
  int          op_kind;
  logic [11:0] op_addr;
  bit          op_write;
  logic [2:0]  op_size;
  logic [31:0] op_data;
  logic [31:0] op_rdata;
  int          op_status;
  string       op_what;

  task automatic op_execute();
    bus_acquire();
    acc_clear();
    acc_add(op_addr, op_write, op_size, op_data);
    ahb_run();
    op_rdata  = acc_rdata[0];
    op_status = acc_status[0];
    bus_release();
    case (op_kind)
      OP_ERROR:
        if (op_status != ACC_ERROR)
          fail($sformatf("%s: %s expected ERROR, seen %s", op_what, acc_text(0),
                         status_text(op_status)));
      default:
        if (op_status != ACC_OKAY)
          fail($sformatf("%s: %s expected OKAY, seen %s", op_what, acc_text(0),
                         status_text(op_status)));
        else if (op_kind == OP_CHECK && op_rdata !== op_data)
          fail($sformatf("%s: read 0x%03h expected %08h, seen %08h", op_what, op_addr, op_data,
                         op_rdata));
    endcase
  endtask

  initial begin : register_ops
    op_go = 0;
    forever begin
      wait (op_go);
      op_execute();
      op_go = 0;
    end
  end

  task automatic reg_op(input int kind, input logic [11:0] addr, input bit write,
                        input logic [2:0] size, input logic [31:0] data, input string what);
    op_kind  = kind;
    op_addr  = addr;
    op_write = write;
    op_size  = size;
    op_data  = data;
    op_what  = what;
    op_go    = 1;
    wait (!op_go);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    reg_op(OP_WRITE, addr, 1'b1, 3'd2, data, "register write");
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_op(OP_READ, addr, 1'b0, 3'd2, '0, "register read");
    data = op_rdata;
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected,
                           input string what);
    reg_op(OP_CHECK, addr, 1'b0, 3'd2, expected, what);
  endtask

  task automatic reg_error(input logic [11:0] addr, input bit write, input logic [2:0] size,
                           input logic [31:0] wdata, input string what);
    reg_op(OP_ERROR, addr, write, size, wdata, what);
  endtask

  task automatic check_okay(input string what);
    for (int i = 0; i < acc_count; i++)
      if (acc_status[i] != ACC_OKAY)
        fail($sformatf("%s: AHB %s expected OKAY, seen %s", what, acc_text(i),
                       status_text(acc_status[i])));
  endtask

  task automatic check_settings_model(input string what);
    for (int i = 0; i <= SETTINGS; i++) reg_check(setting_addr(i), model_set[i], what);
  endtask
