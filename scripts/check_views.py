#!/usr/bin/env python3
# ==========================================================================
# check_views.py: hand-off views of stx_top read back
# ==========================================================================
"""Run from the project's root as:

    python3 scripts/check_views.py --views build/views --work build/views_work \\
        --tile-views build/stx_tile/views [--only link pins sdc liberty]

Exit status 0 means that every check asked for passed.
"""

import argparse
import os
import re
import subprocess
import sys
import time

TIMEOUT = 3600

# The Liberty view against the netlist with its SPEF, port by port.
# write_timing_model leaves the derates out, so the view is held to the
# netlist timed without them, and its distance from the sign-off figures
# (with them) is printed for each kind of port check. The view's input
# constraints are scalars taken at the slew of the BUFx4 port driver and
# its output delays come from tables of seven loads, so a faithful view
# stays within 2 ps, far below any port budget.
LIBERTY_TOLERANCE_PS = 2.0

# The standalone SDC against the sourced original, figure by figure.
SDC_TOLERANCE_PS = 0.1

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_case_analysis",
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
    "set_driving_cell", "set_input_transition", "set_load", "set_timing_derate",
    "set_input_delay", "set_output_delay", "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
GENERATOR = "scripts/expand_sdc.tcl"


def parse():
    parser = argparse.ArgumentParser(description="Read the hand-off views of stx_top back.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True, help="the build's work folder; checks write to its check/")
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--original", help="folder of the original SDC figures (default WORK/sdc)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--only", nargs="+", default=["link", "pins", "sdc", "liberty"],
                        choices=["link", "pins", "sdc", "liberty"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"],
                        choices=["slow", "typical", "fast"])
    parser.add_argument("--label", default="good", help="names this run's folder under WORK/check")
    return parser.parse_args()


def run(command, log, environment=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, **(environment or {})), timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"check_views: timed out after {TIMEOUT} s\n")
            status = -1
    with open(log, errors="replace") as handle:
        text = handle.read()
    return status, text


def tool_errors(text):
    return [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]


# ==========================================================================
# Netlist and abstract
# ==========================================================================

def netlist_ports(path):
    """Ports of module stx_top, bit by bit, with their directions."""
    ports = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if re.match(r"\s*module\s+stx_top\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule|\w+\s+\S+\s*\()", line) and ports:
                break
    return ports


def lef_macro(path):
    """Size, pins and obstruction layers of the one macro in a LEF."""
    macro = {"name": None, "size": None, "pins": {}, "obs": set()}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "layers": set()}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "pin":
                    pin["layers"].add(layer)
                elif section == "obs":
                    macro["obs"].add(layer)
            elif words[0] == "END" and len(words) == 2 and section == "pin":
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
    return macro


def metal_level(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) if match else None


