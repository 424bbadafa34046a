// ============================================================================
// stx_tile_csa.sv: carry-save reduction of rows to two
// ============================================================================

module stx_tile_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8,
  parameter int ONES  = 0
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  // 3:2 groups in the first levels, which number the free carry bits
  function automatic int groups_through(int levels);
    int groups;
    groups = 0;
    for (int level = 0; level < levels; level++) begin
      groups += rows_after(level) / 3;
    end
    return groups;
  endfunction

  localparam int LEVELS = level_count();

  // ---- reduction levels ----------------------------------------------------
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);

    logic [COUNT-1:0][WIDTH-1:0] row;

    if (l == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      localparam int FIRST    = groups_through(l - 1);

      // Bit 0 of a carry row is free. The first ONES groups put a 1 there,
      // which adds the +1 of negated operands without another row.
      always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
          row[2*g]   = g_level[l-1].row[3*g] ^ g_level[l-1].row[3*g+1] ^ g_level[l-1].row[3*g+2];
          row[2*g+1] = ((g_level[l-1].row[3*g] & g_level[l-1].row[3*g+1])
                      | (g_level[l-1].row[3*g] & g_level[l-1].row[3*g+2])
                      | (g_level[l-1].row[3*g+1] & g_level[l-1].row[3*g+2])) << 1;
          row[2*g+1][0] = (FIRST + g < ONES);
        end
        for (int r = 3 * GROUPS; r < PREVIOUS; r++) begin
          row[r-GROUPS] = g_level[l-1].row[r];
        end
      end
    end
  end

  // ---- result rows ---------------------------------------------------------
  assign sum = g_level[LEVELS].row[0];

  if (ROWS > 1) begin : g_carry
    assign carry = g_level[LEVELS].row[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
