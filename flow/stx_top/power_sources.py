#!/usr/bin/env python3
# ==========================================================================
# power_sources.py: bump feed points on the top's M9 straps
# ==========================================================================
"""Print the [power] sources of signoff/stx_top.toml for a top database.

    openroad -python -exit flow/stx_top/power_sources.py build/stx_top/3_pdn.odb

Bumps of 16 um stand on a grid of 38.88 by 50.4 um, VDD and VSS in a
checkerboard. Each bump's pad joins every M9 strap of its net that lies
wholly under it, along the whole 16 um that it covers: one feed point
each strap width (1.6 um) along the strap, so that the points' squares
tile the strap under the pad. A single point at the pad's centre line
(run S5) put a bump's whole current into one square of one strap.
"""

import sys

import odb

BUMP = 16.0
PITCH_X = 38.88
PITCH_Y = 50.4


def straps(block, net_name):
    found = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                found.append((box.xMin(), box.xMax()))
    return sorted(set(found))


def main(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / dbu
    height = die.yMax() / dbu
    columns = int((width - BUMP) // PITCH_X) + 1
    rows = int((height - BUMP) // PITCH_Y) + 1
    x_start = (width - (columns - 1) * PITCH_X) / 2
    y_start = (height - (rows - 1) * PITCH_Y) / 2

    points = {"VDD": [], "VSS": []}
    lines = {net: straps(block, net) for net in points}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = x_start + column * PITCH_X
            y = y_start + row * PITCH_Y
            for low, high in lines[net]:
                centre = (low + high) / 2 / dbu
                width = (high - low) / dbu
                if abs(centre - x) > (BUMP - width) / 2:
                    continue
                steps = int(BUMP / width + 1e-6)
                first = y - (steps - 1) * width / 2
                for step in range(steps):
                    points[net].append((round(centre, 3), round(first + step * width, 3)))
    for net, found in points.items():
        if not found:
            raise SystemExit(f"power_sources: no M9 strap of {net} under a bump")
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in found)
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__.strip())
    main(sys.argv[1])
