# ==========================================================================
# check_floorplan.py: outline, pins, layers, keep-outs and scan chains
# ==========================================================================
"""Run as: openroad -python -exit scripts/check_floorplan.py LEVEL [--odb PLACED] [--start SCAN] [--routed ROUTED]

LEVEL names flow/LEVEL/floorplan.cfg and flow/LEVEL/pin_order.txt. The
utilization target is judged on the scan-stage database (every flop already
swapped for its scan twin, before placement and repair add buffers and
upsize cells); everything else on the placed database. The utilization of a
routed database is reported beside it but not judged, since neither the
settings nor the floorplan document set a bound after routing.
"""

import argparse
import os
import re
import sys

import odb
from check_pins import read_order


# A key given on several lines collects the words of all of them.
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].split()
            if words:
                settings.setdefault(words[0], []).extend(words[1:])
    return settings


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def is_physical(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def routed_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]


def is_flop(master):
    return re.match(r"^(DFF|SDF)", master.getName()) is not None


def is_repeater(master):
    return re.match(r"^(BUF|INV|HB)", master.getName()) is not None


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, passed, text):
        print(("PASS: " if passed else "FAIL: ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("note: " + text)

    def run(self, name, steps):
        try:
            steps()
        except Exception as error:
            self.judge(False, f"the check could not run: {type(error).__name__}: {error}")
        print(f"{name}: {'FAIL' if self.failures else 'PASS'}")
        sys.exit(1 if self.failures else 0)


# ---- utilization ---------------------------------------------------------
def utilization(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts() if not is_physical(inst.getMaster())) / dbu / dbu
    return cell_area / core_area, f"cells {cell_area:.1f} um2, core {core_area:.1f} um2"


def check_utilization(check, block, settings):
    target = float(settings["utilization"][0])
    margin = float(settings["utilization_margin"][0])
    util, areas = utilization(block)
    check.judge(abs(util - target) <= margin, f"utilization after scan {util:.4f} ({areas}), target {target} +- {margin}")


def report_routed_utilization(check, block, path):
    wired = len(routed_nets(block))
    check.judge(wired > 0, f"{path} holds the wires of {wired} signal nets")
    util, areas = utilization(block)
    check.note(f"utilization after routing {util:.4f} ({areas}) in {path}, not judged, since neither "
               f"floorplan.cfg nor the floorplan document sets a bound after routing")


# ---- outline -------------------------------------------------------------
def check_outline(check, block, settings):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    target = float(settings["aspect"][0])
    margin = float(settings["aspect_margin"][0])
    check.judge(abs(aspect / target - 1) <= margin,
                f"aspect {aspect:.4f} (die {die.dx()} x {die.dy()} dbu), target {target} within {margin:.0%}")


# ---- pins ----------------------------------------------------------------
def check_pins(check, block, settings, order_names):
    die = block.getDieArea()
    edge = settings["pin_edge"][0]
    layers = set(settings["pin_layers"])
    terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    misplaced = []
    centres = {}
    for term in terms:
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{term.getName()} has no pin")
            continue
        for box in boxes:
            on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                       "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[edge]
            if not on_edge or box.getTechLayer().getName() not in layers:
                misplaced.append(f"{term.getName()} on {box.getTechLayer().getName()} at "
                                 f"({box.xMin()}, {box.yMin()})")
        box = boxes[0]
        centres[term.getName()] = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
    check.judge(not misplaced, f"{len(terms)} signal pins on the {edge} edge on {'/'.join(sorted(layers))}"
                + ("" if not misplaced else ": " + ", ".join(misplaced[:5])))

    bits = {}
    for name in centres:
        found = re.match(r"^(\w+)(\[(\d+)\])?$", name)
        bits.setdefault(found.group(1), []).append((int(found.group(3) or -1), name))
    expected = [name for base in order_names for _, name in sorted(bits.get(base, []))]
    actual = sorted(centres, key=lambda name: centres[name])
    check.judge(expected == actual and len(expected) == len(terms),
                f"pin order along the edge follows the pin-order list ({len(expected)} of {len(terms)} pins listed)")


# ---- routing layers and grid ---------------------------------------------
def check_layers(check, db, block, settings):
    tech = db.getTech()
    bottom, top = settings["routing_layers"]
    low = block.getMinRoutingLayer()
    high = block.getMaxRoutingLayer()
    names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel()}
    check.judge(names.get(low) == bottom and names.get(high) == top,
                f"routing layers {names.get(low)} to {names.get(high)}, expected {bottom} to {top}")

    top_level = tech.findLayer(top).getRoutingLevel()
    above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top_level:
                    above.add(layer.getName())
    check.judge(not above, f"no supply wire above {top}" + ("" if not above else ": " + ", ".join(sorted(above))))


# ---- keep-outs -----------------------------------------------------------
def check_keepouts(check, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = round(float(settings["keepout_width"][0]) * dbu)
    density = float(settings["keepout_density"][0])
    blockages = list(block.getBlockages())
    expected = (core.xMin(), core.yMin(), core.xMin() + width, core.yMax())
    found = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax(), b.getMaxDensity())
             for b in blockages]
    check.judge(found == [expected + (density,)],
                f"one pin keep-out of {settings['keepout_width'][0]} um at {density:g}% density along the core's west edge "
                f"(found {len(found)} blockage{'s' if len(found) != 1 else ''})")
    halos = [inst.getName() for inst in block.getInsts() if inst.getHalo() is not None]
    macros = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()]
    check.judge(not halos and not macros, f"no macro and no halo ({len(macros)} macros, {len(halos)} halos)")


