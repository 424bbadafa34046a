#!/usr/bin/env python3
# ==========================================================================
# wire_rc.py: wire R and C per micron of net outline
# ==========================================================================
"""Compare the parasitics of several SPEF files net by net.

    wire_rc.py NETS.tsv NAME=FILE.spef [NAME=FILE.spef ...]

NETS.tsv (from flow/stx_top/wires.tcl) gives each signal and clock net's
outline (half perimeter of its pins' box). For every SPEF the table gives, by
outline length, the median capacitance and resistance per micron of
outline, which is what set_wire_rc needs for the placement estimate to
match that file.
"""

import re
import statistics
import sys

BINS = [(0, 20), (20, 50), (50, 100), (100, 200), (200, 400), (400, 1e9)]
UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


def read_spef(path):
    names = {}
    nets = {}
    cap_scale = 1.0
    res_scale = 1.0
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1]
            elif key == "*D_NET":
                section = "net"
                name = names.get(words[1], words[1]).replace("\\", "")
                current = [float(words[2]) * cap_scale, 0.0]
                nets[name] = current
            elif key == "*RES":
                section = "res"
            elif key in ("*CAP", "*CONN"):
                section = key
            elif key == "*END":
                section = None
                current = None
            elif section == "res" and current is not None and len(words) == 4:
                current[1] += float(words[3]) * res_scale
    if not nets:
        raise SystemExit(f"wire_rc: no net in {path}")
    return nets


def main(arguments):
    if len(arguments) < 2 or any("=" not in item for item in arguments[1:]):
        raise SystemExit(__doc__.strip())
    outlines = {}
    with open(arguments[0]) as table:
        header = table.readline().split()
        if header != ["net", "kind", "pins", "hpwl_um"]:
            raise SystemExit(f"wire_rc: unexpected header in {arguments[0]}")
        for line in table:
            name, kind, pins, length = line.rstrip("\n").split("\t")
            outlines[name.replace("\\", "")] = (kind, float(length))
    files = [item.split("=", 1) for item in arguments[1:]]
    data = {label: read_spef(path) for label, path in files}

    for kind in ("signal", "clock"):
        print(f"{kind} nets")
        print_table(kind, outlines, files, data)
    missing = {label: sum(1 for name in outlines if name not in data[label]) for label, _ in files}
    print("nets of the outline table missing from each file: " +
          ", ".join(f"{label} {value}" for label, value in missing.items()))


def print_table(kind, outlines, files, data):
    print("outline um   nets  " + "  ".join(f"{label:>22}" for label, _ in files))
    print("                   " + "  ".join(f"{'C fF/um':>10} {'R ohm/um':>11}" for _ in files))
    for low, high in BINS:
        row = []
        count = 0
        for label, _ in files:
            caps = []
            resistances = []
            for name, (net_kind, length) in outlines.items():
                if net_kind != kind or not low <= length < high or length < 1.0:
                    continue
                if name not in data[label]:
                    continue
                cap, res = data[label][name]
                caps.append(cap / length)
                resistances.append(res * 1e3 / length)
            count = max(count, len(caps))
            if caps:
                row.append(f"{statistics.median(caps):10.3f} {statistics.median(resistances):11.2f}")
            else:
                row.append(f"{'-':>10} {'-':>11}")
        top = "inf" if high > 1e8 else f"{high:.0f}"
        print(f"{low:>4.0f}-{top:<6} {count:6d}  " + "  ".join(row))


if __name__ == "__main__":
    main(sys.argv[1:])
