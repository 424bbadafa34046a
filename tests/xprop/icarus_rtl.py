# ============================================================================
# icarus_rtl.py: RTL copy rewritten for Icarus Verilog
# ============================================================================

import argparse
import pathlib
import re
import shutil
import sys

# Each rewrite keeps the logic and changes only a form that Icarus 13 does
# not elaborate. A rewrite whose text is gone from the RTL is reported and
# left out; the compile then shows whether the RTL still needs it.
REWRITES = [
    (
        "stx_tile.sv",
        "struct assignment pattern with member names",
        r"'\{first: iss_first, last: iss_last, mask: iss_mask, start: iss_start\}",
        "{iss_first, iss_last, iss_mask, iss_start}",
    ),
    (
        "stx_recip.sv",
        "unpacked array returned by a constant function",
        r"typedef logic \[FRACTION:0\] table_t \[0:256\];",
        "typedef logic [257*(FRACTION+1)-1:0] table_t;",
    ),
    (
        "stx_recip.sv",
        "unpacked array returned by a constant function",
        r"values\[0\] = '0;",
        "values = '0;",
    ),
    (
        "stx_recip.sv",
        "unpacked array returned by a constant function",
        r"values\[n\] = ",
        "values[n*(FRACTION+1) +: FRACTION+1] = ",
    ),
    (
        "stx_recip.sv",
        "unpacked array returned by a constant function",
        r"TABLE\[256\] : TABLE\[count\]",
        "TABLE[256*(FRACTION+1) +: FRACTION+1] : TABLE[count*(FRACTION+1) +: FRACTION+1]",
    ),
    (
        "stx_feeder.sv",
        "unpacked array parameter",
        r"  localparam field_table_t FIELD_LSB = '\{.*?\};\n",
        "  function automatic int field_lsb(input int f);\n"
        "    case (f)\n"
        "      CLASSES:     return COUNT_LSB;\n"
        "      CLASSES + 1: return DISP_LSB;\n"
        "      CLASSES + 2: return SQ_LSB;\n"
        "      CLASSES + 3: return GRES_LSB;\n"
        "      CLASSES + 4: return SRES_LSB;\n"
        "      default:     return SCORE_LSB + f*SCORE_SUM_W;\n"
        "    endcase\n"
        "  endfunction\n",
    ),
    (
        "stx_feeder.sv",
        "unpacked array parameter",
        r"  localparam field_table_t FIELD_W = '\{.*?\};\n",
        "  function automatic int field_w(input int f);\n"
        "    case (f)\n"
        "      CLASSES:     return COUNT_W;\n"
        "      CLASSES + 1: return DISP_W;\n"
        "      CLASSES + 2: return SQ_W;\n"
        "      CLASSES + 3: return RES_W;\n"
        "      CLASSES + 4: return RES_W;\n"
        "      default:     return SCORE_SUM_W;\n"
        "    endcase\n"
        "  endfunction\n",
    ),
    ("stx_feeder.sv", "unpacked array parameter", r"FIELD_LSB\[f\]", "field_lsb(f)"),
    ("stx_feeder.sv", "unpacked array parameter", r"FIELD_W\[f\]", "field_w(f)"),
    (
        "stx_feeder.sv",
        "output argument of a function",
        r"function automatic logic \[ENTRY_W-1:0\] add_low\(\n"
        r"    input  logic \[ENTRY_W-1:0\] a,\n"
        r"    input  logic \[ENTRY_W-1:0\] b,\n"
        r"    output logic \[FIELDS-1:0\]  carries\n"
        r"  \);\n",
        "function automatic logic [FIELDS+ENTRY_W-1:0] add_low(\n"
        "    input  logic [ENTRY_W-1:0] a,\n"
        "    input  logic [ENTRY_W-1:0] b\n"
        "  );\n"
        "    logic [FIELDS-1:0]  carries;\n",
    ),
    (
        "stx_feeder.sv",
        "output argument of a function",
        r"(carries\[f\] = total\[low_width\(f\)\];\n    end\n)    return sum;",
        r"\1    return {carries, sum};",
    ),
    (
        "stx_feeder.sv",
        "output argument of a function",
        r"low_next = add_low\(low_base, low_delta, low_carries\);",
        "{low_carries, low_next} = add_low(low_base, low_delta);",
    ),
    (
        "stx_ahb.sv",
        "enumeration assigned from a conditional",
        r"state_next = br_err \? ERROR_FIRST : IDLE;",
        "state_next = state_t'(br_err ? ERROR_FIRST : IDLE);",
    ),
    (
        "stx_backtrack.sv",
        "enumeration assigned from a conditional",
        r"state <= \(next_start == 8'd0\) \? WALK_FINAL : WALK_READ;",
        "state <= walk_state_t'((next_start == 8'd0) ? WALK_FINAL : WALK_READ);",
    ),
    (
        "stx_hub_trans.sv",
        "whole unpacked array assigned at once",
        r"add_sum_q      <= sum_sat;\n"
        r"    add_top_cost_q <= top_pair_cost;\n"
        r"    add_top_odd_q  <= top_pair_odd;\n",
        "for (int p = 0; p < CLASSES; p++) begin\n"
        "      for (int b = 0; b < 3; b++) begin\n"
        "        add_sum_q[p][b] <= sum_sat[p][b];\n"
        "      end\n"
        "    end\n"
        "    for (int q = 0; q < 3; q++) begin\n"
        "      add_top_cost_q[q] <= top_pair_cost[q];\n"
        "      add_top_odd_q[q]  <= top_pair_odd[q];\n"
        "    end\n",
    ),
    (
        "stx_hub_trans.sv",
        "whole unpacked array assigned at once",
        r"pair_cost_q  <= pair_cost;\n    pair_odd_q   <= pair_odd;\n",
        "for (int q = 0; q < 3; q++) begin\n"
        "      for (int b = 0; b < 3; b++) begin\n"
        "        pair_cost_q[q][b] <= pair_cost[q][b];\n"
        "        pair_odd_q[q][b]  <= pair_odd[q][b];\n"
        "      end\n"
        "    end\n",
    ),
    (
        "stx_tile.sv",
        "member of an element of an unpacked array of structures",
        r"issue_t          issue_q \[1:STAGES\];",
        "issue_t [1:STAGES] issue_q;",
    ),
    (
        "stx_tile_csa.sv",
        "bit of a variable element of a packed array as target",
        r"\) << 1;\n          row\[2\*g\+1\]\[0\] = \(FIRST \+ g < ONES\);",
        ") << 1\n                     | WIDTH'(FIRST + g < ONES);",
    ),
    (
        "stx_tile_object.sv",
        "bit of a variable element of a packed array as target",
        r"square_rows\[i%FOLD\]\[2\*i\] = disparity\[i\];",
        "square_rows[i%FOLD] = square_rows[i%FOLD] | (SQUARE_W'(disparity[i]) << (2*i));",
    ),
    (
        "stx_tile_object.sv",
        "bit of a variable element of a packed array as target",
        r"square_rows\[i%FOLD\]\[i\+j\+1\] = disparity\[i\] & disparity\[j\];",
        "square_rows[i%FOLD] = square_rows[i%FOLD] | (SQUARE_W'(disparity[i] & disparity[j]) << (i+j+1));",
    ),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    if not args.rtl.is_dir():
        sys.exit(f"icarus_rtl: no RTL folder {args.rtl}")
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)

    sources = {}
    for path in sorted(args.rtl.glob("*.sv")):
        sources[path.name] = path.read_text()

    for name, reason, pattern, replacement in REWRITES:
        if name not in sources:
            sys.exit(f"icarus_rtl: {name} is not in {args.rtl}")
        text, count = re.subn(pattern, replacement, sources[name], flags=re.S)
        if count:
            sources[name] = text
            print(f"icarus_rtl: {name}: {reason} ({count} rewritten)")
        else:
            print(f"icarus_rtl: {name}: {reason}: text not found, left as is")

    for name, text in sources.items():
        (args.out / name).write_text(text)


if __name__ == "__main__":
    main()
