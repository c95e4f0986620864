import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
half = block.getDieArea().xMax() / 2 / dbu

# NOTCH PINS
# The notch's horizontal edge (top of the south arm) and vertical edge (east of the west arm) face the MAC engine.
rows = []
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2 / dbu
            y = (box.yMin() + box.yMax()) / 2 / dbu
            layer = box.getTechLayer().getName()
            if box.yMax() / dbu >= half - 1e-3 and box.yMin() / dbu < half and x > half:
                rows.append((0, x, term.getName(), "notch_x", layer, x, y))
            elif box.xMax() / dbu >= half - 1e-3 and box.xMin() / dbu < half and y > half:
                rows.append((1, y, term.getName(), "notch_y", layer, x, y))
if not rows:
    sys.exit("pin_order: no pin on the notch edges")

# WRITE
with open(os.environ["OUT"], "w") as table:
    table.write("# Written by flow/pin_order.py from the final database's pins: the MAC engine side of the notch, each edge\n")
    table.write("# in order from its inner corner\n")
    table.write("port,edge,layer,x_um,y_um\n")
    for _, _, name, edge, layer, x, y in sorted(rows):
        table.write(f"{name},{edge},{layer},{x:.3f},{y:.3f}\n")
print(f"{len(rows)} notch pins")
