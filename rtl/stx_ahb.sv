// ============================================================================
// stx_ahb.sv: AHB-Lite slave, fabric side of the bridge
// ============================================================================

module stx_ahb (
  input  logic        clk,
  input  logic        rst,
  input  logic        released,
  input  logic        comp_rst_seen,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        br_req,
  output logic [11:0] br_addr,
  output logic        br_write,
  output logic [2:0]  br_size,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic [31:0] br_rdata,
  input  logic        br_err
);

  typedef enum logic [2:0] {
    IDLE,
    ADDRESS,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Acknowledge crossing
  // ==========================================================================

  logic ack_sync;
  logic ack_seen;
  logic new_ack;

  stx_sync #(.STAGES(4), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (br_ack),
    .q   (ack_sync)
  );

  assign new_ack = (ack_sync != ack_seen);

  // ==========================================================================
  // Reset and release window
  // ==========================================================================

  // In reset the slave is idle with ahb_hreadyout high and takes nothing.
  // The release window is the last edge of the reset, the fourth after the
  // pin rises, at which the reset pipeline already shows the release
  // (released high). An address phase taken there is held one cycle in
  // ADDRESS, since rst falls at that same edge. At the earlier edges of
  // the release the pin's rise has not yet passed the synchronizer, so
  // they are reset edges like any other. comp_rst_seen is valid in every
  // cycle, since its synchronizer is not cleared by the fabric reset.
  logic in_reset;
  logic take;
  logic bus_take;
  logic refused;

  assign in_reset = rst && !released;
  assign bus_take = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign take     = bus_take && !in_reset && ((state == IDLE) || (state == ERROR_LAST));

  // An access taken in the release window while the compute reset flag is
  // high is refused, even when the flag has cleared by its request.
  always_ff @(posedge clk) begin
    if (take) begin
      refused <= comp_rst_seen;
    end
  end

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  logic data_capture;
  logic send;
  logic response;

  always_comb begin
    state_next   = state;
    data_capture = 1'b0;
    send         = 1'b0;
    response     = 1'b0;
    case (state)
      IDLE, ERROR_LAST: begin
        state_next = IDLE;
        if (take) begin
          if (comp_rst_seen && !rst) begin
            state_next = ERROR_FIRST;
          end else begin
            state_next = ADDRESS;
          end
        end
      end
      ADDRESS: begin
        data_capture = 1'b1;
        if (comp_rst_seen || refused) begin
          state_next = ERROR_FIRST;
        end else begin
          send       = 1'b1;
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (comp_rst_seen) begin
          state_next = ERROR_FIRST;
        end else if (new_ack) begin
          response   = 1'b1;
          state_next = br_err ? ERROR_FIRST : IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      state         <= state_next;
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_LAST);
      ahb_hresp     <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
    end
  end

  // ==========================================================================
  // Request toggle
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || comp_rst_seen) begin
      br_req   <= 1'b0;
      ack_seen <= 1'b0;
    end else begin
      if (send) begin
        br_req <= !br_req;
      end
      if (response) begin
        ack_seen <= ack_sync;
      end
    end
  end

  // Request fields and read data are never reset
  always_ff @(posedge clk) begin
    if (take) begin
      br_addr  <= ahb_haddr;
      br_write <= ahb_hwrite;
      br_size  <= ahb_hsize;
    end
    if (data_capture) begin
      br_wdata <= ahb_hwdata;
    end
    if (response) begin
      ahb_hrdata <= br_rdata;
    end
  end

endmodule
