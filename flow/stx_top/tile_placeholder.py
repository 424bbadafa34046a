#!/usr/bin/env python3
# ==========================================================================
# tile_placeholder.py: stand-in stx_tile views from the RTL ports
# ==========================================================================
"""Write a LEF abstract and a Liberty view of stx_tile with the planned
outline and the ports of rtl/stx_tile.sv, for bring-up of the top before
the tile has been placed. The Liberty view has pins and no arcs.

    python3 flow/stx_top/tile_placeholder.py OUTPUT_DIR
"""

import os
import re
import sys

WIDTH = 103.68
HEIGHT = 69.12

# Pins on the west edge, M4 two tracks apart; M6 straps as in the tile's
# own grid (flow/stx_tile/pdn.tcl), offset from its 1.08 um core margin
PIN_PITCH = 0.096
PIN_START = 2.028
STRAP_PITCH = 12.96
STRAP_OFFSET = 2.16
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096


def package_values(path):
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    with open(path) as handle:
        for name, expression in pattern.findall(handle.read()):
            values[name] = eval(expression, {"__builtins__": {}}, values)
    return values


def tile_ports(path, values):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+stx_tile\b.*?\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"tile_placeholder: no stx_tile port list in {path}")
    ports = []
    pattern = re.compile(r"(input|output)\s+logic\s*(\[([^:\]]+):([^\]]+)\])?\s*(\w+)")
    for direction, _, high, low, name in pattern.findall(header.group(1)):
        width = 1
        if high:
            width = eval(high, {"__builtins__": {}}, values) - eval(low, {"__builtins__": {}}, values) + 1
        ports.append((name, direction, width))
    return ports


def lef(ports):
    bits = []
    for name, direction, width in ports:
        names = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
        bits += [(bit, direction.upper()) for bit in names]
    if PIN_START + PIN_PITCH * len(bits) > HEIGHT - 1.0:
        raise SystemExit("tile_placeholder: the pins do not fit on the west edge")

    text = ["VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n",
            "MACRO stx_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN stx_tile 0 0 ;\n",
            f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;\n  SYMMETRY X Y ;\n"]
    for index, (name, direction) in enumerate(bits):
        y = PIN_START + index * PIN_PITCH
        text.append(f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n"
                    f"    PORT\n      LAYER M4 ;\n"
                    f"      RECT 0.000 {y - 0.012:.3f} 0.072 {y + 0.012:.3f} ;\n"
                    f"    END\n  END {name}\n")
    for net, use, first in (("VDD", "POWER", STRAP_OFFSET),
                            ("VSS", "GROUND", STRAP_OFFSET + STRAP_WIDTH + STRAP_SPACING)):
        text.append(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;\n")
        y = first
        while y + STRAP_WIDTH < HEIGHT:
            text.append(f"      RECT 0.000 {y:.3f} {WIDTH:.3f} {y + STRAP_WIDTH:.3f} ;\n")
            y += STRAP_PITCH
        text.append(f"    END\n  END {net}\n")
    text.append("  OBS\n")
    for layer in ("M1", "M2", "M3", "M5", "M6"):
        text.append(f"    LAYER {layer} ;\n      RECT 0 0 {WIDTH:.3f} {HEIGHT:.3f} ;\n")
    text.append(f"    LAYER M4 ;\n      RECT 0.200 0 {WIDTH:.3f} {HEIGHT:.3f} ;\n")
    text.append("  END\nEND stx_tile\n\nEND LIBRARY\n")
    return "".join(text)


def liberty(ports):
    widths = sorted({width for _, _, width in ports if width > 1})
    text = ["library (stx_tile_placeholder) {\n",
            "  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n",
            "  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n",
            "  capacitive_load_unit (1, ff) ;\n  pulling_resistance_unit : \"1kohm\" ;\n",
            "  leakage_power_unit : \"1nW\" ;\n  nom_process : 1 ;\n",
            "  nom_voltage : 0.63 ;\n  nom_temperature : 100 ;\n"]
    for width in widths:
        text.append(f"  type (bus{width}) {{\n    base_type : array ;\n    data_type : bit ;\n"
                    f"    bit_width : {width} ;\n    bit_from : {width - 1} ;\n    bit_to : 0 ;\n  }}\n")
    text.append(f"  cell (stx_tile) {{\n    area : {WIDTH * HEIGHT:.4f} ;\n")
    text.append("    dont_use : true ;\n    dont_touch : true ;\n")
    for name, direction, width in ports:
        clock = "      clock : true ;\n" if name == "clk" else ""
        load = "      capacitance : 1.0 ;\n" if direction == "input" else ""
        if width == 1:
            text.append(f"    pin ({name}) {{\n      direction : {direction} ;\n{clock}{load}    }}\n")
        else:
            text.append(f"    bus ({name}) {{\n      bus_type : bus{width} ;\n"
                        f"      direction : {direction} ;\n{load}    }}\n")
    text.append("  }\n}\n")
    return "".join(text)


def main(folder):
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
    values = package_values(os.path.join(root, "rtl", "stx_pkg.sv"))
    ports = tile_ports(os.path.join(root, "rtl", "stx_tile.sv"), values)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stx_tile.lef"), "w") as handle:
        handle.write(lef(ports))
    with open(os.path.join(folder, "stx_tile.lib"), "w") as handle:
        handle.write(liberty(ports))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__.strip())
    main(sys.argv[1])
