// ============================================================================
// stx_backtrack.sv: backtrack tables and top-down segment walk
// ============================================================================

module stx_backtrack
  import stx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 col_done,
  input  logic                 col_done_macro,
  input  logic [COL_W-1:0]     col_done_index,
  output logic [1:0]           bt_busy,

  input  logic                 rec_we,
  input  logic                 rec_macro,
  input  logic [ROW_W-1:0]     rec_addr,
  input  logic [REC_W-1:0]     rec_data,

  output logic [1:0]           bmem_ce,
  output logic [1:0]           bmem_we,
  output logic [ROW_W-1:0]     bmem_addr0,
  output logic [ROW_W-1:0]     bmem_addr1,
  output logic [REC_W-1:0]     bmem_wdata,
  input  logic [REC_W-1:0]     bmem_rdata0,
  input  logic [REC_W-1:0]     bmem_rdata1,

  output logic                 seg_valid,
  input  logic                 seg_ready,
  output logic [ROW_W-1:0]     seg_start,
  output logic [ROW_W-1:0]     seg_end,
  output logic [2:0]           seg_class,
  output logic [DISP_W-1:0]    seg_disp,
  output logic [COUNT_W-1:0]   seg_count,
  output logic [COL_W-1:0]     seg_col,
  output logic                 seg_last
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_READ,
    WALK_DATA,
    WALK_FINAL,
    WALK_DRAIN
  } walk_state_t;

  walk_state_t      state;
  logic             walk_macro;
  logic             walk_top;
  logic [COL_W-1:0] walk_col;

  // ==========================================================================
  // Columns waiting for a walk
  // ==========================================================================

  logic             pend_valid;
  logic             pend_macro;
  logic [COL_W-1:0] pend_col;
  logic             walk_start;
  logic             walk_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      bt_busy    <= 2'b00;
    end else begin
      if (col_done) begin
        pend_valid <= 1'b1;
      end else if (walk_start) begin
        pend_valid <= 1'b0;
      end

      for (int m = 0; m < 2; m++) begin
        if (col_done && (col_done_macro == 1'(m))) begin
          bt_busy[m] <= 1'b1;
        end else if (walk_end && (walk_macro == 1'(m))) begin
          bt_busy[m] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (col_done) begin
      pend_macro <= col_done_macro;
      pend_col   <= col_done_index;
    end
  end

  // ==========================================================================
  // Table ports
  // ==========================================================================

  logic [ROW_W-1:0] walk_start_row;
  logic [ROW_W-1:0] read_addr;
  logic             out_free;
  logic             rec_clash;
  logic             read_go;

  // A record write to the table being walked breaks the column order. The
  // read then waits rather than losing the write.
  assign rec_clash = rec_we && (rec_macro == walk_macro);
  assign out_free  = !seg_valid || seg_ready;
  assign read_go   = (state == WALK_READ) && out_free && !rec_clash;
  assign read_addr = walk_top ? 8'd255 : walk_start_row - 1'b1;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      bmem_we[m] = rec_we && (rec_macro == 1'(m));
      bmem_ce[m] = bmem_we[m] || (read_go && (walk_macro == 1'(m)));
    end
  end

  assign bmem_addr0 = bmem_we[0] ? rec_addr : read_addr;
  assign bmem_addr1 = bmem_we[1] ? rec_addr : read_addr;
  assign bmem_wdata = rec_data;

  // ==========================================================================
  // Record fields
  // ==========================================================================

  logic [REC_W-1:0]   rec;
  logic [2:0]         rec_top_class;
  logic [2:0]         rec_pred;
  logic [2:0]         next_class;
  logic [ROW_W-1:0]   next_start;
  logic [DISP_W-1:0]  rec_disp;
  logic [COUNT_W-1:0] rec_count;
  logic [2:0]         walk_class;
  logic [ROW_W-1:0]   walk_end_row;
  logic [DISP_W-1:0]  walk_disp;
  logic [COUNT_W-1:0] walk_count;

  assign rec           = walk_macro ? bmem_rdata1 : bmem_rdata0;
  assign rec_top_class = rec[REC_BEST_LSB +: 3];
  assign rec_pred      = rec[REC_CLASS_W*walk_class + 8 +: 3];
  assign next_class    = walk_top ? rec_top_class : rec_pred;
  assign next_start    = rec[REC_CLASS_W*next_class +: ROW_W];
  assign rec_disp      = rec[REC_DISP_LSB +: DISP_W];
  assign rec_count     = rec[REC_CNT_LSB +: COUNT_W];

  // ==========================================================================
  // Walk
  // ==========================================================================

  logic seg_load;
  logic seg_load_last;

  assign walk_start    = (state == WALK_IDLE) && pend_valid;
  assign walk_end      = (state == WALK_DRAIN) && seg_ready;
  assign seg_load      = (state == WALK_DATA) && !walk_top;
  assign seg_load_last = (state == WALK_FINAL) && out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK_IDLE;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (walk_start) begin
            state <= WALK_READ;
          end
        end
        WALK_READ: begin
          if (read_go) begin
            state <= WALK_DATA;
          end
        end
        WALK_DATA: begin
          state <= (next_start == 8'd0) ? WALK_FINAL : WALK_READ;
        end
        WALK_FINAL: begin
          if (out_free) begin
            state <= WALK_DRAIN;
          end
        end
        WALK_DRAIN: begin
          if (seg_ready) begin
            state <= WALK_IDLE;
          end
        end
        default: begin
          state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_macro <= 1'b0;
      walk_top   <= 1'b0;
    end else if (walk_start) begin
      walk_macro <= pend_macro;
      walk_top   <= 1'b1;
    end else if (state == WALK_DATA) begin
      walk_top <= 1'b0;
    end
  end

  // Pending stixel: rows walk_start_row to walk_end_row of class walk_class,
  // with SD and N of P[walk_end_row + 1].
  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_col <= pend_col;
    end
    if (state == WALK_DATA) begin
      walk_class     <= next_class;
      walk_start_row <= next_start;
      walk_end_row   <= walk_top ? 8'd255 : walk_start_row - 1'b1;
      walk_disp      <= rec_disp;
      walk_count     <= rec_count;
    end
  end

  // ==========================================================================
  // Segment output
  // ==========================================================================

  // Both ends of SD and N are registered and the difference is taken on the
  // way out, which keeps the subtraction off the macro read path.
  logic [DISP_W-1:0]  seg_disp_top;
  logic [DISP_W-1:0]  seg_disp_base;
  logic [COUNT_W-1:0] seg_count_top;
  logic [COUNT_W-1:0] seg_count_base;

  assign seg_disp  = seg_disp_top - seg_disp_base;
  assign seg_count = seg_count_top - seg_count_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_valid <= 1'b0;
    end else if (seg_load || seg_load_last) begin
      seg_valid <= 1'b1;
    end else if (seg_ready) begin
      seg_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seg_load) begin
      seg_start      <= walk_start_row;
      seg_end        <= walk_end_row;
      seg_class      <= walk_class;
      seg_disp_top   <= walk_disp;
      seg_disp_base  <= rec_disp;
      seg_count_top  <= walk_count;
      seg_count_base <= rec_count;
      seg_col        <= walk_col;
      seg_last       <= 1'b0;
    end else if (seg_load_last) begin
      seg_start      <= 8'd0;
      seg_end        <= walk_end_row;
      seg_class      <= walk_class;
      seg_disp_top   <= walk_disp;
      seg_disp_base  <= '0;
      seg_count_top  <= walk_count;
      seg_count_base <= '0;
      seg_col        <= walk_col;
      seg_last       <= 1'b1;
    end
  end

endmodule
