// ============================================================================
// stx_top.sv: stixel extractor top level
// ============================================================================

module stx_top
  import stx_pkg::*;
(
  input  logic         comp_clk,
  input  logic         comp_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         col_valid,
  input  logic         col_sof,
  input  logic         col_eoc,
  input  logic [127:0] col_data,
  output logic         col_credit,

  output logic         stx_valid,
  output logic [63:0]  stx_data,
  input  logic         stx_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // ==========================================================================
  // Resets and reset flags
  // ==========================================================================

  logic comp_rst;
  logic fab_rst;
  logic comp_rst_at_fab;
  logic fab_rst_at_comp;

  logic fab_released;

  stx_rst_sync u_comp_rst (
    .clk       (comp_clk),
    .rst_n     (comp_rst_n),
    .scan_mode (scan_mode),
    .rst       (comp_rst),
    .released  ()
  );

  stx_rst_sync u_fab_rst (
    .clk       (fab_clk),
    .rst_n     (fab_rst_n),
    .scan_mode (scan_mode),
    .rst       (fab_rst),
    .released  (fab_released)
  );

  // Each domain's reset flag is taken into the other domain by a plain
  // two-flop synchronizer that its own reset does not clear, so that it
  // tells the other domain's state also while its own reset is released.
  stx_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_comp_rst_at_fab (
    .clk (fab_clk),
    .rst (1'b0),
    .d   (comp_rst),
    .q   (comp_rst_at_fab)
  );

  stx_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_fab_rst_at_comp (
    .clk (comp_clk),
    .rst (1'b0),
    .d   (fab_rst),
    .q   (fab_rst_at_comp)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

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
  logic              gnd_done;
  logic              gnd_err;
  logic [31:0]       gnd_rdata;

  logic              in_frame;
  logic              err_frame;
  logic              err_overflow;
  logic              column_done;
  logic [15:0]       column_cycles;
  logic              stixel_done;

  stx_ahb u_ahb (
    .clk             (fab_clk),
    .rst             (fab_rst),
    .released        (fab_released),
    .comp_rst_seen   (comp_rst_at_fab),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .br_req          (br_req),
    .br_addr         (br_addr),
    .br_write        (br_write),
    .br_size         (br_size),
    .br_wdata        (br_wdata),
    .br_ack          (br_ack),
    .br_rdata        (br_rdata),
    .br_err          (br_err)
  );

  stx_regs u_regs (
    .clk             (comp_clk),
    .rst             (comp_rst),
    .fab_rst_seen    (fab_rst_at_comp),
    .br_req          (br_req),
    .br_addr         (br_addr),
    .br_write        (br_write),
    .br_size         (br_size),
    .br_wdata        (br_wdata),
    .br_ack          (br_ack),
    .br_rdata        (br_rdata),
    .br_err          (br_err),
    .set_live        (set_live),
    .frame_cols      (frame_cols),
    .gnd_req         (gnd_req),
    .gnd_write       (gnd_write),
    .gnd_addr        (gnd_addr),
    .gnd_wdata       (gnd_wdata),
    .gnd_done        (gnd_done),
    .gnd_err         (gnd_err),
    .gnd_rdata       (gnd_rdata),
    .in_frame        (in_frame),
    .err_frame       (err_frame),
    .err_overflow    (err_overflow),
    .column_done     (column_done),
    .column_cycles   (column_cycles),
    .stixel_done     (stixel_done)
  );

  // ==========================================================================
  // Feeder and ground table
  // ==========================================================================

  logic                 gmem_ce;
  logic                 gmem_we;
  logic [7:0]           gmem_addr;
  logic [31:0]          gmem_wdata;
  logic [31:0]          gmem_rdata;

  logic                 pf_we;
  logic [WORD_W:0]      pf_waddr;
  logic [PWORD_W-1:0]   pf_wdata;

  logic [1:0]           slot_full;
  logic [1:0]           slot_release;
  logic [SET_W-1:0]     slot_set0;
  logic [SET_W-1:0]     slot_set1;
  logic [COL_W-1:0]     slot_col0;
  logic [COL_W-1:0]     slot_col1;
  logic [ENTRY_W-1:0]   slot_total0;
  logic [ENTRY_W-1:0]   slot_total1;

  stx_feeder u_feeder (
    .clk             (comp_clk),
    .rst             (comp_rst),
    .col_valid       (col_valid),
    .col_sof         (col_sof),
    .col_eoc         (col_eoc),
    .col_data        (col_data),
    .col_credit      (col_credit),
    .set_live        (set_live),
    .frame_cols      (frame_cols),
    .gnd_req         (gnd_req),
    .gnd_write       (gnd_write),
    .gnd_addr        (gnd_addr),
    .gnd_wdata       (gnd_wdata),
    .gnd_done        (gnd_done),
    .gnd_err         (gnd_err),
    .gnd_rdata       (gnd_rdata),
    .gmem_ce         (gmem_ce),
    .gmem_we         (gmem_we),
    .gmem_addr       (gmem_addr),
    .gmem_wdata      (gmem_wdata),
    .gmem_rdata      (gmem_rdata),
    .pf_we           (pf_we),
    .pf_waddr        (pf_waddr),
    .pf_wdata        (pf_wdata),
    .slot_full       (slot_full),
    .slot_release    (slot_release),
    .slot_set0       (slot_set0),
    .slot_set1       (slot_set1),
    .slot_col0       (slot_col0),
    .slot_col1       (slot_col1),
    .slot_total0     (slot_total0),
    .slot_total1     (slot_total1),
    .in_frame        (in_frame),
    .err_frame       (err_frame),
    .err_overflow    (err_overflow)
  );

  stx_sram_ground u_sram_ground (
    .clk       (comp_clk),
    .scan_mode (scan_mode),
    .ce        (gmem_ce),
    .we        (gmem_we),
    .addr      (gmem_addr),
    .wdata     (gmem_wdata),
    .rdata     (gmem_rdata)
  );

  // ==========================================================================
  // Prefix tables
  // ==========================================================================

  // Macros 0 to 2 hold the entries of tiles 0 to 3, macros 3 to 5 those of
  // tiles 4 to 7, 224 bits each. The top 32 bits of every macro are unused.
  logic                 pmem_ce;
  logic                 pmem_we;
  logic [WORD_W:0]      pmem_addr;
  logic [PWORD_W-1:0]   pmem_rdata;
  logic [255:0]         pmem_rd0;
  logic [255:0]         pmem_rd1;
  logic [255:0]         pmem_rd2;
  logic [255:0]         pmem_rd3;
  logic [255:0]         pmem_rd4;
  logic [255:0]         pmem_rd5;

  stx_sram_prefix u_sram_prefix0 (
    .clk       (comp_clk),
    .scan_mode (scan_mode),
    .ce        (pmem_ce),
    .we        (pmem_we),
    .addr      (pmem_addr),
    .wdata     ({32'd0, pf_wdata[223:0]}),
    .rdata     (pmem_rd0)
  );

  stx_sram_prefix u_sram_prefix1 (
    .clk       (comp_clk),
    .scan_mode (scan_mode),
    .ce        (pmem_ce),
    .we        (pmem_we),
    .addr      (pmem_addr),
    .wdata     ({32'd0, pf_wdata[447:224]}),
    .rdata     (pmem_rd1)
  );

  stx_sram_prefix u_sram_prefix2 (
    .clk       (comp_clk),
    .scan_mode (scan_mode),
    .ce        (pmem_ce),
    .we        (pmem_we),
    .addr      (pmem_addr),
    .wdata     ({32'd0, pf_wdata[671:448]}),
    .rdata     (pmem_rd2)
  );

  stx_sram_prefix u_sram_prefix3 (
    .clk       (comp_clk),
    .scan_mode (scan_mode),
    .ce        (pmem_ce),
    .we        (pmem_we),
    .addr      (pmem_addr),
    .wdata     ({32'd0, pf_wdata[895:672]}),
    .rdata     (pmem_rd3)
  );

  stx_sram_prefix u_sram_prefix4 (
    .clk       (comp_clk),
    .scan_mode (scan_mode),
    .ce        (pmem_ce),
    .we        (pmem_we),
    .addr      (pmem_addr),
    .wdata     ({32'd0, pf_wdata[1119:896]}),
    .rdata     (pmem_rd4)
  );

  stx_sram_prefix u_sram_prefix5 (
    .clk       (comp_clk),
    .scan_mode (scan_mode),
    .ce        (pmem_ce),
    .we        (pmem_we),
    .addr      (pmem_addr),
    .wdata     ({32'd0, pf_wdata[1343:1120]}),
    .rdata     (pmem_rd5)
  );

  assign pmem_rdata = {pmem_rd5[223:0], pmem_rd4[223:0], pmem_rd3[223:0],
                       pmem_rd2[223:0], pmem_rd1[223:0], pmem_rd0[223:0]};

  // ==========================================================================
  // Hub
  // ==========================================================================

  logic [TILES-1:0]            iss_valid;
  logic [TILES-1:0]            iss_first;
  logic [TILES-1:0]            iss_last;
  logic [TILES-1:0]            iss_mask;
  logic [TILES*ROW_W-1:0]      iss_start;
  logic [TILES*12-1:0]         iss_kind;
  logic [TILES*ENTRY_W-1:0]    iss_end;
  logic [TILES-1:0]            rs_we;
  logic [TILES*WORD_W-1:0]     rs_index;
  logic [TILES*STATE_W-1:0]    rs_data;
  logic [TILES-1:0]            cand_valid;
  logic [TILES*CAND_W-1:0]     cand_data;

  logic                        rec_we;
  logic                        rec_macro;
  logic [ROW_W-1:0]            rec_addr;
  logic [REC_W-1:0]            rec_data;
  logic                        col_done;
  logic                        col_done_macro;
  logic [COL_W-1:0]            col_done_index;
  logic [1:0]                  bt_busy;

  stx_hub u_hub (
    .clk             (comp_clk),
    .rst             (comp_rst),
    .slot_full       (slot_full),
    .slot_release    (slot_release),
    .slot_set0       (slot_set0),
    .slot_set1       (slot_set1),
    .slot_col0       (slot_col0),
    .slot_col1       (slot_col1),
    .slot_total0     (slot_total0),
    .slot_total1     (slot_total1),
    .pf_we           (pf_we),
    .pf_waddr        (pf_waddr),
    .pmem_ce         (pmem_ce),
    .pmem_we         (pmem_we),
    .pmem_addr       (pmem_addr),
    .pmem_rdata      (pmem_rdata),
    .iss_valid       (iss_valid),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .iss_mask        (iss_mask),
    .iss_start       (iss_start),
    .iss_kind        (iss_kind),
    .iss_end         (iss_end),
    .rs_we           (rs_we),
    .rs_index        (rs_index),
    .rs_data         (rs_data),
    .cand_valid      (cand_valid),
    .cand_data       (cand_data),
    .rec_we          (rec_we),
    .rec_macro       (rec_macro),
    .rec_addr        (rec_addr),
    .rec_data        (rec_data),
    .col_done        (col_done),
    .col_done_macro  (col_done_macro),
    .col_done_index  (col_done_index),
    .bt_busy         (bt_busy),
    .column_done     (column_done),
    .column_cycles   (column_cycles)
  );

  // ==========================================================================
  // Segment-cost tiles
  // ==========================================================================

  // Tile k takes entry k of the prefix word straight from the macros. The
  // top chain 2k+j runs through scan chain j of tile k.
  stx_tile u_tile0 (
    .clk        (comp_clk),
    .rst        (comp_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .iss_valid  (iss_valid[0]),
    .iss_first  (iss_first[0]),
    .iss_last   (iss_last[0]),
    .iss_mask   (iss_mask[0]),
    .iss_start  (iss_start[0*ROW_W +: ROW_W]),
    .iss_kind   (iss_kind[0*12 +: 12]),
    .iss_prefix (pmem_rdata[0*ENTRY_W +: ENTRY_W]),
    .iss_end    (iss_end[0*ENTRY_W +: ENTRY_W]),
    .rs_we      (rs_we[0]),
    .rs_index   (rs_index[0*WORD_W +: WORD_W]),
    .rs_data    (rs_data[0*STATE_W +: STATE_W]),
    .cand_valid (cand_valid[0]),
    .cand_data  (cand_data[0*CAND_W +: CAND_W])
  );

  stx_tile u_tile1 (
    .clk        (comp_clk),
    .rst        (comp_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .iss_valid  (iss_valid[1]),
    .iss_first  (iss_first[1]),
    .iss_last   (iss_last[1]),
    .iss_mask   (iss_mask[1]),
    .iss_start  (iss_start[1*ROW_W +: ROW_W]),
    .iss_kind   (iss_kind[1*12 +: 12]),
    .iss_prefix (pmem_rdata[1*ENTRY_W +: ENTRY_W]),
    .iss_end    (iss_end[1*ENTRY_W +: ENTRY_W]),
    .rs_we      (rs_we[1]),
    .rs_index   (rs_index[1*WORD_W +: WORD_W]),
    .rs_data    (rs_data[1*STATE_W +: STATE_W]),
    .cand_valid (cand_valid[1]),
    .cand_data  (cand_data[1*CAND_W +: CAND_W])
  );

  stx_tile u_tile2 (
    .clk        (comp_clk),
    .rst        (comp_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .iss_valid  (iss_valid[2]),
    .iss_first  (iss_first[2]),
    .iss_last   (iss_last[2]),
    .iss_mask   (iss_mask[2]),
    .iss_start  (iss_start[2*ROW_W +: ROW_W]),
    .iss_kind   (iss_kind[2*12 +: 12]),
    .iss_prefix (pmem_rdata[2*ENTRY_W +: ENTRY_W]),
    .iss_end    (iss_end[2*ENTRY_W +: ENTRY_W]),
    .rs_we      (rs_we[2]),
    .rs_index   (rs_index[2*WORD_W +: WORD_W]),
    .rs_data    (rs_data[2*STATE_W +: STATE_W]),
    .cand_valid (cand_valid[2]),
    .cand_data  (cand_data[2*CAND_W +: CAND_W])
  );

  stx_tile u_tile3 (
    .clk        (comp_clk),
    .rst        (comp_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .iss_valid  (iss_valid[3]),
    .iss_first  (iss_first[3]),
    .iss_last   (iss_last[3]),
    .iss_mask   (iss_mask[3]),
    .iss_start  (iss_start[3*ROW_W +: ROW_W]),
    .iss_kind   (iss_kind[3*12 +: 12]),
    .iss_prefix (pmem_rdata[3*ENTRY_W +: ENTRY_W]),
    .iss_end    (iss_end[3*ENTRY_W +: ENTRY_W]),
    .rs_we      (rs_we[3]),
    .rs_index   (rs_index[3*WORD_W +: WORD_W]),
    .rs_data    (rs_data[3*STATE_W +: STATE_W]),
    .cand_valid (cand_valid[3]),
    .cand_data  (cand_data[3*CAND_W +: CAND_W])
  );

  stx_tile u_tile4 (
    .clk        (comp_clk),
    .rst        (comp_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .iss_valid  (iss_valid[4]),
    .iss_first  (iss_first[4]),
    .iss_last   (iss_last[4]),
    .iss_mask   (iss_mask[4]),
    .iss_start  (iss_start[4*ROW_W +: ROW_W]),
    .iss_kind   (iss_kind[4*12 +: 12]),
    .iss_prefix (pmem_rdata[4*ENTRY_W +: ENTRY_W]),
    .iss_end    (iss_end[4*ENTRY_W +: ENTRY_W]),
    .rs_we      (rs_we[4]),
    .rs_index   (rs_index[4*WORD_W +: WORD_W]),
    .rs_data    (rs_data[4*STATE_W +: STATE_W]),
    .cand_valid (cand_valid[4]),
    .cand_data  (cand_data[4*CAND_W +: CAND_W])
  );

  stx_tile u_tile5 (
    .clk        (comp_clk),
    .rst        (comp_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .iss_valid  (iss_valid[5]),
    .iss_first  (iss_first[5]),
    .iss_last   (iss_last[5]),
    .iss_mask   (iss_mask[5]),
    .iss_start  (iss_start[5*ROW_W +: ROW_W]),
    .iss_kind   (iss_kind[5*12 +: 12]),
    .iss_prefix (pmem_rdata[5*ENTRY_W +: ENTRY_W]),
    .iss_end    (iss_end[5*ENTRY_W +: ENTRY_W]),
    .rs_we      (rs_we[5]),
    .rs_index   (rs_index[5*WORD_W +: WORD_W]),
    .rs_data    (rs_data[5*STATE_W +: STATE_W]),
    .cand_valid (cand_valid[5]),
    .cand_data  (cand_data[5*CAND_W +: CAND_W])
  );

  stx_tile u_tile6 (
    .clk        (comp_clk),
    .rst        (comp_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .iss_valid  (iss_valid[6]),
    .iss_first  (iss_first[6]),
    .iss_last   (iss_last[6]),
    .iss_mask   (iss_mask[6]),
    .iss_start  (iss_start[6*ROW_W +: ROW_W]),
    .iss_kind   (iss_kind[6*12 +: 12]),
    .iss_prefix (pmem_rdata[6*ENTRY_W +: ENTRY_W]),
    .iss_end    (iss_end[6*ENTRY_W +: ENTRY_W]),
    .rs_we      (rs_we[6]),
    .rs_index   (rs_index[6*WORD_W +: WORD_W]),
    .rs_data    (rs_data[6*STATE_W +: STATE_W]),
    .cand_valid (cand_valid[6]),
    .cand_data  (cand_data[6*CAND_W +: CAND_W])
  );

  stx_tile u_tile7 (
    .clk        (comp_clk),
    .rst        (comp_rst),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .iss_valid  (iss_valid[7]),
    .iss_first  (iss_first[7]),
    .iss_last   (iss_last[7]),
    .iss_mask   (iss_mask[7]),
    .iss_start  (iss_start[7*ROW_W +: ROW_W]),
    .iss_kind   (iss_kind[7*12 +: 12]),
    .iss_prefix (pmem_rdata[7*ENTRY_W +: ENTRY_W]),
    .iss_end    (iss_end[7*ENTRY_W +: ENTRY_W]),
    .rs_we      (rs_we[7]),
    .rs_index   (rs_index[7*WORD_W +: WORD_W]),
    .rs_data    (rs_data[7*STATE_W +: STATE_W]),
    .cand_valid (cand_valid[7]),
    .cand_data  (cand_data[7*CAND_W +: CAND_W])
  );

  // The fabric-domain chain is stitched in the netlist.
  assign scan_out[16] = 1'b0;

  // ==========================================================================
  // Backtracker, writer and backtrack tables
  // ==========================================================================

  logic [1:0]        bmem_ce;
  logic [1:0]        bmem_we;
  logic [ROW_W-1:0]  bmem_addr0;
  logic [ROW_W-1:0]  bmem_addr1;
  logic [REC_W-1:0]  bmem_wdata;
  logic [REC_W-1:0]  bmem_rdata0;
  logic [REC_W-1:0]  bmem_rdata1;

  logic              seg_valid;
  logic              seg_ready;
  logic [ROW_W-1:0]  seg_start;
  logic [ROW_W-1:0]  seg_end;
  logic [2:0]        seg_class;
  logic [DISP_W-1:0] seg_disp;
  logic [COUNT_W-1:0] seg_count;
  logic [COL_W-1:0]  seg_col;
  logic              seg_last;

  stx_backtrack u_backtrack (
    .clk             (comp_clk),
    .rst             (comp_rst),
    .col_done        (col_done),
    .col_done_macro  (col_done_macro),
    .col_done_index  (col_done_index),
    .bt_busy         (bt_busy),
    .rec_we          (rec_we),
    .rec_macro       (rec_macro),
    .rec_addr        (rec_addr),
    .rec_data        (rec_data),
    .bmem_ce         (bmem_ce),
    .bmem_we         (bmem_we),
    .bmem_addr0      (bmem_addr0),
    .bmem_addr1      (bmem_addr1),
    .bmem_wdata      (bmem_wdata),
    .bmem_rdata0     (bmem_rdata0),
    .bmem_rdata1     (bmem_rdata1),
    .seg_valid       (seg_valid),
    .seg_ready       (seg_ready),
    .seg_start       (seg_start),
    .seg_end         (seg_end),
    .seg_class       (seg_class),
    .seg_disp        (seg_disp),
    .seg_count       (seg_count),
    .seg_col         (seg_col),
    .seg_last        (seg_last)
  );

  stx_sram_bt u_sram_bt0 (
    .clk       (comp_clk),
    .scan_mode (scan_mode),
    .ce        (bmem_ce[0]),
    .we        (bmem_we[0]),
    .addr      (bmem_addr0),
    .wdata     (bmem_wdata),
    .rdata     (bmem_rdata0)
  );

  stx_sram_bt u_sram_bt1 (
    .clk       (comp_clk),
    .scan_mode (scan_mode),
    .ce        (bmem_ce[1]),
    .we        (bmem_we[1]),
    .addr      (bmem_addr1),
    .wdata     (bmem_wdata),
    .rdata     (bmem_rdata1)
  );

  logic        q_we;
  logic [63:0] q_wdata;
  logic        q_full;

  stx_writer u_writer (
    .clk         (comp_clk),
    .rst         (comp_rst),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_start   (seg_start),
    .seg_end     (seg_end),
    .seg_class   (seg_class),
    .seg_disp    (seg_disp),
    .seg_count   (seg_count),
    .seg_col     (seg_col),
    .seg_last    (seg_last),
    .q_we        (q_we),
    .q_wdata     (q_wdata),
    .q_full      (q_full),
    .stixel_done (stixel_done)
  );

  // ==========================================================================
  // Stixel queue into the fabric clock
  // ==========================================================================

  logic        qmem_wen;
  logic [5:0]  qmem_waddr;
  logic [63:0] qmem_wdata;
  logic        qmem_ren;
  logic [5:0]  qmem_raddr;
  logic [63:0] qmem_rdata;

  stx_queue u_queue (
    .wclk        (comp_clk),
    .wrst        (comp_rst),
    .w_other_rst (fab_rst_at_comp),
    .we          (q_we),
    .wdata       (q_wdata),
    .wfull       (q_full),
    .rclk        (fab_clk),
    .rrst        (fab_rst),
    .r_other_rst (comp_rst_at_fab),
    .stx_valid   (stx_valid),
    .stx_data    (stx_data),
    .stx_ready   (stx_ready),
    .mem_wen     (qmem_wen),
    .mem_waddr   (qmem_waddr),
    .mem_wdata   (qmem_wdata),
    .mem_ren     (qmem_ren),
    .mem_raddr   (qmem_raddr),
    .mem_rdata   (qmem_rdata)
  );

  stx_sram_queue u_sram_queue (
    .wclk      (comp_clk),
    .rclk      (fab_clk),
    .scan_mode (scan_mode),
    .wen       (qmem_wen),
    .waddr     (qmem_waddr),
    .wdata     (qmem_wdata),
    .ren       (qmem_ren),
    .raddr     (qmem_raddr),
    .rdata     (qmem_rdata)
  );

endmodule
