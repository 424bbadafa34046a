// ============================================================================
// stx_feeder.sv: column stream, row quantities and prefix tables
// ============================================================================

module stx_feeder
  import stx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 col_valid,
  input  logic                 col_sof,
  input  logic                 col_eoc,
  input  logic [127:0]         col_data,
  output logic                 col_credit,

  input  logic [SET_W-1:0]     set_live,
  input  logic [COL_W-1:0]     frame_cols,

  input  logic                 gnd_req,
  input  logic                 gnd_write,
  input  logic [7:0]           gnd_addr,
  input  logic [31:0]          gnd_wdata,
  output logic                 gnd_done,
  output logic                 gnd_err,
  output logic [31:0]          gnd_rdata,

  output logic                 gmem_ce,
  output logic                 gmem_we,
  output logic [7:0]           gmem_addr,
  output logic [31:0]          gmem_wdata,
  input  logic [31:0]          gmem_rdata,

  output logic                 pf_we,
  output logic [WORD_W:0]      pf_waddr,
  output logic [PWORD_W-1:0]   pf_wdata,

  output logic [1:0]           slot_full,
  input  logic [1:0]           slot_release,
  output logic [SET_W-1:0]     slot_set0,
  output logic [SET_W-1:0]     slot_set1,
  output logic [COL_W-1:0]     slot_col0,
  output logic [COL_W-1:0]     slot_col1,
  output logic [ENTRY_W-1:0]   slot_total0,
  output logic [ENTRY_W-1:0]   slot_total1,

  output logic                 in_frame,
  output logic                 err_frame,
  output logic                 err_overflow
);

  localparam int CELL_W = 42;
  localparam int PAIR_W = 2 * CELL_W;
  localparam int BEAT_W = PAIR_W + 8;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic              port_valid;
  logic              port_sof;
  logic              port_eoc;
  logic [PAIR_W-1:0] port_cells;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= col_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sof   <= col_sof;
    port_eoc   <= col_eoc;
    port_cells <= {col_data[64 +: CELL_W], col_data[0 +: CELL_W]};
  end

  // ==========================================================================
  // Beat count, framing and column index
  // ==========================================================================

  logic             synced;
  logic [6:0]       beat_count;
  logic [COL_W-1:0] column;
  logic [SET_W-1:0] set_pending;

  logic             port_keep;
  logic             port_take;
  logic             port_drop;
  logic             port_discard;
  logic             port_first;
  logic             port_start;
  logic             port_end;
  logic             port_bad;
  logic [3:0]       held;

  // A beat is dropped at the port when the beats already taken and not yet
  // popped (in the two pipeline stages and the buffer) fill the buffer, so
  // that a dropped beat changes nothing but OVERFLOW: it is not counted,
  // does not start or end a frame and captures no settings.
  assign port_keep    = port_valid && (synced || port_sof);
  assign port_take    = port_keep && (held != 4'(CREDITS));
  assign port_drop    = port_keep && (held == 4'(CREDITS));
  assign port_discard = port_valid && !port_keep;
  assign port_first   = port_take && (beat_count == 7'd0);
  assign port_start   = port_first && port_sof;
  assign port_end     = port_take && (beat_count == 7'd127) && (column == frame_cols - 1'b1);
  assign port_bad     = (port_sof && (beat_count != 7'd0)) || (port_eoc != (beat_count == 7'd127));

  always_ff @(posedge clk) begin
    if (rst) begin
      synced     <= 1'b0;
      beat_count <= '0;
      column     <= '0;
      err_frame  <= 1'b0;
    end else begin
      err_frame <= port_take && port_bad;
      if (port_take) begin
        synced     <= 1'b1;
        beat_count <= beat_count + 1'b1;
      end
      if (port_first) begin
        column <= port_sof ? '0 : column + 1'b1;
      end
    end
  end

  // Settings are taken at beat 0 and wait here until the column starts.
  always_ff @(posedge clk) begin
    if (port_first) begin
      set_pending <= set_live;
    end
  end

  // ==========================================================================
  // Pipeline north and beat buffer
  // ==========================================================================

  logic              pipe1_valid;
  logic [BEAT_W-1:0] pipe1_beat;
  logic              pipe2_valid;
  logic [BEAT_W-1:0] pipe2_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      pipe1_valid <= port_take;
      pipe2_valid <= pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe1_beat <= {port_end, beat_count, port_cells};
    pipe2_beat <= pipe1_beat;
  end

  logic              buf_push;
  logic              buf_pop;
  logic              buf_empty;
  logic [BEAT_W-1:0] buf_head;

  // Every beat taken at the port has room, so the buffer takes each one.
  assign buf_push = pipe2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held + {3'd0, port_take} - {3'd0, buf_pop};
    end
  end

  stx_feeder_buffer #(
    .WIDTH (BEAT_W),
    .PTR_W ($clog2(CREDITS))
  ) u_buffer (
    .clk       (clk),
    .rst       (rst),
    .push      (buf_push),
    .push_data (pipe2_beat),
    .pop       (buf_pop),
    .head      (buf_head),
    .empty     (buf_empty)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      err_overflow <= 1'b0;
    end else begin
      err_overflow <= port_drop;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [3:0] credits_owed;
  logic [3:0] credits_sum;

  assign credits_sum = credits_owed + {3'd0, buf_pop} + {3'd0, port_discard};

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= 4'(CREDITS);
      col_credit   <= 1'b0;
    end else begin
      col_credit   <= (credits_sum != 4'd0);
      credits_owed <= credits_sum - {3'd0, (credits_sum != 4'd0)};
    end
  end

  // ==========================================================================
  // Row issue and ground read
  // ==========================================================================

  logic              cur_valid;
  logic              cur_half;
  logic              cur_end;
  logic [6:0]        cur_beat;
  logic [CELL_W-1:0] cell_now;
  logic [CELL_W-1:0] cell_next;
  logic [7:0]        cur_row;

  logic              col_open;
  logic              fill_slot;
  logic              row_first;
  logic              row_last;
  logic              slot_ok;
  logic              skip;
  logic              issue;
  logic              beat_done;
  logic              end_clear;

  logic              gnd_access;

  assign cur_row   = {cur_beat, cur_half};
  assign row_first = (cur_row == 8'd0);
  assign row_last  = (cur_row == 8'd255);

  // Beats of a column whose beat 0 was lost are dropped here. A beat 0 that
  // finds its column still open restarts it in the same slot.
  assign slot_ok   = col_open || !slot_full[fill_slot];
  assign skip      = cur_valid && !col_open && !row_first;
  assign issue     = cur_valid && !skip && !gnd_access && (!row_first || slot_ok);
  assign beat_done = skip || (issue && cur_half);
  assign buf_pop   = !buf_empty && (!cur_valid || beat_done);
  assign end_clear = beat_done && cur_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_half  <= 1'b0;
      col_open  <= 1'b0;
      fill_slot <= 1'b0;
    end else begin
      if (buf_pop) begin
        cur_valid <= 1'b1;
        cur_half  <= 1'b0;
      end else if (beat_done) begin
        cur_valid <= 1'b0;
      end else if (issue) begin
        cur_half <= 1'b1;
      end

      if (issue && row_first) begin
        col_open <= 1'b1;
      end else if (issue && row_last) begin
        col_open  <= 1'b0;
        fill_slot <= !fill_slot;
      end
    end
  end

  // The cell of the next row sits in its own register, so the square below
  // starts straight from a flop.
  always_ff @(posedge clk) begin
    if (buf_pop) begin
      {cur_end, cur_beat, cell_next, cell_now} <= buf_head;
    end else if (issue && !cur_half) begin
      cell_now <= cell_next;
    end
  end

  // Slot bank copy at column start
  always_ff @(posedge clk) begin
    if (issue && row_first && !fill_slot) begin
      slot_set0 <= set_pending;
      slot_col0 <= column;
    end
    if (issue && row_first && fill_slot) begin
      slot_set1 <= set_pending;
      slot_col1 <= column;
    end
  end

  // ---- ground table port ---------------------------------------------------
  // The register block takes the macro first and the row issue waits.
  logic gnd_busy;
  logic gnd_refused;
  logic gnd_read;

  assign gnd_access = gnd_req && !in_frame;

  assign gmem_ce    = gnd_access || issue;
  assign gmem_we    = gnd_access && gnd_write;
  assign gmem_addr  = gnd_access ? gnd_addr : cur_row;
  assign gmem_wdata = gnd_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      gnd_busy    <= 1'b0;
      gnd_refused <= 1'b0;
      gnd_read    <= 1'b0;
      gnd_done    <= 1'b0;
      gnd_err     <= 1'b0;
    end else begin
      gnd_busy    <= gnd_req;
      gnd_refused <= gnd_req && in_frame;
      gnd_read    <= gnd_access && !gnd_write;
      gnd_done    <= gnd_busy;
      gnd_err     <= gnd_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (gnd_read) begin
      gnd_rdata <= gmem_rdata;
    end
  end

  // ---- frame flag ----------------------------------------------------------
  // A frame end still in flight when the next frame starts is stale and must
  // not clear the flag of the new frame.
  logic frame_q;
  logic end_pending;
  logic end_stale;

  assign in_frame = frame_q || port_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q     <= 1'b0;
      end_pending <= 1'b0;
      end_stale   <= 1'b0;
    end else begin
      if (port_start) begin
        frame_q <= 1'b1;
      end else if (end_clear && !end_stale) begin
        frame_q <= 1'b0;
      end

      if (end_clear) begin
        end_pending <= 1'b0;
      end else if (port_end) begin
        end_pending <= 1'b1;
      end

      if (end_clear) begin
        end_stale <= 1'b0;
      end else if (port_start && end_pending) begin
        end_stale <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Row quantities
  // ==========================================================================

  // The square of d = 64 dh + dl is formed from three short products here
  // and summed in the next stage, to keep every carry chain short.
  logic              quant_valid;
  logic [7:0]        quant_row;
  logic              quant_slot;
  logic [CELL_W-1:0] quant_cell;
  logic [11:0]       square_low;
  logic [10:0]       square_mid;
  logic [9:0]        square_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      quant_valid <= 1'b0;
    end else begin
      quant_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    quant_row   <= cur_row;
    quant_slot  <= fill_slot;
    quant_cell  <= cell_now;
    square_low  <= cell_now[5:0] * cell_now[5:0];
    square_mid  <= cell_now[10:6] * cell_now[5:0];
    square_high <= cell_now[10:6] * cell_now[10:6];
  end

  logic               cell_valid;
  logic [10:0]        cell_disp;
  logic [10:0]        ground;
  logic [11:0]        ground_above;
  logic [10:0]        ground_below;
  logic [10:0]        ground_diff;
  logic [7:0]         ground_res;
  logic [7:0]         sky_res;
  logic [14:0]        square_top;
  logic [21:0]        square;
  logic [ENTRY_W-1:0] row_delta;

  assign cell_valid   = quant_cell[CELL_VALID_BIT];
  assign cell_disp    = quant_cell[CELL_DISP_LSB +: 11];
  assign ground       = gmem_rdata[10:0];
  assign ground_above = {1'b0, ground} - {1'b0, cell_disp};
  assign ground_below = cell_disp - ground;
  assign ground_diff  = ground_above[11] ? ground_below : ground_above[10:0];
  assign ground_res   = ground_diff[10] ? 8'd255 : ground_diff[9:2];
  assign sky_res      = cell_disp[10] ? 8'd255 : cell_disp[9:2];
  assign square_top   = {square_high, 5'd0} + {4'd0, square_mid} + {10'd0, square_low[11:7]};
  assign square       = {square_top, square_low[6:0]};

  always_comb begin
    row_delta = '0;
    for (int c = 0; c < CLASSES; c++) begin
      row_delta[SCORE_LSB + SCORE_SUM_W*c +: 5] = quant_cell[CELL_SCORE_LSB + 5*c +: 5];
    end
    if (cell_valid) begin
      row_delta[COUNT_LSB]       = 1'b1;
      row_delta[DISP_LSB +: 11]  = cell_disp;
      row_delta[SQ_LSB +: 22]    = square;
      row_delta[GRES_LSB +: 8]   = ground_res;
      row_delta[SRES_LSB +: 8]   = sky_res;
    end
  end

  // ==========================================================================
  // Prefix accumulation
  // ==========================================================================

  // Each field is added in two halves: the low half in the first stage, the
  // high half with the carry of the low half one stage later. The prefix
  // register holds both halves.
  localparam int FIELDS = CLASSES + 5;

  typedef int field_table_t [FIELDS];

  localparam field_table_t FIELD_LSB = '{
    SCORE_LSB + 0*SCORE_SUM_W, SCORE_LSB + 1*SCORE_SUM_W, SCORE_LSB + 2*SCORE_SUM_W,
    SCORE_LSB + 3*SCORE_SUM_W, SCORE_LSB + 4*SCORE_SUM_W, SCORE_LSB + 5*SCORE_SUM_W,
    COUNT_LSB, DISP_LSB, SQ_LSB, GRES_LSB, SRES_LSB
  };

  localparam field_table_t FIELD_W = '{
    SCORE_SUM_W, SCORE_SUM_W, SCORE_SUM_W, SCORE_SUM_W, SCORE_SUM_W, SCORE_SUM_W,
    COUNT_W, DISP_W, SQ_W, RES_W, RES_W
  };

  function automatic int low_width(input int f);
    return (FIELD_W[f] + 1) / 2;
  endfunction

  function automatic logic [ENTRY_W-1:0] low_mask();
    logic [ENTRY_W-1:0] mask;
    mask = '0;
    for (int f = 0; f < FIELDS; f++) begin
      for (int i = 0; i < low_width(f); i++) begin
        mask[FIELD_LSB[f] + i] = 1'b1;
      end
    end
    return mask;
  endfunction

  localparam logic [ENTRY_W-1:0] LOW = low_mask();

  // Low halves, with the carry out of field f in bit f of carries
  function automatic logic [ENTRY_W-1:0] add_low(
    input  logic [ENTRY_W-1:0] a,
    input  logic [ENTRY_W-1:0] b,
    output logic [FIELDS-1:0]  carries
  );
    logic [ENTRY_W-1:0] sum;
    logic [15:0]        a_part;
    logic [15:0]        b_part;
    logic [16:0]        total;
    sum = '0;
    for (int f = 0; f < FIELDS; f++) begin
      a_part = '0;
      b_part = '0;
      for (int i = 0; i < low_width(f); i++) begin
        a_part[i] = a[FIELD_LSB[f] + i];
        b_part[i] = b[FIELD_LSB[f] + i];
      end
      total = {1'b0, a_part} + {1'b0, b_part};
      for (int i = 0; i < low_width(f); i++) begin
        sum[FIELD_LSB[f] + i] = total[i];
      end
      carries[f] = total[low_width(f)];
    end
    return sum;
  endfunction

  function automatic logic [ENTRY_W-1:0] add_high(
    input logic [ENTRY_W-1:0] a,
    input logic [ENTRY_W-1:0] b,
    input logic [FIELDS-1:0]  carries
  );
    logic [ENTRY_W-1:0] sum;
    logic [15:0]        a_part;
    logic [15:0]        b_part;
    logic [15:0]        total;
    int                 lsb;
    sum = '0;
    for (int f = 0; f < FIELDS; f++) begin
      lsb    = FIELD_LSB[f] + low_width(f);
      a_part = '0;
      b_part = '0;
      for (int i = 0; i < FIELD_W[f] - low_width(f); i++) begin
        a_part[i] = a[lsb + i];
        b_part[i] = b[lsb + i];
      end
      total = a_part + b_part + {15'd0, carries[f]};
      for (int i = 0; i < FIELD_W[f] - low_width(f); i++) begin
        sum[lsb + i] = total[i];
      end
    end
    return sum;
  endfunction

  logic               low_valid;
  logic               low_first;
  logic [7:0]         low_row;
  logic               low_slot;
  logic [ENTRY_W-1:0] low_delta;
  logic               high_valid;
  logic               high_first;
  logic [7:0]         high_row;
  logic               high_slot;
  logic [ENTRY_W-1:0] high_delta;
  logic [ENTRY_W-1:0] high_entry_low;
  logic [FIELDS-1:0]  high_carries;

  logic [ENTRY_W-1:0] prefix;
  logic [ENTRY_W-1:0] low_base;
  logic [ENTRY_W-1:0] low_next;
  logic [FIELDS-1:0]  low_carries;
  logic [ENTRY_W-1:0] high_base;
  logic [ENTRY_W-1:0] high_next;
  logic [ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0] staged [TILES];

  always_ff @(posedge clk) begin
    if (rst) begin
      low_valid  <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      low_valid  <= quant_valid;
      high_valid <= low_valid;
    end
  end

  // ---- low halves ----------------------------------------------------------
  always_ff @(posedge clk) begin
    low_first <= (quant_row == 8'd0);
    low_row   <= quant_row;
    low_slot  <= quant_slot;
    low_delta <= row_delta;
  end

  assign low_base = low_first ? '0 : (prefix & LOW);

  always_comb begin
    low_next = add_low(low_base, low_delta, low_carries);
  end

  always_ff @(posedge clk) begin
    high_first     <= low_first;
    high_row       <= low_row;
    high_slot      <= low_slot;
    high_delta     <= low_delta & ~LOW;
    high_entry_low <= low_base;
    high_carries   <= low_carries;
  end

  // ---- high halves and staging ---------------------------------------------
  assign high_base = high_first ? '0 : (prefix & ~LOW);
  assign high_next = add_high(high_base, high_delta, high_carries);
  assign entry     = high_base | high_entry_low;

  // The prefix register is reset although the first row never reads its old
  // value: in the netlist that old value reconverges through the adder's
  // carry logic (out AND NOT out), which a four-state simulation of the gates
  // cannot resolve, so an unreset prefix made stx_valid unknown there.
  always_ff @(posedge clk) begin
    if (rst) begin
      prefix <= '0;
    end else begin
      for (int b = 0; b < ENTRY_W; b++) begin
        if (LOW[b] && low_valid) begin
          prefix[b] <= low_next[b];
        end
        if (!LOW[b] && high_valid) begin
          prefix[b] <= high_next[b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (high_valid) begin
      staged[high_row[2:0]] <= entry;
    end
  end

  // The low halves of P[256] are already in the prefix register when row 255
  // reaches the high stage.
  always_ff @(posedge clk) begin
    if (high_valid && (high_row == 8'd255) && !high_slot) begin
      slot_total0 <= high_next | (prefix & LOW);
    end
    if (high_valid && (high_row == 8'd255) && high_slot) begin
      slot_total1 <= high_next | (prefix & LOW);
    end
  end

  // ---- prefix word write ---------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      pf_we <= 1'b0;
    end else begin
      pf_we <= high_valid && (high_row[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (high_valid && (high_row[2:0] == 3'd7)) begin
      pf_waddr <= {high_slot, high_row[7:3]};
    end
  end

  always_comb begin
    for (int j = 0; j < TILES; j++) begin
      pf_wdata[ENTRY_W*j +: ENTRY_W] = staged[j];
    end
  end

  // ---- slot state ----------------------------------------------------------
  // A slot is full once its last word has been written.
  logic word_last;

  assign word_last = pf_we && (pf_waddr[WORD_W-1:0] == 5'd31);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (word_last && (pf_waddr[WORD_W] == 1'(s))) begin
          slot_full[s] <= 1'b1;
        end else if (slot_release[s]) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

endmodule
