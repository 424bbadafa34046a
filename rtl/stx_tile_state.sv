// ============================================================================
// stx_tile_state.sv: row-state store with write bypass
// ============================================================================

module stx_tile_state
  import stx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               rs_we,
  input  logic [WORD_W-1:0]  rs_index,
  input  logic [STATE_W-1:0] rs_data,
  input  logic [WORD_W-1:0]  read_index,
  input  logic [WORD_W-1:0]  add_index,
  output logic [STATE_W-1:0] held,
  output logic [STATE_W-1:0] fresh,
  output logic               use_fresh
);

  // ---- write port register -------------------------------------------------
  logic               write_valid;
  logic [WORD_W-1:0]  write_index;
  logic [STATE_W-1:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= rs_we;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= rs_index;
    write_data  <= rs_data;
  end

  // ---- entries, one clock gate each ----------------------------------------
  logic [WORDS-1:0][STATE_W-1:0] stored;

  for (genvar i = 0; i < WORDS; i++) begin : g_entry
    logic               entry_clk;
    logic [STATE_W-1:0] value;

    stx_icg u_gate (
      .clk  (clk),
      .en   (write_valid && (write_index == WORD_W'(i))),
      .se   (scan_en),
      .gclk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign stored[i] = value;
  end

  // ---- read one stage ahead of the add stage -------------------------------
  // The entry is written at the end of the cycle in which the write port
  // register holds it, so the read bypasses that register.
  always_ff @(posedge clk) begin
    if (write_valid && (write_index == read_index)) begin
      held <= write_data;
    end else begin
      held <= stored[read_index];
    end
  end

  // ---- bypass in the add stage ---------------------------------------------
  assign fresh     = write_data;
  assign use_fresh = write_valid && (write_index == add_index);

endmodule
