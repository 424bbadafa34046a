#!/usr/bin/env python3
# ==========================================================================
# check_pins.py: placed south-edge pins against the pin-order file
# ==========================================================================
"""Check that every signal port of a placed database sits on the south edge
of the die, in exactly the order of the pin-order file, west to east.

    python3 scripts/check_pins.py build/stx_top/5_place.odb flow/pin_order.txt
    python3 scripts/check_pins.py --tech TECH.lef build/views/stx_top.lef flow/pin_order.txt

A LEF abstract is read with the technology LEF into a database of its own,
and its pins are checked against the macro's outline. The script runs
itself again under `openroad -python` when the odb module is missing. It
exits 0 only when the check passes.
"""

import os
import shutil
import sys


def read_order(path):
    names = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                names.append(text)
    return names


def placed_pins(path):
    import odb

    if not os.path.isfile(path):
        raise RuntimeError(f"{path}: no such database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path}: no block in the database")
    block = chip.getBlock()
    die = block.getDieArea()

    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            if str(bpin.getPlacementStatus()).upper() in ("NONE", "UNPLACED"):
                continue
            for box in bpin.getBoxes():
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[bterm.getName()] = shapes
    return pins, (die.xMin(), die.yMin(), die.xMax(), die.yMax())


def abstract_pins(path, tech):
    import odb

    for name in (path, tech):
        if not name or not os.path.isfile(name):
            raise RuntimeError(f"{name or 'the technology LEF'}: no such file")
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech)
    library = odb.read_lef(database, path)
    masters = list(library.getMasters()) if library is not None else []
    if len(masters) != 1:
        raise RuntimeError(f"{path}: {len(masters)} macros, one expected")
    master = masters[0]

    pins = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        pins[mterm.getName()] = shapes
    return pins, (0, 0, master.getWidth(), master.getHeight())


def edge_of(shape, die):
    x_min, y_min, x_max, y_max = shape
    if y_min == die[1]:
        return "south"
    if y_max == die[3]:
        return "north"
    if x_min == die[0]:
        return "west"
    if x_max == die[2]:
        return "east"
    return "inside"


def check(database, order_file, tech=None):
    faults = []
    order = read_order(order_file)
    if not order:
        return [f"{order_file}: no pin names"], 0
    seen = set()
    for name in order:
        if name in seen:
            faults.append(f"{order_file}: {name} listed twice")
        seen.add(name)

    if database.endswith(".lef"):
        pins, die = abstract_pins(database, tech)
    else:
        pins, die = placed_pins(database)
    for name in sorted(set(order) - set(pins)):
        faults.append(f"{name}: in the pin-order file but not a port")
    for name in sorted(set(pins) - set(order)):
        faults.append(f"{name}: a port missing from the pin-order file")

    south = []
    for name, shapes in sorted(pins.items()):
        if not shapes:
            faults.append(f"{name}: not placed")
            continue
        if len(shapes) > 1:
            faults.append(f"{name}: {len(shapes)} pin shapes, one expected")
        edges = {edge_of(shape, die) for shape in shapes}
        if edges != {"south"}:
            faults.append(f"{name}: on the {', '.join(sorted(edges))} edge")
            continue
        centre = sum((shape[0] + shape[2]) for shape in shapes) / (2 * len(shapes))
        south.append((centre, name))

    placed = [name for _, name in sorted(south)]
    expected = [name for name in order if name in set(placed)]
    positions = [centre for centre, _ in sorted(south)]
    if len(set(positions)) != len(positions):
        faults.append("two south-edge pins share an x position")
    for index, (found, wanted) in enumerate(zip(placed, expected)):
        if found != wanted:
            faults.append(f"position {index}: {found} where {wanted} belongs")
            break
    return faults, len(placed)


def main(arguments):
    tech = None
    if arguments[:1] == ["--tech"] and len(arguments) > 1:
        tech, arguments = arguments[1], arguments[2:]
    if len(arguments) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    database, order_file = arguments
    faults, count = check(database, order_file, tech)
    for fault in faults:
        print(f"check_pins: FAIL {fault}")
    if faults:
        print(f"check_pins: FAIL {len(faults)} fault(s) in {database}")
        return 1
    print(f"check_pins: PASS {count} pins on the south edge in the order of {order_file}")
    return 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("check_pins: FAIL openroad not found", file=sys.stderr)
            sys.exit(1)
        os.execv(openroad, [openroad, "-python", "-exit", "-no_splash",
                            os.path.abspath(__file__), *sys.argv[1:]])
    try:
        sys.exit(main(sys.argv[1:]))
    except SystemExit:
        raise
    except Exception as error:  # a check that cannot run fails
        print(f"check_pins: FAIL {error}")
        sys.exit(1)
