// ============================================================================
// stx_queue.sv: two-clock stixel queue
// ============================================================================

module stx_queue (
  input  logic        wclk,
  input  logic        wrst,
  input  logic        w_other_rst,
  input  logic        we,
  input  logic [63:0] wdata,
  output logic        wfull,

  input  logic        rclk,
  input  logic        rrst,
  input  logic        r_other_rst,
  output logic        stx_valid,
  output logic [63:0] stx_data,
  input  logic        stx_ready,

  output logic        mem_wen,
  output logic [5:0]  mem_waddr,
  output logic [63:0] mem_wdata,
  output logic        mem_ren,
  output logic [5:0]  mem_raddr,
  input  logic [63:0] mem_rdata
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic       wflush;
  logic [6:0] wbin;
  logic [6:0] wbin_next;
  logic [6:0] wgray;
  logic [6:0] rgray;
  logic [6:0] rgray_at_w;
  logic       write;

  assign wflush = wrst || w_other_rst;

  for (genvar i = 0; i < 7; i++) begin : g_rgray_sync
    stx_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync (
      .clk (wclk),
      .rst (wflush),
      .d   (rgray[i]),
      .q   (rgray_at_w[i])
    );
  end

  assign wfull     = wflush || (wgray == {~rgray_at_w[6:5], rgray_at_w[4:0]});
  assign write     = we && !wfull;
  assign wbin_next = wbin + 7'd1;

  always_ff @(posedge wclk) begin
    if (wflush) begin
      wbin  <= 7'd0;
      wgray <= 7'd0;
    end else if (write) begin
      wbin  <= wbin_next;
      wgray <= wbin_next ^ (wbin_next >> 1);
    end
  end

  assign mem_wen   = write;
  assign mem_waddr = wbin[5:0];
  assign mem_wdata = wdata;

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic       rflush;
  logic [6:0] rbin;
  logic [6:0] rbin_next;
  logic [6:0] wgray_at_r;
  logic       empty;
  logic       fetched;
  logic       present;

  assign rflush = rrst || r_other_rst;

  for (genvar i = 0; i < 7; i++) begin : g_wgray_sync
    stx_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync (
      .clk (rclk),
      .rst (rflush),
      .d   (wgray[i]),
      .q   (wgray_at_r[i])
    );
  end

  assign empty     = (rgray == wgray_at_r);
  assign rbin_next = rbin + 7'd1;

  // The macro output holds the last word read, so it serves as the stage
  // behind stx_data. A read starts when that stage is free or is being
  // moved to stx_data in this cycle.
  assign present = fetched && !rflush && (!stx_valid || stx_ready);
  assign mem_ren = !rflush && !empty && (!fetched || present);

  always_ff @(posedge rclk) begin
    if (rflush) begin
      rbin    <= 7'd0;
      rgray   <= 7'd0;
      fetched <= 1'b0;
    end else begin
      if (mem_ren) begin
        rbin  <= rbin_next;
        rgray <= rbin_next ^ (rbin_next >> 1);
      end
      fetched <= mem_ren || (fetched && !present);
    end
  end

  assign mem_raddr = rbin[5:0];

  // Presented word, kept through a compute reset until accepted
  always_ff @(posedge rclk) begin
    if (rrst) begin
      stx_valid <= 1'b0;
    end else begin
      stx_valid <= present || (stx_valid && !stx_ready);
    end
  end

  always_ff @(posedge rclk) begin
    if (present) begin
      stx_data <= mem_rdata;
    end
  end

endmodule