def wrapper(ports, path):
    buses = {}
    for name, direction in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"module stx_views_wrapper ({', '.join(sorted(buses))});"]
    for base, (direction, bits) in sorted(buses.items()):
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines.append(f"  stx_top u_top ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_link(arguments, folder):
    faults = []
    netlist = os.path.join(arguments.views, "stx_top.v")
    lef = os.path.join(arguments.views, "stx_top.lef")
    for path in (netlist, lef, os.path.join(arguments.tile_views, "stx_tile.lef")):
        if not os.path.isfile(path):
            return [f"{path} is missing"]

    ports = netlist_ports(netlist)
    macro = lef_macro(lef)
    if not ports:
        faults.append(f"{netlist}: no ports of stx_top found")
    if macro["name"] != "stx_top" or macro["size"] is None:
        faults.append(f"{lef}: no macro stx_top with a size")

    # ---- pins against ports
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        faults.append(f"port {name} of the netlist has no pin in the abstract")
    for name in sorted(set(signal) - set(ports)):
        faults.append(f"pin {name} of the abstract is no port of the netlist")
    for name in sorted(set(ports) & set(signal)):
        if signal[name]["direction"] != ports[name].upper():
            faults.append(f"pin {name}: {signal[name]['direction']} in the abstract, {ports[name]} in the netlist")

    # ---- supply pins and obstructions
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"no {use} pin {name}")
        elif not {"M8", "M9"} <= pin["layers"]:
            faults.append(f"{name} has pins on {', '.join(sorted(pin['layers']))}, not on M8 and M9")
    high = sorted(layer for layer in macro["obs"] if (metal_level(layer) or 0) > 7 or
                  (layer.startswith("V") and (metal_level(layer) or 0) >= 7))
    if high:
        faults.append(f"obstructions above M7: {', '.join(high)}")
    missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in macro["obs"]]
    if missing:
        faults.append(f"no obstruction on {', '.join(missing)}")

    # ---- OpenROAD
    environment = {"VIEWS_OUT": arguments.views, "VIEWS_TILE_VIEWS": arguments.tile_views,
                   "VIEWS_WRAPPER": os.path.join(folder, "wrapper.v")}
    wrapper(ports, environment["VIEWS_WRAPPER"])
    command = ["nice", "openroad", "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit",
               "flow/views/link.tcl"]
    status, text = run(command, os.path.join(folder, "link_netlist.log"), dict(environment, VIEWS_LINK="netlist"))
    found = re.search(r"^link: top stx_top instances (\d+) ports (\d+)", text, re.M)
    tiles = re.search(r"^link: master stx_tile instances (\d+)", text, re.M)
    if status != 0 or tool_errors(text) or not found:
        faults.append(f"the netlist did not link (exit {status}); see {folder}/link_netlist.log")
    else:
        print(f"check_views: netlist links, {found.group(1)} instances, {found.group(2)} ports")
        if not tiles or tiles.group(1) != "8":
            faults.append(f"netlist: {tiles.group(1) if tiles else 0} tile instances, 8 expected")

    status, text = run(command, os.path.join(folder, "link_abstract.log"), dict(environment, VIEWS_LINK="abstract"))
    found = re.search(r"^link: abstract pins connected (\d+) open (\d+)", text, re.M)
    if status != 0 or tool_errors(text) or not found:
        faults.append(f"the abstract did not link in a wrapper (exit {status}); see {folder}/link_abstract.log")
    else:
        print(f"check_views: abstract links in a wrapper, {found.group(1)} pins connected, {found.group(2)} open")
        if found.group(2) != "0" or int(found.group(1)) != len(ports):
            faults.append(f"abstract in the wrapper: {found.group(1)} pins connected, "
                          f"{found.group(2)} open, {len(ports)} ports")
    return faults


# ==========================================================================
# Pin order
# ==========================================================================

def check_pins(arguments, folder):
    tech = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    command = ["python3", "scripts/check_pins.py", "--tech", tech,
               os.path.join(arguments.views, "stx_top.lef"), "flow/pin_order.txt"]
    status, text = run(command, os.path.join(folder, "pins.log"))
    print("\n".join("    " + line for line in text.splitlines()[1:]))
    if status != 0 or "check_pins: PASS" not in text:
        return [f"pin order (exit {status}); see {folder}/pins.log"]
    return []


# ==========================================================================
# Standalone SDC
# ==========================================================================

def read_figures(path):
    figures = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words == ["end"]:
                ended = True
            elif len(words) >= 2:
                figures[tuple(words[:-1])] = words[-1]
    if not ended:
        raise RuntimeError(f"{path} ends early")
    return figures


def compare(reference, found, tolerance):
    """Faults and the largest difference between two figure tables."""
    faults = []
    largest = 0.0
    for key in sorted(set(reference) | set(found)):
        name = " ".join(key)
        if key not in found:
            faults.append(f"{name}: missing")
            continue
        if key not in reference:
            faults.append(f"{name}: {found[key]} where the reference has no figure")
            continue
        before, after = reference[key], found[key]
        if before == after:
            continue
        if "none" in (before, after):
            faults.append(f"{name}: {after} where the reference has {before}")
            continue
        try:
            difference = abs(float(before) - float(after))
        except ValueError:
            faults.append(f"{name}: {after} against {before}")
            continue
        largest = max(largest, difference)
        if difference > tolerance:
            faults.append(f"{name}: {after} ps against {before} ps")
    return faults, largest


