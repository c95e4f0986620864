import math
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
import plan

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/platform.tcl")
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# OUTLINE
side = block.getDieArea().xMax() / dbu
half = side / 2
margin = plan.CORE_MARGIN
core_right = side - margin
core_top = side - margin
notch_x = half - margin
notch_y = half - margin

# GRID
# A macro origin that is a multiple of 2.16 um in y lies on a row boundary and puts the M4 pins of all three
# masters on M4 tracks (pitch 0.048 um). In x it lies on the site grid.
y_step = 2.16


def snap_x(x, up):
    steps = (x - margin) / plan.SITE_WIDTH
    return margin + (math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)) * plan.SITE_WIDTH


def snap_y(y, up):
    steps = y / y_step
    return (math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)) * y_step


# MACROS BY QUERY
banks, window = {}, {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName().replace("\\", "")
    if found := re.fullmatch(r"u_record_store\.g_bank\[(\d+)\]\.u_bank\.u_macro", name):
        banks[int(found[1])] = inst
    elif found := re.fullmatch(r"u_window\.u_(completed|retry|start|param)\.u_macro", name):
        window[found[1]] = inst
    else:
        sys.exit(f"macros: no place planned for {name}")
if sorted(banks) != list(range(16)) or len(window) != 4:
    sys.exit(f"macros: found banks {sorted(banks)} and window macros {sorted(window)}")


def size(inst):
    master = inst.getMaster()
    return master.getWidth() / dbu, master.getHeight() / dbu


bank_width, bank_height = size(banks[0])
placed = []


def place(inst, x, y, orient):
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}} -orientation {orient}")
    box = inst.getBBox()
    if abs(box.xMin() / dbu - x) > 1e-3 or abs(box.yMin() / dbu - y) > 1e-3:
        sys.exit(f"macros: {inst.getName()} went to ({box.xMin() / dbu}, {box.yMin() / dbu}), not ({x:.3f}, {y:.3f})")
    inst.setPlacementStatus("FIRM")
    placed.append(inst)


# EVEN BANKS
# Two rows of four down the west edge from the north-west corner. In a row the pins of MY and R0 banks face
# each other across a channel, and the middle two banks stand back to back: MY | channel | R0 MY | channel | R0.
# Lanes 0 to 3 and their part of the crossbar fill the channels and the space below the group.
columns = []
x = margin
for orient in ("MY", "R0", "MY", "R0"):
    x = snap_x(x + (plan.BANK_CHANNEL if orient == "R0" else 0), True)
    columns.append((x, orient))
    x += bank_width
row_y = [snap_y(core_top - bank_height, False)]
row_y.append(snap_y(row_y[0] - bank_height, False))
for index, bank in enumerate(range(0, 16, 2)):
    x, orient = columns[index % 4]
    place(banks[bank], x, row_y[index // 4], orient)
even_bottom = row_y[1]
even_right = columns[3][0] + bank_width

# ODD BANKS
# One row along the south edge, ending flush with the east edge, in the same MY | channel | R0 pairs. With 12 um
# channels the row reaches further into the corner square than the plan's 16 um. Lanes 4 to 7 sit above it.
x = core_right
columns = []
for orient in ("R0", "MY") * 4:
    x = snap_x(x - bank_width, False)
    columns.append((x, orient))
    if orient == "R0":
        x -= plan.BANK_CHANNEL
columns.reverse()
odd_y = snap_y(margin, True)
for index, bank in enumerate(range(1, 16, 2)):
    x, orient = columns[index]
    place(banks[bank], x, odd_y, orient)
odd_left = columns[0][0]
odd_top = odd_y + bank_height

# WINDOW MACROS
# The completed bitmap stands west of the window unit at the notch's inner corner, pins facing east into it. The
# retry bitmap stands flush with the east edge of the south arm, pins facing west. A macro leaves M6 as the only
# horizontal layer over it, and with the retry bitmap east of the window unit, facing it across a 36 um channel, the
# east-west wiring between the window unit and ingest crossed it on M6: global routing of run route-2 left up to
# 3,233 overflows a 20 um square over it. Its paths have room for the longer wires (826 ps of setup slack at its
# outputs and 682 ps at its inputs at the slow corner in route-1). The two state-word macros sit above the
# completed bitmap in the west arm, pins facing the selector.
bitmap_width, bitmap_height = size(window["completed"])
bitmap_y = snap_y(notch_y - plan.MACRO_HALO_Y - bitmap_height, False)
place(window["completed"], snap_x(half - plan.WINDOW_CHANNEL / 2 - bitmap_width, False), bitmap_y, "MY")
place(window["retry"], snap_x(core_right - bitmap_width, False), bitmap_y, "R0")
word_width, word_height = size(window["start"])
word_x = snap_x(notch_x - plan.BANK_CHANNEL - word_width, False)
word_y = snap_y(bitmap_y + bitmap_height + plan.MACRO_GAP, True)
place(window["start"], word_x, word_y, "MY")
place(window["param"], word_x, snap_y(word_y + word_height + plan.MACRO_GAP, True), "MY")

# LEGALITY
core = [(x * dbu, y * dbu) for x, y in plan.outline(side)]


def inside(box):
    # The core is the L: a box is inside when it is in the bounding square and clear of the notch.
    if box.xMin() < core[0][0] or box.yMin() < core[0][1] or box.xMax() > core[1][0] or box.yMax() > core[5][1]:
        return False
    return box.xMax() <= core[3][0] or box.yMax() <= core[3][1]


for one in placed:
    if not inside(one.getBBox()):
        sys.exit(f"macros: {one.getName()} leaves the core")
    for other in placed:
        a, b = one.getBBox(), other.getBBox()
        if other is not one and min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()) and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
            sys.exit(f"macros: {one.getName()} overlaps {other.getName()}")

# ROWS AND TAPS
tcl(f"tapcell -distance 25 -tapcell_master {tcl('set tap_cell')} -endcap_master {tcl('set tap_cell')}"
    f" -halo_width_x {plan.MACRO_HALO_X} -halo_width_y {plan.MACRO_HALO_Y}")

# WRITE
out_dir = os.environ["STAGE_DIR"]
design.writeDb(f"{out_dir}/macros.odb")
with open(f"{out_dir}/report.txt", "w") as report:
    report.write("instance                                   orient   x_um      y_um\n")
    for one in placed:
        box = one.getBBox()
        report.write(f"{one.getName().replace(chr(92), ''):42} {one.getOrient():8} {box.xMin() / dbu:8.3f}  {box.yMin() / dbu:8.3f}\n")
    report.write(f"even group right edge {even_right:.3f}, bottom {even_bottom:.3f}\n")
    report.write(f"odd row left edge {odd_left:.3f} ({half - odd_left:.3f} into the corner square), top {odd_top:.3f}\n")
print(open(f"{out_dir}/report.txt").read())
