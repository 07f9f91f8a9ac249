"""Prints the [power] feed points of the top's bumps for signoff/hsr_top.toml.

Run as: openroad -python scripts/bump_sources.py build/hsr_top/3_pdn.odb
"""
import sys

import odb

BUMP_PITCH = 50.0
FIRST = {"VDD": 12.5, "VSS": 37.5}
PAD = 16.0
POINTS_ACROSS_PAD = (-6.0, 0.0, 6.0)


def m9_straps(block, net_name, dbu):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"no net {net_name}")
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps.append((box.xMin() / dbu, box.xMax() / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        sys.exit(f"{net_name} has no M9 strap")
    return straps


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / dbu
    height = die.yMax() / dbu
    for net_name, first in FIRST.items():
        straps = m9_straps(block, net_name, dbu)
        points = []
        x = first
        while x + PAD / 2 <= width:
            y = first
            while y + PAD / 2 <= height:
                # The pad's outer points count only where the strap runs under them.
                for offset in POINTS_ACROSS_PAD:
                    py = y + offset
                    if any(x0 <= x <= x1 and y0 <= py <= y1 for x0, x1, y0, y1 in straps):
                        points.append(f'["M9", {x:.1f}, {py:.1f}]')
                    elif offset == 0.0:
                        sys.exit(f"{net_name} bump at ({x}, {py}) is on no M9 strap")
                y += BUMP_PITCH
            x += BUMP_PITCH
        print(f"sources.{net_name} = [{', '.join(points)}]")


main()
