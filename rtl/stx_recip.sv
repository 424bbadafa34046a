// ============================================================================
// stx_recip.sv: rounded reciprocal table, 65536 / N
// ============================================================================

module stx_recip (
  input  logic [8:0]  count,
  output logic [16:0] recip
);

  typedef logic [16:0] table_t [0:256];

  function automatic table_t fill_table();
    table_t values;
    values[0] = 17'd0;
    for (int n = 1; n <= 256; n++) begin
      values[n] = 17'((65536 + n / 2) / n);
    end
    return values;
  endfunction

  localparam table_t TABLE = fill_table();

  // Counts above 256 do not occur; they read the entry of 256.
  assign recip = (count > 9'd256) ? TABLE[256] : TABLE[count];

endmodule
