// ============================================================================
// stx_regs.sv: register file, compute side of the bridge
// ============================================================================

module stx_regs
  import stx_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              fab_rst_seen,

  input  logic              br_req,
  input  logic [11:0]       br_addr,
  input  logic              br_write,
  input  logic [2:0]        br_size,
  input  logic [31:0]       br_wdata,
  output logic              br_ack,
  output logic [31:0]       br_rdata,
  output logic              br_err,

  output logic [SET_W-1:0]  set_live,
  output logic [COL_W-1:0]  frame_cols,

  output logic              gnd_req,
  output logic              gnd_write,
  output logic [7:0]        gnd_addr,
  output logic [31:0]       gnd_wdata,
  input  logic              gnd_done,
  input  logic              gnd_err,
  input  logic [31:0]       gnd_rdata,

  input  logic              in_frame,
  input  logic              err_frame,
  input  logic              err_overflow,
  input  logic              column_done,
  input  logic [15:0]       column_cycles,
  input  logic              stixel_done
);

  localparam logic [31:0] BLOCK_ID = 32'h5354_5801;

  // Register index, br_addr[6:2]
  localparam logic [4:0] REG_ID      = 5'd0;
  localparam logic [4:0] REG_STATUS  = 5'd1;
  localparam logic [4:0] REG_HMAX    = 5'd2;
  localparam logic [4:0] REG_KIND    = 5'd3;
  localparam logic [4:0] REG_COLS    = 5'd4;
  localparam logic [4:0] REG_COLUMNS = 5'd5;
  localparam logic [4:0] REG_STIXELS = 5'd6;
  localparam logic [4:0] REG_CYCLES  = 5'd7;
  localparam logic [4:0] REG_PRIOR   = 5'd8;
  localparam logic [4:0] REG_TRANS   = 5'd16;

  // ==========================================================================
  // Request crossing
  // ==========================================================================

  logic req_sync;
  logic req_seen;
  logic new_req;
  logic gnd_busy;

  stx_sync #(.STAGES(4), .RESET_VALUE(1'b0)) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (br_req),
    .q   (req_sync)
  );

  assign new_req = (req_sync != req_seen) && !fab_rst_seen;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       word_access;
  logic       ground_area;
  logic       register_area;
  logic [4:0] index;
  logic       ground_access;
  logic       register_write;

  assign word_access   = (br_size == 3'd2) && (br_addr[1:0] == 2'b00);
  assign ground_area   = (br_addr[11:10] == 2'b01);
  assign register_area = (br_addr[11:7] == 5'd0);
  assign index         = br_addr[6:2];

  assign ground_access = new_req && word_access && ground_area;

  logic [HMAX_W-1:0]  hmax;
  logic [11:0]        class_kind;
  logic [PRIOR_W-1:0] start_prior [0:CLASSES-1];
  logic [TRANS_W-1:0] trans [0:8];
  logic               frame_err;
  logic               overflow;
  logic [31:0]        columns;
  logic [31:0]        stixels;
  logic [15:0]        cycles;

  // Read data and map check
  logic [31:0] read_data;
  logic        mapped;

  always_comb begin
    read_data = 32'd0;
    mapped    = register_area;
    case (index)
      REG_ID:      read_data = BLOCK_ID;
      REG_STATUS:  read_data = {29'd0, in_frame, overflow, frame_err};
      REG_HMAX:    read_data = {{(32 - HMAX_W){1'b0}}, hmax};
      REG_KIND:    read_data = {20'd0, class_kind};
      REG_COLS:    read_data = {{(32 - COL_W){1'b0}}, frame_cols};
      REG_COLUMNS: read_data = columns;
      REG_STIXELS: read_data = stixels;
      REG_CYCLES:  read_data = {16'd0, cycles};
      default: begin
        if (index >= REG_PRIOR && index < REG_PRIOR + 5'(CLASSES)) begin
          read_data = {{(32 - PRIOR_W){1'b0}}, start_prior[3'(index - REG_PRIOR)]};
        end else if (index >= REG_TRANS && index < REG_TRANS + 5'd9) begin
          read_data = {{(32 - TRANS_W){1'b0}}, trans[4'(index - REG_TRANS)]};
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign register_write = new_req && word_access && mapped && br_write;

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      hmax       <= HMAX_W'(256);
      class_kind <= 12'h954;
      frame_cols <= COL_W'(960);
      for (int c = 0; c < CLASSES; c++) begin
        start_prior[c] <= '0;
      end
      for (int t = 0; t < 9; t++) begin
        trans[t] <= '0;
      end
    end else if (register_write) begin
      case (index)
        REG_HMAX: hmax       <= br_wdata[HMAX_W-1:0];
        REG_KIND: class_kind <= br_wdata[11:0];
        REG_COLS: frame_cols <= br_wdata[COL_W-1:0];
        default: begin
          for (int c = 0; c < CLASSES; c++) begin
            if (index == REG_PRIOR + 5'(c)) begin
              start_prior[c] <= br_wdata[PRIOR_W-1:0];
            end
          end
          for (int t = 0; t < 9; t++) begin
            if (index == REG_TRANS + 5'(t)) begin
              trans[t] <= br_wdata[TRANS_W-1:0];
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    set_live = '0;
    set_live[SET_HMAX +: HMAX_W] = hmax;
    set_live[SET_KIND +: 12]     = class_kind;
    for (int c = 0; c < CLASSES; c++) begin
      set_live[SET_START + PRIOR_W * c +: PRIOR_W] = start_prior[c];
    end
    for (int t = 0; t < 9; t++) begin
      set_live[SET_TRANS + TRANS_W * t +: TRANS_W] = trans[t];
    end
  end

  // ==========================================================================
  // Status and counters
  // ==========================================================================

  logic status_write;

  assign status_write = register_write && (index == REG_STATUS);

  // A new error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_err <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      if (err_frame) begin
        frame_err <= 1'b1;
      end else if (status_write && br_wdata[0]) begin
        frame_err <= 1'b0;
      end
      if (err_overflow) begin
        overflow <= 1'b1;
      end else if (status_write && br_wdata[1]) begin
        overflow <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      columns <= 32'd0;
      stixels <= 32'd0;
      cycles  <= 16'd0;
    end else begin
      if (column_done) begin
        columns <= columns + 32'd1;
        cycles  <= column_cycles;
      end
      if (stixel_done) begin
        stixels <= stixels + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Ground-table forwarding and response
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || fab_rst_seen) begin
      req_seen <= 1'b0;
      br_ack   <= 1'b0;
      gnd_req  <= 1'b0;
      gnd_busy <= 1'b0;
    end else begin
      gnd_req <= 1'b0;
      if (new_req) begin
        req_seen <= req_sync;
        if (ground_access) begin
          gnd_req  <= 1'b1;
          gnd_busy <= 1'b1;
        end else begin
          br_ack <= !br_ack;
        end
      end
      if (gnd_busy && gnd_done) begin
        gnd_busy <= 1'b0;
        br_ack   <= !br_ack;
      end
    end
  end

  // The response and the ground request are not reset. A reset landing just
  // after the ack toggle must not change the word the fabric side takes.
  always_ff @(posedge clk) begin
    if (ground_access) begin
      gnd_write <= br_write;
      gnd_addr  <= br_addr[9:2];
      gnd_wdata <= br_wdata;
    end
    if (new_req && !ground_access) begin
      br_rdata <= read_data;
      br_err   <= !(word_access && mapped);
    end
    if (gnd_busy && gnd_done) begin
      br_rdata <= gnd_rdata;
      br_err   <= gnd_err;
    end
  end

endmodule
