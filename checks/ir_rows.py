import csv
import os
import re
import sys

from openroad import Design, Tech

SUPPLY = 0.7  # volts, the ir check's typical corner
LIMIT = 3.0  # percent, the specification's
TARGET = 2.5  # percent, the bank rows' sizing target
SOURCE_TOLERANCE = 0.001  # volts

database, ir_dir = sys.argv[1], sys.argv[2]


def finish(passed, text):
    print(f"IR-ROWS {'PASS' if passed else 'FAIL'} {text}")
    sys.stdout.flush()
    # SWIG reports leaked geometry at interpreter exit, so the script leaves at once.
    os._exit(0 if passed else 1)


# GROUPS
# The even and odd record banks form one row each, as the power grid groups them; the window unit's 64x256 and
# 64x28 macros are a third group. A group's area is the bounding box of its macros.
if not os.path.isfile(database):
    finish(False, f"no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
groups = {"even bank row": [], "odd bank row": [], "window macros": []}
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    master = inst.getMaster().getName()
    bank = re.fullmatch(r"u_record_store\.g_bank\[(\d+)\]\.u_bank\.u_macro", name)
    if bank:
        groups["odd bank row" if int(bank[1]) % 2 else "even bank row"].append(inst)
    elif master in ("fakeram7_64x256", "fakeram7_64x28"):
        groups["window macros"].append(inst)
expected = {"even bank row": 8, "odd bank row": 8, "window macros": 4}
for group, insts in groups.items():
    if len(insts) != expected[group]:
        finish(False, f"{group}: {len(insts)} macros in {database}, {expected[group]} expected")
boxes = {}
for group, insts in groups.items():
    corners = [inst.getBBox() for inst in insts]
    boxes[group] = (min(box.xMin() for box in corners) / dbu, min(box.yMin() for box in corners) / dbu,
                    max(box.xMax() for box in corners) / dbu, max(box.yMax() for box in corners) / dbu)
die = block.getDieArea()
boxes["whole die"] = (die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu)


# MAPS
# Columns are found by their header names. A map whose header, coordinates or supply level does not read as
# expected fails rather than give a figure.
def column(header, names):
    for index, title in enumerate(header):
        if re.sub(r"[^a-z]", "", title.lower()) in names:
            return index
    return None


worst = {}
for net in ("VDD", "VSS"):
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        finish(False, f"no map {path}")
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle) if row and not row[0].startswith("#")]
    if len(rows) < 2:
        finish(False, f"{path}: no nodes")
    header = rows[0]
    x_column = column(header, {"x", "xum", "xlocation", "xlocationum"})
    y_column = column(header, {"y", "yum", "ylocation", "ylocationum"})
    v_column = column(header, {"v", "voltage", "voltagev", "volts", "vv"})
    if None in (x_column, y_column, v_column):
        finish(False, f"{path}: header {header} has no x, y and voltage columns")
    nodes = []
    for number, row in enumerate(rows[1:], 2):
        try:
            nodes.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
        except (ValueError, IndexError):
            finish(False, f"{path} line {number}: cannot read {row}")
    low_x, low_y, high_x, high_y = boxes["whole die"]
    outside = [node for node in nodes if not (low_x <= node[0] <= high_x and low_y <= node[1] <= high_y)]
    if outside:
        finish(False, f"{path}: {len(outside)} nodes lie outside the die, first at {outside[0][:2]} um")

    # The feed points sit at the supply, so the highest VDD node and the lowest VSS node must read 0.7 V and 0 V.
    source = max(node[2] for node in nodes) if net == "VDD" else min(node[2] for node in nodes)
    wanted = SUPPLY if net == "VDD" else 0.0
    if abs(source - wanted) > SOURCE_TOLERANCE:
        finish(False, f"{path}: the feed points read {source:.4f} V, not {wanted} V")
    for group, (low_x, low_y, high_x, high_y) in boxes.items():
        inside = [node for node in nodes if low_x <= node[0] <= high_x and low_y <= node[1] <= high_y]
        if not inside:
            finish(False, f"{path}: no node over the {group}")
        drops = [(SUPPLY - node[2]) if net == "VDD" else node[2] for node in inside]
        worst[(group, net)] = max(drops)

# REPORT
percent = {group: 100 * max(worst[(group, "VDD")], worst[(group, "VSS")]) / SUPPLY for group in boxes}
print(f"{'group':<16} {'box (um)':<30} {'VDD mV':>7} {'VSS mV':>7} {'worst %':>8} {'bar %':>6}")
failures = []
for group, box in boxes.items():
    # The whole die against the limit is the sign-off ir check's verdict, so it is printed here and not judged.
    bar = TARGET if group.endswith("bank row") else LIMIT if group != "whole die" else None
    text = f"{box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f}"
    print(f"{group:<16} {text:<30} {1000 * worst[(group, 'VDD')]:7.2f} {1000 * worst[(group, 'VSS')]:7.2f} "
          f"{percent[group]:8.2f} {'' if bar is None else f'{bar:.1f}':>6}")
    if bar is not None and percent[group] > bar:
        failures.append(f"{group} {percent[group]:.2f}% over {bar}%")

if failures:
    finish(False, "; ".join(failures))
finish(True, f"even bank row {percent['even bank row']:.2f}%, odd bank row {percent['odd bank row']:.2f}% "
             f"(target {TARGET}%), window macros {percent['window macros']:.2f}% (limit {LIMIT}%), "
             f"whole die {percent['whole die']:.2f}%")
