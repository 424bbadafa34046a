#!/usr/bin/env python3
# ==========================================================================
# check_views.py: hand-off views of stx_top read back
# ==========================================================================
"""Run from the project's root as:

    python3 scripts/check_views.py --views build/views --work build/views_work \\
        --tile-views build/stx_tile/views [--only link pins sdc liberty] [--levels tile top]

Exit status 0 means that every check asked for passed.
"""

import argparse
import os
import re
import subprocess
import sys
import time

TIMEOUT = 3600

# The late and early Liberty views of each level against its netlist with
# the SPEF, port by port, both with the 5% derates. A view may show no
# more slack than the netlist. It may show up to 4 ps less, most of it on
# input hold, where the early view counts half of each input's wire into
# the pin's capacitance while the netlist's driver sees the wire through
# its resistance.
LIBERTY_OPTIMISM_PS  = 0.0
LIBERTY_PESSIMISM_PS = 4.0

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
    parser.add_argument("--tile-netlist", help="the tile's final netlist (default VIEWS/stx_tile.v)")
    parser.add_argument("--tile-spef", help="the tile's SPEF (default VIEWS/stx_tile_slow.spef)")
    parser.add_argument("--levels", nargs="+", default=["tile", "top"], choices=["tile", "top"],
                        help="whose Liberty views the liberty check reads")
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

def netlist_ports(path, module="stx_top"):
    """Ports of a module, bit by bit, with their directions."""
    ports = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if re.match(rf"\s*module\s+{module}\b", line):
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


def wrapper(ports, path, cell="stx_top", instance="u_top"):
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
    lines.append(f"  {cell} {instance} ({connections});")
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

def liberty_pins(path):
    """Pins of the one cell of a Liberty file: direction, limits and arcs."""
    pins = {}
    stack = []
    pin = None
    arc = None
    table = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            opened = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
            if opened:
                group, name = opened.groups()
                stack.append(group)
                if group == "pin":
                    pin = pins.setdefault(name, {"direction": None, "max_transition": None,
                                                 "max_capacitance": None, "arcs": []})
                elif group == "timing" and pin is not None:
                    arc = {"type": None, "related": None, "tables": {}}
                    pin["arcs"].append(arc)
                elif arc is not None:
                    table = arc["tables"].setdefault(group, {"index": [], "values": []})
                continue
            if line == "}":
                if not stack:
                    raise RuntimeError(f"{path}:{number}: unbalanced braces")
                group = stack.pop()
                if group == "pin":
                    pin = None
                elif group == "timing":
                    arc = None
                elif arc is not None:
                    table = None
                continue
            attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;?$', line)
            values = re.match(r'^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;?$', line)
            if values and table is not None:
                key = "index" if values.group(1) == "index_1" else "values"
                table[key] = [float(word) for word in values.group(2).split(",")]
            elif attribute and arc is not None and table is None:
                if attribute.group(1) == "timing_type":
                    arc["type"] = attribute.group(2)
                elif attribute.group(1) == "related_pin":
                    arc["related"] = attribute.group(2)
            elif attribute and pin is not None and arc is None:
                key, value = attribute.groups()
                if key == "direction":
                    pin["direction"] = value
                elif key in ("max_transition", "max_capacitance"):
                    pin[key] = float(value)
    if stack:
        raise RuntimeError(f"{path}: unbalanced braces")
    return pins


def check_liberty_text(late_path, early_path, ports):
    """Limits on every signal pin, check tables up to the input limit, and
    early clock-to-output arcs that are early."""
    faults = []
    late, early = liberty_pins(late_path), liberty_pins(early_path)
    limits = []
    split = 0
    scalar = set()
    for name in sorted(ports):
        if name not in late or name not in early:
            faults.append(f"{late_path}: no pin {name} in both views")
            continue
        for view, pins in (("late", late), ("early", early)):
            pin = pins[name]
            if ports[name] == "input" and pin["max_transition"] is None:
                faults.append(f"{view} view: input {name} has no max_transition")
            if ports[name] == "output" and pin["max_capacitance"] is None:
                faults.append(f"{view} view: output {name} has no max_capacitance")
            for arc in pin["arcs"]:
                if arc["type"] not in ("setup_rising", "hold_rising") or pin["max_transition"] is None:
                    continue
                tops = [max(table["index"]) for table in arc["tables"].values() if table["index"]]
                if not tops:
                    scalar.add(name)
                elif len(tops) != 2 or min(tops) < pin["max_transition"]:
                    faults.append(f"{view} view: {name} {arc['type']} does not reach its "
                                  f"max_transition of {pin['max_transition']:g} ps")
        pin = late[name]
        if pin["max_transition"] is not None and ports[name] == "input":
            limits.append((name, "max_transition", pin["max_transition"]))
        if pin["max_capacitance"] is not None and ports[name] == "output":
            limits.append((name, "max_capacitance", pin["max_capacitance"]))
        late_arcs = [arc for arc in late[name]["arcs"] if arc["type"] == "rising_edge"]
        early_arcs = [arc for arc in early[name]["arcs"] if arc["type"] == "rising_edge"]
        if len(late_arcs) != len(early_arcs):
            faults.append(f"{name}: {len(late_arcs)} late and {len(early_arcs)} early clock-to-output arcs")
            continue
        for late_arc, early_arc in zip(late_arcs, early_arcs):
            for table in ("cell_rise", "cell_fall"):
                late_values = late_arc["tables"].get(table, {}).get("values", [])
                early_values = early_arc["tables"].get(table, {}).get("values", [])
                if not late_values or len(late_values) != len(early_values):
                    faults.append(f"{name}: no {table} table in both views")
                elif any(value > bound + 1e-3 for value, bound in zip(early_values, late_values)):
                    faults.append(f"{name}: the early {table} is later than the late one")
                elif early_values != late_values:
                    split += 1
    if not split and any(ports[name] == "output" for name in ports):
        faults.append(f"{early_path}: every early clock-to-output arc equals the late one")
    if scalar:
        print(f"check_views: note: {late_path}: scalar checks, not compared, on {', '.join(sorted(scalar))}")
    return faults, limits


