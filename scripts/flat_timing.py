#!/usr/bin/env python3
# ==========================================================================
# flat_timing.py: flat timing sessions, summary table and verdict
# ==========================================================================
"""Run from the project's root as: python3 scripts/flat_timing.py [options]

Each corner and mode is timed in a session of its own: the top with every
tile copy flat, and the tile alone for comparison. Exit status 0 means that
every check passed on the final files. A development run (--development)
always exits with 1.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPT   = "scripts/flat_timing.tcl"
ESTIMATE = "scripts/flat_timing_estimate.tcl"
THREADS  = 4
TIMEOUT  = 3600

# Warnings that a clean session prints: black boxes for filler and tap
# cells, which flat_timing.tcl counts and checks by name.
ALLOWED_WARNING = re.compile(r"^Warning 198: .* module (FILLER|TAPCELL|DECAP)\S* not found\. Creating black box")
MESSAGE         = re.compile(r"^(Error|Warning)\b|^\[(ERROR|WARNING) ")


def option(name, default):
    return os.environ.get(name, default)


def parse():
    parser = argparse.ArgumentParser(description="Flat timing of the top with its tile copies.")
    parser.add_argument("--top-netlist", default=option("FLAT_TOP_NETLIST", "build/stx_top/final/final.v"))
    parser.add_argument("--top-spef", default=option("FLAT_TOP_SPEF", "build/stx_top/final/final.spef"),
                        help="one file for every corner, or a name holding {corner}")
    parser.add_argument("--tile-netlist", default=option("FLAT_TILE_NETLIST", "build/stx_tile/final/final.v"))
    parser.add_argument("--tile-spef", default=option("FLAT_TILE_SPEF", "build/stx_tile/7_eco.spef"),
                        help="one file for every corner, or a name holding {corner}")
    parser.add_argument("--tile-odb", default=option("FLAT_TILE_ODB", "build/stx_tile/7_eco.odb"),
                        help="written out as the tile netlist when that file is missing")
    parser.add_argument("--out", default=option("FLAT_OUT", "build/flat_timing"))
    parser.add_argument("--corners", nargs="+", default=option("FLAT_CORNERS", "slow fast").split())
    parser.add_argument("--modes", nargs="+", default=option("FLAT_MODES", "func shift").split())
    parser.add_argument("--scopes", nargs="+", default=option("FLAT_SCOPES", "flat tile").split(),
                        help="flat: the top with its tile copies; tile: the tile alone")
    parser.add_argument("--jobs", type=int, default=int(option("FLAT_JOBS", "2")),
                        help=f"sessions at once; they share {THREADS} threads")
    parser.add_argument("--period-scale", default=option("FLAT_PERIOD_SCALE", "1"),
                        help="scales every clock period, to show a failing run")
    parser.add_argument("--development", action="store_true",
                        default=option("FLAT_DEVELOPMENT", "0") == "1",
                        help="time the placed top with estimated parasitics; never a sign-off result")
    parser.add_argument("--top-odb", default=option("FLAT_TOP_ODB", "build/stx_top/5_place.odb"),
                        help="placed top for --development")
    arguments = parser.parse_args()
    if arguments.jobs < 1 or arguments.jobs > THREADS:
        parser.error(f"--jobs must lie between 1 and {THREADS}")
    for corner in arguments.corners:
        if corner not in ("slow", "fast"):
            parser.error(f"unknown corner {corner}")
    for scope in arguments.scopes:
        if scope not in ("flat", "tile"):
            parser.error(f"unknown scope {scope}")
    for mode in arguments.modes:
        if mode not in ("func", "shift"):
            parser.error(f"unknown mode {mode}")
    return arguments


def run(command, log, environment):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                  env=environment, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"flat_timing: timed out after {TIMEOUT} s\n")
            return -1


# ==========================================================================
# Inputs written by OpenROAD
# ==========================================================================

def write_tile_netlist(arguments, folder):
    netlist = os.path.join(folder, "stx_tile.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {arguments.tile_odb}\nwrite_verilog {netlist}\n")
    status = run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", script],
                 os.path.join(folder, "write_netlist.log"), dict(os.environ))
    return netlist if status == 0 and os.path.isfile(netlist) else None


def estimate_top(arguments, folder):
    environment = dict(os.environ, FLAT_TOP_ODB=arguments.top_odb, FLAT_ESTIMATE_DIR=folder,
                       TOP_BUILD="build/stx_top")
    status = run(["openroad", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", ESTIMATE],
                 os.path.join(folder, "estimate.log"), environment)
    netlist = os.path.join(folder, "stx_top.v")
    spef = os.path.join(folder, "stx_top_{corner}.spef")
    found = status == 0 and all(os.path.isfile(spef.format(corner=corner)) for corner in ("slow", "fast"))
    return (netlist, spef) if found and os.path.isfile(netlist) else (None, None)


# ==========================================================================
# Sessions
# ==========================================================================

def session(arguments, scope, mode, corner, threads):
    folder = os.path.join(arguments.out, scope, mode, corner)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    environment = dict(os.environ,
                       FLAT_SCOPE=scope, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_REPORTS=folder,
                       FLAT_TOP_NETLIST=arguments.top_netlist,
                       FLAT_TOP_SPEF=arguments.top_spef.format(corner=corner),
                       FLAT_TILE_NETLIST=arguments.tile_netlist,
                       FLAT_TILE_SPEF=arguments.tile_spef.format(corner=corner),
                       FLAT_PERIOD_SCALE=arguments.period_scale,
                       FLAT_IDEAL_CLOCKS="1" if arguments.development else "0")
    started = time.time()
    log = os.path.join(folder, "sta.log")
    status = run(["sta", "-threads", str(threads), "-no_init", "-no_splash", "-exit", SCRIPT], log, environment)
    return judge(scope, mode, corner, folder, log, status, time.time() - started)


def judge(scope, mode, corner, folder, log, status, seconds):
    result = {"scope": scope, "mode": mode, "corner": corner, "seconds": seconds,
              "failures": [], "groups": [], "boundary": {}, "tiles": {}, "notes": {}}
    with open(log, errors="replace") as handle:
        messages = [line.rstrip() for line in handle if MESSAGE.match(line)]
    for line in messages:
        if not ALLOWED_WARNING.match(line):
            result["failures"].append(f"log: {line[:160]}")

    ended = False
    summary = os.path.join(folder, "summary.tsv")
    if os.path.isfile(summary):
        with open(summary) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                key = words[0]
                if key == "fail":
                    result["failures"].append(f"{words[1]}: {words[2]}")
                elif key == "group":
                    result["groups"].append(words[1:])
                elif key == "boundary":
                    result["boundary"][(words[1], words[2])] = words[3:]
                elif key == "tile_internal":
                    result["tiles"].setdefault(words[1], []).append((float(words[3]), words[2]))
                elif key == "end":
                    ended = True
                else:
                    result["notes"][key] = words[1:]
    if not ended:
        result["failures"].append(f"session ended early (exit status {status}); see {log}")
    elif status != 0 and not result["failures"]:
        result["failures"].append(f"exit status {status} without a recorded failure; see {log}")
    if not ended or any(failure.startswith(("input:", "view:", "tiles:")) for failure in result["failures"]):
        return result
    for key in ("unannotated", "constraint_problems", "slew"):
        if key not in result["notes"]:
            result["failures"].append(f"no {key} record")
    for check in ("setup", "hold"):
        if not any(group[0] == check for group in result["groups"]):
            result["failures"].append(f"no {check} figures")
        if (check, "internal") not in result["boundary"]:
            result["failures"].append(f"no boundary figures for {check}")
        if scope == "flat" and check not in result["tiles"]:
            result["failures"].append(f"no tile-internal figures for {check}")
    return result


# ==========================================================================
# Summary
# ==========================================================================

def figure(value):
    return f"{'-':>9}" if value in (None, "-") else f"{float(value):9.1f}"


def table(results, arguments):
    lines = []
    lines.append("Worst slack and total negative slack (ps) by path group")
    lines.append("")
    lines.append(f"{'scope':6} {'mode':6} {'corner':6} {'check':6} {'group':12} {'worst':>9} {'total':>9}")
    for result in results:
        for check, group, worst, total in result["groups"]:
            lines.append(f"{result['scope']:6} {result['mode']:6} {result['corner']:6} {check:6} {group:12} "
                         f"{figure(worst)} {figure(total)}")

    lines.append("")
    lines.append("Worst slack (ps) by where the path runs: inside one tile, into a tile, out of a tile, top only")
    lines.append("")
    lines.append(f"{'scope':6} {'mode':6} {'corner':6} {'check':6} {'internal':>9} {'into':>9} {'out':>9} {'top':>9}")
    for result in results:
        for check in ("setup", "hold"):
            cells = [figure(result["boundary"].get((check, kind), ["0", "-"])[1])
                     for kind in ("internal", "into", "out", "top")]
            lines.append(f"{result['scope']:6} {result['mode']:6} {result['corner']:6} {check:6} " + " ".join(cells))

    lines.append("")
    lines.append("Tile-internal worst slack (ps), alone and in the flat top (worst copy)")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'check':6} {'alone':>9} {'flat':>9} {'change':>9}  copy")
    alone = {(r["mode"], r["corner"]): r for r in results if r["scope"] == "tile"}
    for result in results:
        if result["scope"] != "flat":
            continue
        for check in ("setup", "hold"):
            copies = result["tiles"].get(check)
            single = alone.get((result["mode"], result["corner"]))
            before = single["boundary"].get((check, "internal"), ["0", "-"])[1] if single else "-"
            if not copies:
                lines.append(f"{result['mode']:6} {result['corner']:6} {check:6} {figure(before)} {figure(None)}")
                continue
            slack, copy = min(copies)
            change = "-" if before == "-" else f"{slack - float(before):9.1f}"
            lines.append(f"{result['mode']:6} {result['corner']:6} {check:6} {figure(before)} {figure(slack)} {change:>9}  {copy}")

    lines.append("")
    lines.append("Pins over their slew limit")
    lines.append("")
    for result in results:
        over = result["notes"].get("slew", ["-"])[0]
        lines.append(f"{result['scope']:6} {result['mode']:6} {result['corner']:6} {over:>9}")

    lines.append("")
    lines.append("Sessions")
    lines.append("")
    for result in results:
        verdict = "FAIL" if result["failures"] else "pass"
        lines.append(f"{result['scope']:6} {result['mode']:6} {result['corner']:6} {verdict:5} {result['seconds']:6.0f} s")
        for failure in result["failures"][:12]:
            lines.append(f"    {failure}")
        if len(result["failures"]) > 12:
            lines.append(f"    and {len(result['failures']) - 12} more")

    lines.append("")
    lines.append(f"top netlist   {arguments.top_netlist}")
    lines.append(f"top SPEF      {arguments.top_spef}")
    lines.append(f"tile netlist  {arguments.tile_netlist}")
    lines.append(f"tile SPEF     {arguments.tile_spef}")
    return lines


def main():
    arguments = parse()
    os.makedirs(arguments.out, exist_ok=True)
    problems = []

    if arguments.development and "flat" in arguments.scopes:
        print("flat_timing: DEVELOPMENT RUN: placed top, estimated parasitics, ideal clocks in the flat sessions. Not a sign-off result.")
        folder = os.path.join(arguments.out, "estimate")
        os.makedirs(folder, exist_ok=True)
        arguments.top_netlist, arguments.top_spef = estimate_top(arguments, folder)
        if not arguments.top_netlist:
            problems.append(f"the estimate from {arguments.top_odb} failed; see {folder}/estimate.log")

    if not os.path.isfile(arguments.tile_netlist) and os.path.isfile(arguments.tile_odb):
        folder = os.path.join(arguments.out, "tile_netlist")
        os.makedirs(folder, exist_ok=True)
        print(f"flat_timing: {arguments.tile_netlist} is missing; writing one from {arguments.tile_odb}")
        arguments.tile_netlist = write_tile_netlist(arguments, folder) or arguments.tile_netlist

    results = []
    if not problems:
        jobs = [(scope, mode, corner) for scope in arguments.scopes for mode in arguments.modes for corner in arguments.corners]
        threads = THREADS // arguments.jobs
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(session, arguments, scope, mode, corner, threads) for scope, mode, corner in jobs]
            results = [future.result() for future in futures]

    lines = table(results, arguments) if results else []
    lines += [f"flat_timing: FAIL {problem}" for problem in problems]
    failed = bool(problems) or any(result["failures"] for result in results)
    partial = (set(arguments.scopes) != {"flat", "tile"} or set(arguments.corners) != {"slow", "fast"}
               or set(arguments.modes) != {"func", "shift"} or arguments.period_scale not in ("1", "1.0"))
    if arguments.development:
        lines.append("flat_timing: DEVELOPMENT RUN, not a sign-off result")
    if failed:
        verdict = "FLAT TIMING FAIL"
    elif arguments.development:
        verdict = "FLAT TIMING DEVELOPMENT (exit 1)"
    elif partial:
        verdict = "FLAT TIMING PARTIAL (exit 1): some scopes, corners or modes left out, or periods scaled"
    else:
        verdict = "FLAT TIMING PASS"
    lines.append(verdict)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "FLAT TIMING PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
