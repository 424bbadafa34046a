// ============================================================================
// stx_pkg.sv: sizes, formats and field offsets
// ============================================================================

package stx_pkg;

  // ---- column size ---------------------------------------------------------
  localparam int ROWS    = 256;
  localparam int ROW_W   = 8;
  localparam int WORDS   = ROWS / 8;
  localparam int WORD_W  = 5;
  localparam int BEATS   = ROWS / 2;
  localparam int TILES   = 8;
  localparam int CLASSES = 6;
  localparam int COL_W   = 10;

  // ---- costs ---------------------------------------------------------------
  localparam int          COST_W    = 20;
  localparam logic [19:0] COST_SAT  = 20'hFFFFE;
  localparam logic [19:0] COST_MASK = 20'hFFFFF;

  // ---- cell in one 64-bit half of a beat -----------------------------------
  localparam int CELL_DISP_LSB  = 0;
  localparam int CELL_VALID_BIT = 11;
  localparam int CELL_SCORE_LSB = 12;

  // ---- prefix entry P[r] ---------------------------------------------------
  localparam int SCORE_SUM_W = 13;
  localparam int COUNT_W     = 9;
  localparam int DISP_W      = 19;
  localparam int SQ_W        = 30;
  localparam int RES_W       = 16;

  localparam int SCORE_LSB = 0;
  localparam int COUNT_LSB = 78;
  localparam int DISP_LSB  = 87;
  localparam int SQ_LSB    = 106;
  localparam int GRES_LSB  = 136;
  localparam int SRES_LSB  = 152;
  localparam int ENTRY_W   = 168;
  localparam int PWORD_W   = ENTRY_W * TILES;

  // ---- candidate and row state ---------------------------------------------
  localparam int CAND_CLASS_W = COST_W + ROW_W;
  localparam int CAND_W       = CAND_CLASS_W * CLASSES;
  localparam int STATE_W      = COST_W * CLASSES;

  // ---- class kinds ---------------------------------------------------------
  localparam logic [1:0] KIND_GROUND = 2'd0;
  localparam logic [1:0] KIND_OBJECT = 2'd1;
  localparam logic [1:0] KIND_SKY    = 2'd2;

  // ---- settings bank -------------------------------------------------------
  localparam int PRIOR_W    = 20;
  localparam int TRANS_W    = 16;
  localparam int HMAX_W     = 9;
  localparam int SET_HMAX   = 0;
  localparam int SET_KIND   = 9;
  localparam int SET_START  = 21;
  localparam int SET_TRANS  = 141;
  localparam int SET_W      = 285;

  // ---- backtrack record ----------------------------------------------------
  localparam int REC_CLASS_W  = 11;
  localparam int REC_BEST_LSB = 66;
  localparam int REC_DISP_LSB = 69;
  localparam int REC_CNT_LSB  = 88;
  localparam int REC_W        = 128;

  // ---- stixel word ---------------------------------------------------------
  localparam int STX_START_LSB = 0;
  localparam int STX_END_LSB   = 8;
  localparam int STX_CLASS_LSB = 16;
  localparam int STX_MEAN_LSB  = 19;
  localparam int STX_COUNT_LSB = 30;
  localparam int STX_COL_LSB   = 39;
  localparam int STX_LAST_BIT  = 49;

  // ---- stream and test -----------------------------------------------------
  localparam int CREDITS     = 8;
  localparam int SCAN_CHAINS = 17;

endpackage