def check_sdc(arguments, folder):
    faults = []
    original = arguments.original or os.path.join(arguments.work, "sdc")
    for mode in arguments.modes:
        path = os.path.join(arguments.views, f"stx_top.{mode}.sdc")
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
            continue

        # ---- text
        with open(path) as handle:
            text = handle.read()
        if f"Generated by {GENERATOR}" not in text:
            faults.append(f"{path}: no banner naming {GENERATOR}")
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in SDC_COMMANDS:
                faults.append(f"{path}:{number}: {words[0]} is no SDC command")
            elif re.search(r"\$(?![^{}]*\})|\[(expr|source|at_mean_arrival|mean_clock_arrival)\b", line):
                faults.append(f"{path}:{number}: a variable or procedure call")

        # ---- timing
        reference = os.path.join(original, f"{mode}_original.tsv")
        if not os.path.isfile(reference):
            faults.append(f"{reference} is missing (make views writes it)")
            continue
        figures = os.path.join(folder, f"sdc_{mode}.tsv")
        environment = {"VIEWS_TOP_NETLIST": os.path.join(arguments.views, "stx_top.v"),
                       "VIEWS_TOP_SPEF": os.path.join(arguments.views, "stx_top_slow.spef"),
                       "VIEWS_TILE_VIEWS": arguments.tile_views,
                       "VIEWS_SDC": path, "VIEWS_FIGURES": figures}
        command = ["nice", "sta", "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit",
                   "flow/views/sdc_figures.tcl"]
        started = time.time()
        status, log = run(command, os.path.join(folder, f"sdc_{mode}.log"), environment)
        if status != 0 or tool_errors(log) or not os.path.isfile(figures):
            faults.append(f"{mode}: the standalone file did not read alone (exit {status}); "
                          f"see {folder}/sdc_{mode}.log")
            continue
        try:
            before, after = read_figures(reference), read_figures(figures)
        except RuntimeError as error:
            faults.append(str(error))
            continue
        found, largest = compare(before, after, SDC_TOLERANCE_PS)
        worst = {key: after.get(key) for key in after if key[0] == "worst"}
        print(f"check_views: sdc {mode}: {len(after)} figures in {time.time() - started:.0f} s, "
              f"largest difference {largest:.4f} ps, worst slack "
              + ", ".join(f"{key[1]} {key[2]} {value}" for key, value in sorted(worst.items())))
        faults += [f"sdc {mode}: {fault}" for fault in found[:20]]
        if len(found) > 20:
            faults.append(f"sdc {mode}: and {len(found) - 20} more")
    return faults


# ==========================================================================
# Liberty
# ==========================================================================