# ---- scan chains ---------------------------------------------------------
def follow(net, seen):
    """Loads reached from a net through buffers and inverters: (pin or port, inversions)."""
    found = []
    todo = [(net, 0)]
    while todo:
        net, flips = todo.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for term in net.getBTerms():
            if term.getIoType() == "OUTPUT":
                found.append((term, flips))
        for pin in net.getITerms():
            if not pin.isInputSignal():
                continue
            master = pin.getInst().getMaster()
            if is_repeater(master):
                output = [p for p in pin.getInst().getITerms() if p.isOutputSignal()][0]
                todo.append((output.getNet(), flips + (1 if master.getName().startswith("INV") else 0)))
            else:
                found.append((pin, flips))
    return found


def source_port(net):
    """The port that drives a net through buffers, or None."""
    while net is not None:
        if any(term.getIoType() == "INPUT" for term in net.getBTerms()):
            return [term for term in net.getBTerms() if term.getIoType() == "INPUT"][0].getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return None
        inputs = [pin for pin in drivers[0].getInst().getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet()
    return None


def check_chains(check, block):
    flops = {inst.getName(): inst for inst in block.getInsts() if is_flop(inst.getMaster())}
    plain = sorted(name for name, inst in flops.items() if not inst.getMaster().getName().startswith("SDF"))
    check.judge(not plain, f"{len(flops)} flops, every one a scan flop" + ("" if not plain else ": " + ", ".join(plain[:5])))

    inputs = sorted((term.getName() for term in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", term.getName())),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    on_chain = {}
    for chain, port in enumerate(inputs):
        net = block.findBTerm(port).getNet()
        flips = 0
        length = 0
        end = None
        while net is not None:
            reached = [(pin, inv) for pin, inv in follow(net, set())
                       if isinstance(pin, odb.dbBTerm) and pin.getName() == f"scan_out[{chain}]"
                       or isinstance(pin, odb.dbITerm) and pin.getMTerm().getName() == "SI"]
            if len(reached) != 1:
                end = f"{len(reached)} scan loads after {length} flops"
                break
            pin, inv = reached[0]
            flips += inv
            if isinstance(pin, odb.dbBTerm):
                end = pin.getName()
                break
            inst = pin.getInst()
            if inst.getName() in on_chain:
                end = f"a loop at {inst.getName()}"
                break
            on_chain[inst.getName()] = chain
            length += 1
            flips += 1
            net = inst.findITerm("QN").getNet()
        check.judge(end == f"scan_out[{chain}]" and flips % 2 == 0,
                    f"chain {chain}: {port} through {length} flops to {end}, "
                    f"{'inverting' if flips % 2 else 'non-inverting'}")
    check.judge(len(inputs) == 2, f"{len(inputs)} scan chains, expected 2")
    missing = sorted(set(flops) - set(on_chain))
    check.judge(not missing, f"{len(on_chain)} of {len(flops)} flops on a chain"
                + ("" if not missing else ": " + ", ".join(missing[:5])))

    enables = [inst.findITerm("SE") for inst in block.getInsts() if inst.findITerm("SE") is not None]
    loose = [pin.getInst().getName() for pin in enables if source_port(pin.getNet()) != "scan_en"]
    check.judge(not loose, f"{len(enables)} SE pins driven by scan_en" + ("" if not loose else ": " + ", ".join(loose[:5])))


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of one level")
    parser.add_argument("level")
    parser.add_argument("--odb", help="placed database (default build/LEVEL/5_place.odb)")
    parser.add_argument("--start", help="scan-stage database (default build/LEVEL/4_scan.odb)")
    parser.add_argument("--routed", help="routed or final database, whose utilization is reported")
    args = parser.parse_args()

    check = Check()

    def steps():
        settings = read_settings(f"flow/{args.level}/floorplan.cfg")
        order = read_order(f"flow/{args.level}/pin_order.txt")
        _, start = load(args.start or f"build/{args.level}/4_scan.odb")
        check_utilization(check, start, settings)
        if args.routed:
            _, routed = load(args.routed)
            report_routed_utilization(check, routed, args.routed)
        db, block = load(args.odb or f"build/{args.level}/5_place.odb")
        check_outline(check, block, settings)
        check_pins(check, block, settings, order)
        check_layers(check, db, block, settings)
        check_keepouts(check, block, settings)
        check_chains(check, block)

    check.run(f"check_floorplan {args.level}", steps)


if __name__ == "__main__":
    main()
