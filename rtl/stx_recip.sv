// ============================================================================
// stx_recip.sv: rounded reciprocal table, 2^FRACTION / N
// ============================================================================

module stx_recip #(
  parameter int FRACTION = 16
) (
  input  logic [8:0]        count,
  output logic [FRACTION:0] recip
);

  typedef logic [FRACTION:0] table_t [0:256];

  function automatic table_t fill_table();
    table_t values;
    values[0] = '0;
    for (int n = 1; n <= 256; n++) begin
      values[n] = (FRACTION+1)'(((64'd1 << FRACTION) + 64'(n / 2)) / 64'(n));
    end
    return values;
  endfunction

  localparam table_t TABLE = fill_table();

  // Counts above 256 do not occur; they read the entry of 256.
  assign recip = (count > 9'd256) ? TABLE[256] : TABLE[count];

endmodule
