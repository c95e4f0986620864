import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
import plan

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
layers = {name: design.getTech().getDB().getTech().findLayer(name) for name in ("M4", "M5")}

# OUTLINE AND MACROS
side = block.getDieArea().xMax() / dbu
half = side / 2
banks = {}
for inst in block.getInsts():
    if found := re.fullmatch(r"u_record_store\.g_bank\[(\d+)\]\.u_bank\.u_macro", inst.getName().replace("\\", "")):
        banks[int(found[1])] = inst.getBBox()
even_bottom = min(box.yMin() for bank, box in banks.items() if bank % 2 == 0) / dbu
odd_left = min(box.xMin() for bank, box in banks.items() if bank % 2 == 1) / dbu

# Each edge: the pins' layer, the fixed coordinate, the span along the edge, and which side of the edge the die is.
clearance = 2.0
edges = {
    "west": ("M4", 0.0, (plan.CORE_MARGIN + clearance, even_bottom - clearance), +1),
    "south": ("M5", 0.0, (plan.CORE_MARGIN + clearance, odd_left - clearance), +1),
    "notch_x": ("M5", half, (half + clearance, side - plan.CORE_MARGIN - clearance), -1),
    "notch_y": ("M4", half, (half + clearance, side - plan.CORE_MARGIN - clearance), -1),
}


# ORDER ALONG EACH EDGE
def bus(name):
    bits = [term.getName() for term in block.getBTerms() if re.fullmatch(rf"{re.escape(name)}\[\d+\]", term.getName())]
    return sorted(bits, key=lambda bit: int(bit.rsplit("[", 1)[1][:-1])) or [name]


# West from south to north, south from west to east, and the notch edges outward from its inner corner.
order = {
    "west": bus("rel_data") + ["rel_valid", "rel_ready", "enq_ready", "enq_valid"] + bus("enq_data"),
    "south": ["rst_ring_n", "clk_ring", "ring_in_valid"] + bus("ring_in_data") + ["ring_out_valid"] + bus("ring_out_data")
    + ["scan_en", "scan_mode"] + bus("scan_in") + bus("scan_out") + bus("time_base") + ["rst_core_n", "clk_core"],
    "notch_x": ["ba_valid", "ba_last", "ba_ready"] + bus("ba_data"),
    "notch_y": ["agg_valid", "agg_flush", "agg_credit", "agg_sent_valid"] + bus("agg_data") + bus("agg_sent_data"),
}
listed = [name for names in order.values() for name in names]
missing = sorted({term.getName() for term in block.getBTerms()} - set(listed))
if missing or len(listed) != len(set(listed)):
    sys.exit(f"pins: ports without a place {missing}, or placed twice")
for edge, names in order.items():
    for name in names:
        if plan.PIN_SIDES[next(prefix for prefix in plan.PIN_SIDES if name.startswith(prefix))] != edge:
            sys.exit(f"pins: {name} is planned for another edge than {edge}")

# PLACE
# Pins sit on the tracks of their layer (pitch 0.048 um, offset 0.012 um), 0.024 um wide and 0.2 um deep.
pitch, offset, width, depth = 0.048, 0.012, 0.024, 0.2
for edge, names in order.items():
    layer, fixed, (low, high), inward = edges[edge]
    step = (high - low) / len(names)
    used = set()
    for index, name in enumerate(names):
        along = low + (index + 0.5) * step
        track = round((along - offset) / pitch)
        while track in used:
            track += 1
        used.add(track)
        along = offset + track * pitch
        across = (fixed, fixed + inward * depth)
        if layer == "M4":
            box = (min(across), along - width / 2, max(across), along + width / 2)
        else:
            box = (along - width / 2, min(across), along + width / 2, max(across))
        term = block.findBTerm(name)
        for old in term.getBPins():
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(term)
        odb.dbBox.create(pin, layers[layer], *[round(value * dbu) for value in box])
        pin.setPlacementStatus("FIRM")

# WRITE
out_dir = os.environ["STAGE_DIR"]
design.writeDb(f"{out_dir}/pins.odb")
with open(f"{out_dir}/report.txt", "w") as report:
    for edge, names in order.items():
        layer, fixed, (low, high), _ = edges[edge]
        report.write(f"{edge:8} {len(names):4} pins on {layer} from {low:.2f} to {high:.2f} um\n")
print(open(f"{out_dir}/report.txt").read())
