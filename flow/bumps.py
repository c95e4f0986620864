import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# M9 STRAPS
# Vertical M9 boxes of each rail, as (x centre, y low, y high) in um.
straps = {}
for net in ("VDD", "VSS"):
    boxes = []
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "M9":
                continue
            if box.getDY() > box.getDX():
                boxes.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not boxes:
        sys.exit(f"bumps: no M9 strap on {net}")
    straps[net] = sorted(boxes)

# BUMP LATTICE
# Each rail's bumps stand 50 um apart in both directions, VSS half a pitch off VDD in x and y. The lattice is
# aligned to the rail's first M9 strap, so every bump column has a strap of its rail under its 16 um pad.
pitch, pad = 50.0, 16.0
side = block.getDieArea().xMax() / dbu
half = side / 2


def on_die(x, y):
    # The L-shaped die is the bounding square less its north-east quarter.
    return 0 <= x <= side and 0 <= y <= side and not (x > half and y > half)


sources = {}
for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
    points = set()
    bump_y = pitch / 2 + shift
    while bump_y < side:
        bump_x = straps[net][0][0] + shift
        while bump_x < side:
            for x, low, high in straps[net]:
                if abs(x - bump_x) > pad / 2:
                    continue
                for y in (bump_y - pad / 2 + 1, bump_y, bump_y + pad / 2 - 1):
                    if low <= y <= high and on_die(x, y):
                        points.add((round(x, 3), round(y, 3)))
            bump_x += pitch
        bump_y += pitch
    if not points:
        sys.exit(f"bumps: no feed point on {net}")
    sources[net] = sorted(points)

# WRITE
with open(os.environ["OUT"], "w") as out:
    out.write("# Written by flow/bumps.py from the power grid: feed points on the M9 straps under the SoC's bumps, 50 um\n")
    out.write("# apart per rail and interleaved, three along each strap under a 16 um pad.\n")
    out.write("[power]\n")
    for net, points in sources.items():
        out.write(f"sources.{net} = [\n")
        for x, y in points:
            out.write(f'    ["M9", {x:.3f}, {y:.3f}],\n')
        out.write("]\n")
for net, points in sources.items():
    print(f"{net}: {len(points)} feed points")