def netlist_figures(command, reference, inputs, environment, limits):
    """The netlist's figures, timed again only when an input has changed."""
    key = "\n".join(f"{os.path.realpath(path)} {os.path.getmtime(path) if os.path.exists(path) else 0}"
                    for path in inputs) + "\n" + "\n".join(f"{a} {b} {c:g}" for a, b, c in limits)
    stamp = reference + ".inputs"
    if os.path.isfile(reference) and os.path.isfile(stamp) and open(stamp).read() == key:
        return None
    os.makedirs(os.path.dirname(reference), exist_ok=True)
    limits_path = reference + ".limits"
    with open(limits_path, "w") as handle:
        for name, kind, value in limits:
            handle.write(f"{{{name}}} {kind} {value:g}\n")
    log = reference[:-4] + ".log"
    status, text = run(command, log, dict(environment, VIEWS_LIMITS=limits_path))
    if status != 0 or tool_errors(text) or not os.path.isfile(reference):
        return f"the netlist session failed (exit {status}); see {log}"
    with open(stamp, "w") as handle:
        handle.write(key)
    return None


def check_liberty(arguments, folder):
    faults = []
    for level in arguments.levels:
        faults += [f"{level}: {fault}" for fault in check_level(arguments, folder, level)]
    return faults


def check_level(arguments, folder, level):
    faults = []
    tile_netlist = arguments.tile_netlist or os.path.join(arguments.views, "stx_tile.v")
    tile_spef = arguments.tile_spef or os.path.join(arguments.views, "stx_tile_slow.spef")
    if level == "top":
        netlist = os.path.join(arguments.views, "stx_top.v")
        spef = os.path.join(arguments.views, "stx_top_slow.spef")
        views = arguments.views
        inputs = [netlist, spef, tile_netlist, tile_spef]
    else:
        netlist, spef, views = tile_netlist, tile_spef, arguments.tile_views
        inputs = [netlist, spef]
    for path in inputs:
        if not os.path.isfile(path):
            return [f"{path} is missing"]
    ports = netlist_ports(netlist, f"stx_{level}")
    if not ports:
        return [f"{netlist}: no ports of stx_{level} found"]
    wrapper(ports, os.path.join(folder, f"wrapper_{level}.v"), f"stx_{level}")
    command = ["nice", "sta", "-threads", str(arguments.threads), "-no_init", "-no_splash", "-exit",
               "flow/views/boundary.tcl"]
    for corner in arguments.corners:
        late = os.path.join(views, f"stx_{level}_{corner}.lib")
        early = os.path.join(views, f"stx_{level}_{corner}_early.lib")
        missing = [path for path in (late, early) if not os.path.isfile(path)]
        if missing:
            faults += [f"{path} is missing" for path in missing]
            continue

        # ---- text of the views
        try:
            found, limits = check_liberty_text(late, early, ports)
        except RuntimeError as error:
            faults.append(str(error))
            continue
        faults += [f"{corner}: {fault}" for fault in found[:20]]
        if len(found) > 20:
            faults.append(f"{corner}: and {len(found) - 20} more")

        # ---- netlist
        # The netlist's figures depend on the netlist, the SPEF and the
        # limits alone, so a run on a spoilt timing arc reuses them.
        reference = os.path.join(arguments.work, "check", f"liberty_{level}_{corner}_netlist.tsv")
        environment = {"VIEWS_CORNER": corner, "VIEWS_LEVEL": level, "VIEWS_SCOPE": "netlist",
                       "VIEWS_FIGURES": reference, "VIEWS_TOP_NETLIST": netlist, "VIEWS_TOP_SPEF": spef,
                       "VIEWS_TILE_NETLIST": tile_netlist, "VIEWS_TILE_SPEF": tile_spef}
        failure = netlist_figures(command, reference, inputs + ["flow/views/boundary.tcl", "flow/views/load_top.tcl"],
                                  environment, limits)
        if failure:
            faults.append(f"{corner}: {failure}")
            continue

        # ---- views
        figures = os.path.join(folder, f"liberty_{level}_{corner}_view.tsv")
        environment = {"VIEWS_CORNER": corner, "VIEWS_LEVEL": level, "VIEWS_SCOPE": "view",
                       "VIEWS_FIGURES": figures, "VIEWS_LIB": late, "VIEWS_EARLY_LIB": early,
                       "VIEWS_WRAPPER": os.path.join(folder, f"wrapper_{level}.v")}
        log = os.path.join(folder, f"liberty_{level}_{corner}_view.log")
        status, text = run(command, log, environment)
        if status != 0 or tool_errors(text) or not os.path.isfile(figures):
            faults.append(f"{corner}: the views did not load or time (exit {status}); see {log}")
            continue
        warnings = [line for line in text.splitlines() if line.startswith("Warning") and f"stx_{level}" in line]
        faults += [f"{corner}: {line}" for line in warnings[:5]]
        try:
            netlist_table, view_table = read_figures(reference), read_figures(figures)
        except RuntimeError as error:
            faults.append(str(error))
            continue

        # ---- annotation
        unannotated = netlist_table.get(("annotation", "unannotated"))
        if unannotated is None or int(unannotated):
            faults.append(f"{corner}: {unannotated or 'an unknown number of'} loaded drivers of the netlist "
                          f"without parasitics")

        # ---- limits
        watched = netlist_table.get(("limits", "watched"))
        if limits and (watched is None or int(watched) == 0):
            faults.append(f"{corner}: no cell on the port nets was checked against its limits")
        over = [key for key in netlist_table if key[0] == "limits" and key[1] != "watched"]
        for key in over[:10]:
            faults.append(f"{corner}: at its view's limit, port {key[3]} takes {key[2]} over its "
                          f"{key[1]} ({netlist_table[key]})")
        if len(over) > 10:
            faults.append(f"{corner}: and {len(over) - 10} more pins over their limits")

        # ---- timing
        tables = {label: {key[1:]: value for key, value in table.items() if key[0] == label}
                  for label, table in (("netlist", netlist_table), ("view", view_table))}
        if not tables["netlist"] or not tables["view"]:
            faults.append(f"{corner}: no port figures; see {log}")
            continue
        found, largest = compare_bounds(tables["netlist"], tables["view"])
        timed = sum(1 for value in tables["netlist"].values() if value != "none")
        print(f"check_views: liberty {level} {corner}: {timed} port figures with derates, view less "
              f"netlist from {largest[0]:+.2f} to {largest[1]:+.2f} ps (allowed {-LIBERTY_PESSIMISM_PS:+.2f} "
              f"to {LIBERTY_OPTIMISM_PS:+.2f} ps), {len(limits)} port limits, "
              f"{len(over)} pins over")
        print(f"    {'check':12} {'ports':>5} {'least':>8} {'most':>8}  (view less netlist, ps)")
        for kind, delay, name in (("from", "max", "input setup"), ("from", "min", "input hold"),
                                  ("to", "max", "output setup"), ("to", "min", "output hold")):
            keys = [key for key, value in tables["netlist"].items()
                    if key[:2] == (kind, delay) and value != "none" and tables["view"].get(key, "none") != "none"]
            if not keys:
                continue
            differences = [float(tables["view"][key]) - float(tables["netlist"][key]) for key in keys]
            print(f"    {name:12} {len(keys):5} {min(differences):+8.2f} {max(differences):+8.2f}")
        faults += [f"liberty {corner}: {fault}" for fault in found[:20]]
        if len(found) > 20:
            faults.append(f"liberty {corner}: and {len(found) - 20} more")
    return faults


