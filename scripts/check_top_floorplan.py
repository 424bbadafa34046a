# ==========================================================================
# check_top_floorplan.py: top outline, macros, channels, layers and pins
# ==========================================================================
"""Run as: openroad -python -exit scripts/check_top_floorplan.py [--odb TOP]

Settings come from flow/stx_top/floorplan.cfg and the pin order from
flow/pin_order.txt. A gap between two facing macro edges that overlap in
projection, with no third macro in it, is a channel unless floorplan.cfg
names it as a placement region. The signal layers are judged once the
database holds wires.
"""

import argparse
import fnmatch

import check_pins
from check_floorplan import Check, check_outline, load, read_settings, routed_nets

import odb


def pairs(words, key):
    if len(words) % 2:
        raise ValueError(f"floorplan.cfg: {key} takes pairs of words")
    return list(zip(words[0::2], words[1::2]))


def box(inst):
    bbox = inst.getBBox()
    return bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()


def listed(names):
    return "" if not names else ": " + ", ".join(names[:5])


# ---- outline -------------------------------------------------------------
def check_long_edge(check, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    check.judge(die.dx() > die.dy(),
                f"long edge south: die {die.dx() / dbu:.3f} um wide, {die.dy() / dbu:.3f} um high")


# ---- macros --------------------------------------------------------------
def check_macros(check, db, block, settings, macros):
    dbu = block.getDbUnitsPerMicron()
    count = int(settings["macro_count"][0])
    placed = ("PLACED", "FIRM", "LOCKED", "COVER")
    unplaced = [inst.getName() for inst in macros if inst.getPlacementStatus() not in placed]
    check.judge(len(macros) == count and not unplaced,
                f"{len(macros) - len(unplaced)} of {len(macros)} macros placed, {count} expected" + listed(unplaced))

    tech = db.getTech()
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    off_grid = [inst.getName() for inst in macros if any(value % grid for value in box(inst))]
    check.judge(not off_grid, f"{len(macros) - len(off_grid)} of {len(macros)} macros on the "
                f"{grid / dbu:.3f} um manufacturing grid" + listed(off_grid))

    core = block.getCoreArea()
    clearance = {}
    for inst in macros:
        x_low, y_low, x_high, y_high = box(inst)
        clearance[inst.getName()] = min(x_low - core.xMin(), y_low - core.yMin(),
                                        core.xMax() - x_high, core.yMax() - y_high)
    outside = sorted(name for name, value in clearance.items() if value < 0)
    check.judge(macros and not outside, f"{len(macros) - len(outside)} of {len(macros)} macros inside the core, "
                f"closest {min(clearance.values(), default=0) / dbu:.3f} um from its edge" + listed(outside))

    intended = pairs(settings["orient"], "orient")
    wrong = []
    for inst in macros:
        wanted = [orient for pattern, orient in intended if fnmatch.fnmatchcase(inst.getName(), pattern)]
        if not wanted or inst.getOrient() != wanted[0]:
            wrong.append(f"{inst.getName()} {inst.getOrient()}, intended {wanted[0] if wanted else 'none'}")
    check.judge(not wrong, f"{len(macros) - len(wrong)} of {len(macros)} macros in their intended orientation"
                + listed(wrong))


# ---- channels ------------------------------------------------------------
def facing(near, far, axis):
    """Gap and the box between two boxes whose edges face across one axis, or None."""
    across = 1 - axis
    low = max(near[across], far[across])
    high = min(near[across + 2], far[across + 2])
    if high <= low:
        return None
    if far[axis + 2] <= near[axis]:
        near, far = far, near
    if near[axis + 2] > far[axis]:
        return None
    between = [0, 0, 0, 0]
    between[axis], between[axis + 2] = near[axis + 2], far[axis]
    between[across], between[across + 2] = low, high
    return far[axis] - near[axis + 2], between


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def check_channels(check, block, settings, macros):
    dbu = block.getDbUnitsPerMicron()
    limit = float(settings["channel_max"][0])
    regions = pairs(settings["region"], "region")
    boxes = {inst.getName(): box(inst) for inst in macros}
    names = sorted(boxes)

    channels = 0
    wide = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            for axis in (0, 1):
                found = facing(boxes[first], boxes[second], axis)
                if found is None or any(overlaps(boxes[other], found[1]) for other in names
                                        if other not in (first, second)):
                    continue
                gap = found[0] / dbu
                if any(fnmatch.fnmatchcase(first, one) and fnmatch.fnmatchcase(second, two)
                       or fnmatch.fnmatchcase(first, two) and fnmatch.fnmatchcase(second, one)
                       for one, two in regions):
                    wide.append(gap)
                    continue
                channels += 1
                check.judge(gap <= limit, f"channel {first} to {second} {gap:.3f} um "
                            f"{'east-west' if axis == 0 else 'north-south'}, at most {limit} um")

    check.judge(channels > 0, f"{channels} channels between neighbouring macros")
    check.note(f"{len(wide)} gaps lie in the placement regions of floorplan.cfg"
               + ("" if not wide else f", {min(wide):.3f} to {max(wide):.3f} um") + ", not judged as channels")
    check.note("the floorplan document names no channel between a macro and the core edge, none measured")


# ---- routing layers ------------------------------------------------------
def check_signal_layers(check, db, block, settings):
    nets = routed_nets(block)
    if not nets:
        check.note("no signal wire in the database (not routed yet), signal layers not judged")
        return

    tech = db.getTech()
    bottom, top = settings["signal_layers"]
    allowed = range(tech.findLayer(bottom).getRoutingLevel(), tech.findLayer(top).getRoutingLevel() + 1)
    used = {}
    stray = set()
    for net in nets:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                layer = shape.layer
                if shape.shape.isVia():
                    layer = (shape.shape.getTechVia() or shape.shape.getVia()).getTopLayer()
                used[layer.getName()] = layer.getRoutingLevel()
                if layer.getRoutingLevel() not in allowed:
                    stray.add(net.getName())
    check.judge(not stray, f"signal wires of {len(nets)} nets on {', '.join(sorted(used, key=used.get))}, "
                f"{bottom} to {top} allowed, {len(stray)} nets outside" + listed(sorted(stray)))


# ---- pins ----------------------------------------------------------------
def check_pin_order(check, path, order_file):
    faults, count = check_pins.check(path, order_file)
    check.judge(not faults, f"{count} pins on the south edge in the order of {order_file}" + listed(faults))


def main():
    parser = argparse.ArgumentParser(description="floorplan check of the top level")
    parser.add_argument("--odb", default="build/stx_top/5_place.odb", help="top database, placed or routed")
    args = parser.parse_args()

    check = Check()

    def steps():
        settings = read_settings("flow/stx_top/floorplan.cfg")
        db, block = load(args.odb)
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        check_outline(check, block, settings)
        check_long_edge(check, block)
        check_macros(check, db, block, settings, macros)
        check_channels(check, block, settings, macros)
        check_signal_layers(check, db, block, settings)
        check_pin_order(check, args.odb, "flow/pin_order.txt")

    check.run("check_top_floorplan stx_top", steps)


if __name__ == "__main__":
    main()
