#!/usr/bin/env python3
# ==========================================================================
# check_vt.py: share of cells by threshold flavour
# ==========================================================================

import argparse
import os
import re
import shutil
import sys
from collections import Counter

FLAVOUR  = re.compile(r"_ASAP7_75t_(L|R|SL)$")
KIT_CELL = re.compile(r"_ASAP7_75t_[A-Za-z]+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES    = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class CheckError(Exception):
    pass


# ---- masters of a level
def masters_from_odb(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path}: no block in the database")
    return Counter(inst.getMaster().getName() for inst in chip.getBlock().getInsts())


def masters_from_verilog(path):
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


def masters_of(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    if path.endswith(".odb"):
        return masters_from_odb(path)
    if path.endswith(".v"):
        return masters_from_verilog(path)
    raise CheckError(f"{path}: neither .odb nor .v")


# ---- counts
def flavours(masters, path):
    counts = Counter()
    physical = 0
    others = Counter()
    for master, number in masters.items():
        if PHYSICAL.match(master):
            physical += number
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += number
        elif KIT_CELL.search(master):
            raise CheckError(f"{path}: {master} has no known threshold flavour")
        else:
            others[master] += number
    if sum(counts.values()) == 0:
        raise CheckError(f"{path}: no standard cell")
    return counts, physical, others


def share(counts, flavour):
    return 100.0 * counts[flavour] / sum(counts.values())


def report(label, counts, limit):
    total = sum(counts.values())
    parts = ", ".join(f"{NAMES[f]} {counts[f]} ({share(counts, f):.2f}%)" for f in ("L", "R", "SL"))
    verdict = "over" if share(counts, "SL") > limit else "within"
    print(f"check_vt: {label}: {total} cells: {parts}; SLVT {verdict} {limit:g}%")
    return share(counts, "SL") <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("--levels", action="append", default=[], metavar="MASTER=PATH",
                        help="a hardened block instantiated in the design, counted once per instance")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print("check_vt: standard cells only; tap, filler and decap cells and macros are not counted")
    masters = masters_of(args.design)
    counts, physical, others = flavours(masters, args.design)
    print(f"check_vt: {args.design}: {physical} tap, filler and decap cells left out")
    for master, number in sorted(others.items()):
        print(f"check_vt: {args.design}: {number} x {master} left out as a macro")
    passed = report(args.design, counts, args.limit)

    whole = Counter(counts)
    for entry in args.levels:
        if "=" not in entry:
            raise CheckError(f"--levels {entry}: expected MASTER=PATH")
        master, path = entry.split("=", 1)
        copies = others.pop(master, 0)
        if copies == 0:
            raise CheckError(f"{args.design}: no instance of {master}")
        level, _, level_others = flavours(masters_of(path), path)
        if level_others:
            raise CheckError(f"{path}: macros inside a level are not counted: {sorted(level_others)}")
        passed &= report(f"{path} ({master})", level, args.limit)
        for flavour, number in level.items():
            whole[flavour] += copies * number
        print(f"check_vt: {master}: {copies} instances")
    if args.levels:
        passed &= report("whole block", whole, args.limit)

    print("CHECK VT PASS" if passed else "CHECK VT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    wants_odb = any(arg.endswith(".odb") for arg in sys.argv[1:])
    if wants_odb:
        try:
            import odb  # noqa: F401
        except ImportError:
            openroad = shutil.which("openroad")
            if openroad is None:
                print("check_vt: FAIL: openroad not found")
                print("CHECK VT FAIL")
                sys.exit(1)
            os.execv(openroad, [openroad, "-python", "-exit", "-no_splash",
                                os.path.abspath(__file__), *sys.argv[1:]])
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_vt: FAIL: {error}")
        print("CHECK VT FAIL")
        sys.exit(1)