def compare_bounds(reference, found):
    """Faults where the view is optimistic or too pessimistic, a line for
    each kind of port check and a few ports each, and the range of view
    less netlist."""
    faults = []
    least, most = 0.0, 0.0
    bad = {}
    for key in sorted(set(reference) | set(found)):
        name = " ".join(key)
        before, after = reference.get(key), found.get(key)
        if after is None:
            faults.append(f"{name}: missing")
            continue
        if before is None:
            faults.append(f"{name}: {after} where the netlist has no figure")
            continue
        if before == after == "none":
            continue
        if "none" in (before, after):
            faults.append(f"{name}: {after} where the netlist has {before}")
            continue
        difference = float(after) - float(before)
        least, most = min(least, difference), max(most, difference)
        if difference > LIBERTY_OPTIMISM_PS:
            bad.setdefault((key[0], key[1], "optimistic"), []).append((difference, key[2]))
        elif difference < -LIBERTY_PESSIMISM_PS:
            bad.setdefault((key[0], key[1], f"more than {LIBERTY_PESSIMISM_PS:g} ps pessimistic"),
                           []).append((difference, key[2]))
    for (kind, delay, verdict), ports in sorted(bad.items()):
        ports.sort(key=lambda item: -abs(item[0]))
        worst = ", ".join(f"{port} {difference:+.2f} ps" for difference, port in ports[:3])
        faults.append(f"{kind} {delay}: {len(ports)} ports {verdict}, worst {worst}")
    return faults, (least, most)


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
