#!/usr/bin/env python3
# ==========================================================================
# ir_sum.py: static drop of both levels added by rail
# ==========================================================================
"""The tile's rails hang from the top's, so the drops add. Each level's
figure is read from the ir check of its sign-off report."""

import argparse
import json
import re
import sys

ITEM = re.compile(r"^drop/(\w+)$")
TEXT = re.compile(r"^([0-9.]+) %")


def fail(message):
    print(f"ir-sum: FAIL: {message}")
    sys.exit(1)


def drops(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{level} report {path} cannot be read ({error})")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{level} report {path} has no ir check")
    if check.get("status") in (None, "not run", "error"):
        fail(f"{level} ir check did not run ({check.get('status')})")
    rails = {}
    for item in check.get("items", []):
        match = ITEM.match(item.get("name", ""))
        if not match:
            continue
        figure = TEXT.match(item.get("text", ""))
        if not figure:
            fail(f"{level} item {item['name']} has no drop in '{item.get('text')}'")
        rails[match.group(1)] = float(figure.group(1))
    if not rails:
        fail(f"{level} ir check gives no drop by rail")
    return rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="tile sign-off report.json")
    parser.add_argument("--top", required=True, help="top sign-off report.json")
    parser.add_argument("--limit", type=float, default=2.0)
    parser.add_argument("--tile-limit", type=float, default=0.5)
    parser.add_argument("--top-limit", type=float, default=1.5)
    args = parser.parse_args()

    tile = drops(args.tile, "tile")
    top = drops(args.top, "top")
    if set(tile) != set(top):
        fail(f"rails differ: tile {sorted(tile)}, top {sorted(top)}")

    failed = False
    print(f"{'rail':6} {'top %':>8} {'tile %':>8} {'sum %':>8}  verdict")
    for rail in sorted(tile):
        total = top[rail] + tile[rail]
        misses = []
        if top[rail] > args.top_limit:
            misses.append(f"top over {args.top_limit}")
        if tile[rail] > args.tile_limit:
            misses.append(f"tile over {args.tile_limit}")
        if total > args.limit:
            misses.append(f"sum over {args.limit}")
        failed = failed or bool(misses)
        verdict = ", ".join(misses) if misses else "pass"
        print(f"{rail:6} {top[rail]:8.3f} {tile[rail]:8.3f} {total:8.3f}  {verdict}")
    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
