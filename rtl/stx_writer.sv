// ============================================================================
// stx_writer.sv: stixel word with mean disparity into the queue
// ============================================================================

module stx_writer
  import stx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 seg_valid,
  output logic                 seg_ready,
  input  logic [ROW_W-1:0]     seg_start,
  input  logic [ROW_W-1:0]     seg_end,
  input  logic [2:0]           seg_class,
  input  logic [DISP_W-1:0]    seg_disp,
  input  logic [COUNT_W-1:0]   seg_count,
  input  logic [COL_W-1:0]     seg_col,
  input  logic                 seg_last,

  output logic                 q_we,
  output logic [63:0]          q_wdata,
  input  logic                 q_full,
  output logic                 stixel_done
);

  localparam int FRACTION = 24;
  localparam int RECIP_W  = FRACTION + 1;
  localparam int PROD_W   = DISP_W + RECIP_W;

  // Word fields other than the mean, in stixel word order
  localparam int TAG_W = 2*ROW_W + 3 + COUNT_W + COL_W + 1;

  function automatic logic [TAG_W-1:0] pack_tag(
    input logic [ROW_W-1:0]   start_row,
    input logic [ROW_W-1:0]   end_row,
    input logic [2:0]         class_id,
    input logic [COUNT_W-1:0] count,
    input logic [COL_W-1:0]   column,
    input logic               last
  );
    return {last, column, count, class_id, end_row, start_row};
  endfunction

  // Partial products reduced by rows of full adders to a sum and a carry
  // vector, returned as {carry, sum}.
  function automatic logic [2*PROD_W-1:0] carry_save(
    input logic [DISP_W-1:0]  sum_disp,
    input logic [RECIP_W-1:0] recip
  );
    logic [PROD_W-1:0] rows [DISP_W];
    logic [PROD_W-1:0] next [DISP_W];
    int                count;
    int                kept;
    for (int i = 0; i < DISP_W; i++) begin
      rows[i] = sum_disp[i] ? (PROD_W'(recip) << i) : '0;
      next[i] = '0;
    end
    count = DISP_W;
    for (int level = 0; level < 8; level++) begin
      if (count > 2) begin
        kept = 0;
        for (int i = 0; i < DISP_W; i += 3) begin
          if (i + 2 < count) begin
            next[kept]     = rows[i] ^ rows[i+1] ^ rows[i+2];
            next[kept + 1] = ((rows[i] & rows[i+1]) | (rows[i] & rows[i+2])
                              | (rows[i+1] & rows[i+2])) << 1;
            kept += 2;
          end else begin
            for (int j = i; j < i + 3; j++) begin
              if (j < count) begin
                next[kept] = rows[j];
                kept += 1;
              end
            end
          end
        end
        for (int i = 0; i < DISP_W; i++) begin
          rows[i] = next[i];
        end
        count = kept;
      end
    end
    return {rows[1], rows[0]};
  endfunction

  // Every stage moves together. The pipeline holds only while a finished
  // word waits for room in the queue.
  logic advance;
  logic out_valid;

  assign advance   = !out_valid || !q_full;
  assign seg_ready = advance;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic               in_valid;
  logic [TAG_W-1:0]   in_tag;
  logic [DISP_W-1:0]  in_disp;
  logic [COUNT_W-1:0] in_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (advance) begin
      in_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      in_tag   <= pack_tag(seg_start, seg_end, seg_class, seg_count, seg_col, seg_last);
      in_disp  <= seg_disp;
      in_count <= seg_count;
    end
  end

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  logic [RECIP_W-1:0] recip;
  logic               rcp_valid;
  logic [TAG_W-1:0]   rcp_tag;
  logic [DISP_W-1:0]  rcp_disp;
  logic [RECIP_W-1:0] rcp_recip;

  stx_recip #(
    .FRACTION (FRACTION)
  ) u_recip (
    .count (in_count),
    .recip (recip)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rcp_valid <= 1'b0;
    end else if (advance) begin
      rcp_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rcp_tag   <= in_tag;
      rcp_disp  <= in_disp;
      rcp_recip <= recip;
    end
  end

  // ==========================================================================
  // Carry-save product
  // ==========================================================================

  logic              csa_valid;
  logic [TAG_W-1:0]  csa_tag;
  logic [PROD_W-1:0] csa_sum;
  logic [PROD_W-1:0] csa_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      csa_valid <= 1'b0;
    end else if (advance) begin
      csa_valid <= rcp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      csa_tag                <= rcp_tag;
      {csa_carry, csa_sum}   <= carry_save(rcp_disp, rcp_recip);
    end
  end

  // ==========================================================================
  // Carry-propagate, first part
  // ==========================================================================

  // Bits 23:0 only give the carry into the mean, with the rounding half at
  // bit 23, and that carry can reach 2. Bits 34:24 are the mean and bits
  // 43:35 must come out zero, else the mean is clamped. The high part is
  // kept modulo 2^9, and the two flags tell whether it becomes zero with the
  // carries still to come.
  logic [12:0]       low_part;
  logic [13:0]       round_zero;
  logic [13:0]       round_one;
  logic [1:0]        round_carry;
  logic [11:0]       mean_part;
  logic [8:0]        high_part;
  logic              high_zero_a;
  logic              high_zero_b;

  assign low_part    = {1'b0, csa_sum[11:0]} + {1'b0, csa_carry[11:0]};
  assign round_zero  = {2'b0, csa_sum[23:12]} + {2'b0, csa_carry[23:12]} + 14'h0800;
  assign round_one   = {2'b0, csa_sum[23:12]} + {2'b0, csa_carry[23:12]} + 14'h0801;
  assign round_carry = low_part[12] ? round_one[13:12] : round_zero[13:12];
  assign mean_part   = {1'b0, csa_sum[34:24]} + {1'b0, csa_carry[34:24]};
  assign high_part   = csa_sum[43:35] + csa_carry[43:35];
  assign high_zero_a = mean_part[11] ? (high_part == 9'h1FF) : (high_part == 9'h000);
  assign high_zero_b = mean_part[11] ? (high_part == 9'h1FE) : (high_part == 9'h1FF);

  logic             cpa_valid;
  logic [TAG_W-1:0] cpa_tag;
  logic [1:0]       cpa_round;
  logic [10:0]      cpa_mean;
  logic             cpa_zero_a;
  logic             cpa_zero_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpa_valid <= 1'b0;
    end else if (advance) begin
      cpa_valid <= csa_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      cpa_tag    <= csa_tag;
      cpa_round  <= round_carry;
      cpa_mean   <= mean_part[10:0];
      cpa_zero_a <= high_zero_a;
      cpa_zero_b <= high_zero_b;
    end
  end

  // ==========================================================================
  // Carry-propagate, second part, clamp and word
  // ==========================================================================

  // R(0) = 0 makes the mean of an empty segment come out as 0 here.
  logic [11:0] rounded;
  logic        high_zero;
  logic [10:0] mean;
  logic [63:0] out_word;

  assign rounded   = {1'b0, cpa_mean} + {10'd0, cpa_round};
  assign high_zero = rounded[11] ? cpa_zero_b : cpa_zero_a;
  assign mean      = high_zero ? rounded[10:0] : 11'd2047;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= cpa_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_word <= {14'd0,
                   cpa_tag[TAG_W-1 -: 1 + COL_W + COUNT_W],
                   mean,
                   cpa_tag[0 +: 2*ROW_W + 3]};
    end
  end

  // ==========================================================================
  // Queue write
  // ==========================================================================

  assign q_we    = out_valid && !q_full;
  assign q_wdata = out_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stixel_done <= 1'b0;
    end else begin
      stixel_done <= q_we;
    end
  end

endmodule
