// ============================================================================
// hub_tb_pkg.sv: prefix contents and data costs of the hub bench
// ============================================================================

package hub_tb_pkg;

  import stx_pkg::*;

  function automatic logic [31:0] mix(input logic [31:0] x);
    logic [31:0] h;
    h = x ^ (x >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // P[r] of column tag: row in [8:0], tag in [16:9], the rest pseudo-random
  function automatic logic [ENTRY_W-1:0] prefix_entry(input int tag, input int row);
    logic [ENTRY_W-1:0] entry;
    for (int i = 0; i < (ENTRY_W + 31) / 32; i++) begin
      logic [31:0] word;
      word = mix(32'(tag * 4099 + row * 37 + i * 1000003));
      for (int b = 0; b < 32; b++) begin
        if (i * 32 + b < ENTRY_W) begin
          entry[i*32 + b] = word[b];
        end
      end
    end
    entry[8:0]  = 9'(row);
    entry[16:9] = 8'(tag);
    return entry;
  endfunction

  function automatic int row_of(input logic [ENTRY_W-1:0] entry);
    return int'(entry[8:0]);
  endfunction

  function automatic int tag_of(input logic [ENTRY_W-1:0] entry);
    return int'(entry[16:9]);
  endfunction

  // Data cost D_c(u, v); the mode follows the tag so that some columns tie a lot
  function automatic logic [COST_W-1:0] data_cost(input int tag, input int u, input int v, input int c);
    logic [31:0] h;
    h = mix(32'(tag * 65537 + u * 257 + v * 7 + c * 1000033));
    case (tag % 5)
      0:       return COST_W'(h[11:0]);
      1:       return COST_W'({h[1:0], 8'd0});
      2:       return h[19:0];
      3:       return '0;
      default: return COST_W'(h[15:0]);
    endcase
  endfunction

endpackage