def check_liberty(arguments, folder):
    faults = []
    netlist = os.path.join(arguments.views, "stx_top.v")
    spef = os.path.join(arguments.views, "stx_top_slow.spef")
    ports = netlist_ports(netlist) if os.path.isfile(netlist) else {}
    if not ports:
        return [f"{netlist}: no ports of stx_top found"]
    wrapper(ports, os.path.join(folder, "wrapper.v"))
    command = ["nice", "sta", "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit",
               "flow/views/boundary.tcl"]
    for corner in arguments.corners:
        library = os.path.join(arguments.views, f"stx_top_{corner}.lib")
        if not os.path.isfile(library):
            faults.append(f"{library} is missing")
            continue

        # The netlist's figures depend on the netlist, the SPEF and the
        # tile's view alone, so a run on a spoilt Liberty view reuses them.
        inputs = [netlist, spef, os.path.join(arguments.tile_views, f"stx_tile_{corner}.lib"),
                  "flow/views/boundary.tcl", "flow/views/load_top.tcl"]
        reference = os.path.join(arguments.work, "check", f"liberty_{corner}_netlist.tsv")
        stamp = reference + ".inputs"
        key = "\n".join(f"{os.path.realpath(path)} {os.path.getmtime(path) if os.path.exists(path) else 0}"
                        for path in inputs)
        fresh = (os.path.isfile(reference) and os.path.isfile(stamp) and open(stamp).read() == key)
        if not fresh:
            os.makedirs(os.path.dirname(reference), exist_ok=True)
            environment = {"VIEWS_CORNER": corner, "VIEWS_SCOPE": "netlist", "VIEWS_FIGURES": reference,
                           "VIEWS_TOP_NETLIST": netlist, "VIEWS_TOP_SPEF": spef,
                           "VIEWS_TILE_VIEWS": arguments.tile_views}
            log = os.path.join(os.path.dirname(reference), f"liberty_{corner}_netlist.log")
            status, text = run(command, log, environment)
            if status != 0 or tool_errors(text) or not os.path.isfile(reference):
                faults.append(f"{corner}: the netlist session failed (exit {status}); see {log}")
                continue
            with open(stamp, "w") as handle:
                handle.write(key)

        figures = os.path.join(folder, f"liberty_{corner}_view.tsv")
        environment = {"VIEWS_CORNER": corner, "VIEWS_SCOPE": "view", "VIEWS_FIGURES": figures,
                       "VIEWS_LIB": library, "VIEWS_WRAPPER": os.path.join(folder, "wrapper.v")}
        log = os.path.join(folder, f"liberty_{corner}_view.log")
        status, text = run(command, log, environment)
        if status != 0 or tool_errors(text) or not os.path.isfile(figures):
            faults.append(f"{corner}: the view did not load or time (exit {status}); see {log}")
            continue
        warnings = [line for line in text.splitlines() if line.startswith("Warning") and "stx_top" in line]
        faults += [f"{corner}: {line}" for line in warnings[:5]]
        try:
            netlist_figures, view_figures = read_figures(reference), read_figures(figures)
        except RuntimeError as error:
            faults.append(str(error))
            continue
        tables = {label: {key[1:]: value for key, value in table.items() if key[0] == label}
                  for label, table in (("signoff", netlist_figures), ("nominal", netlist_figures),
                                       ("view", view_figures))}
        if not tables["nominal"] or not tables["view"]:
            faults.append(f"{corner}: no port figures; see {log}")
            continue
        found, largest = compare(tables["nominal"], tables["view"], LIBERTY_TOLERANCE_PS)
        timed = sum(1 for value in tables["nominal"].values() if value != "none")
        print(f"check_views: liberty {corner}: {timed} port figures, largest difference from the "
              f"netlist without derates {largest:.2f} ps (tolerance {LIBERTY_TOLERANCE_PS} ps)")
        print(f"    {'check':12} {'ports':>5} {'view - netlist':>16} {'view - sign-off':>17}  (ps, worst port)")
        for kind, delay, name in (("from", "max", "input setup"), ("from", "min", "input hold"),
                                  ("to", "max", "output setup"), ("to", "min", "output hold")):
            keys = [key for key, value in tables["nominal"].items()
                    if key[:2] == (kind, delay) and value != "none" and tables["view"].get(key, "none") != "none"]
            if not keys:
                continue
            nominal = max((float(tables["view"][key]) - float(tables["nominal"][key]) for key in keys), key=abs)
            signoff = max(float(tables["view"][key]) - float(tables["signoff"][key]) for key in keys)
            print(f"    {name:12} {len(keys):5} {nominal:+16.2f} {signoff:+17.2f}")
        faults += [f"liberty {corner}: {fault}" for fault in found[:20]]
        if len(found) > 20:
            faults.append(f"liberty {corner}: and {len(found) - 20} more")
    return faults


def main():
    arguments = parse()
    folder = os.path.join(arguments.work, "check", arguments.label)
    os.makedirs(folder, exist_ok=True)
    checks = {"link": check_link, "pins": check_pins, "sdc": check_sdc, "liberty": check_liberty}
    failed = []
    for name in arguments.only:
        try:
            faults = checks[name](arguments, folder)
        except Exception as error:  # a check that cannot run fails
            faults = [f"could not run: {error}"]
        for fault in faults:
            print(f"check_views: FAIL {name}: {fault}")
        print(f"check_views: {name} {'FAIL' if faults else 'PASS'}")
        if faults:
            failed.append(name)
    verdict = "VIEWS CHECK FAIL" if failed else "VIEWS CHECK PASS"
    print(f"{verdict} ({' '.join(arguments.only)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
