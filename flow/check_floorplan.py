import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
import plan

# TARGETS
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01  # the side steps by two rows, which moves utilization by about 0.3 points
CHANNEL = 12.0
ORIENTATIONS = {"R0", "MY"}
CHAINS = 8
RING_CHAIN = 7
TOP_SIGNAL_LAYER = "M7"
POWER_LAYERS = {"M8", "M9"}
SIDES = {"ba_": "notch_x", "agg_": "notch_y", "enq_": "west", "rel_": "west", "ring_": "south", "time_": "south",
         "clk_": "south", "rst_": "south", "scan_": "south"}

database = sys.argv[1]
synth_report = sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
failures = []


def fail(text):
    failures.append(text)


# FLOW SETTINGS
if plan.UTILIZATION != UTILIZATION:
    fail(f"settings: utilization {plan.UTILIZATION}, target {UTILIZATION}")
if min(plan.BANK_CHANNEL, plan.WINDOW_CHANNEL) < CHANNEL:
    fail(f"settings: channels {plan.BANK_CHANNEL} and {plan.WINDOW_CHANNEL} um, at least {CHANNEL}")
if plan.SIGNAL_LAYERS[-1] != TOP_SIGNAL_LAYER or set(plan.POWER_ONLY_LAYERS) != POWER_LAYERS:
    fail(f"settings: signal layers {plan.SIGNAL_LAYERS}, power-only layers {plan.POWER_ONLY_LAYERS}")
if plan.SCAN_CHAINS != CHAINS or plan.RING_CHAIN != RING_CHAIN or plan.PIN_SIDES != SIDES:
    fail("settings: scan chains or pin sides differ from the targets")
with open(os.path.join(os.path.dirname(__file__), "load.tcl")) as handle:
    if not re.search(r"set_routing_layers -signal M\d-M7 -clock M\d-M7", handle.read()):
        fail("settings: the flow does not route signals and clocks below M8")

# UTILIZATION
with open(synth_report) as handle:
    cell_area = float(re.search(r"cell area um2\s+([\d.]+)", handle.read())[1])
core = block.getCoreAreaPolygon()
points = [(point.getX() / dbu, point.getY() / dbu) for point in core.getPoints()]
core_area = plan.polygon_area(points[:-1] if points[0] == points[-1] else points)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu ** 2
utilization = (cell_area + macro_area) / core_area
if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"utilization {100 * utilization:.2f}%, target {100 * UTILIZATION:g}% within {100 * UTILIZATION_TOLERANCE:g}")

# MACROS
side = block.getDieArea().xMax() / dbu
half = side / 2
boxes = {inst.getName(): inst.getBBox() for inst in macros}


def blocked(x0, y0, x1, y1, own):
    """Whether another macro or the outside of the core lies in this box (um)."""
    for name, box in boxes.items():
        if name != own and box.xMin() / dbu < x1 and box.xMax() / dbu > x0 and box.yMin() / dbu < y1 and box.yMax() / dbu > y0:
            return True
    core_box = block.getCoreArea()
    if x0 < core_box.xMin() / dbu or x1 > core_box.xMax() / dbu or y0 < core_box.yMin() / dbu or y1 > core_box.yMax() / dbu:
        return True
    notch = plan.outline(side)[3]
    return x1 > notch[0] and y1 > notch[1]


for inst in macros:
    name = inst.getName().replace("\\", "")
    orient = inst.getOrient()
    if orient not in ORIENTATIONS:
        fail(f"{name}: orientation {orient}")
    box = inst.getBBox()
    if (box.xMin() - block.getCoreArea().xMin()) % round(plan.SITE_WIDTH * dbu) or (box.yMin() - block.getCoreArea().yMin()) % round(plan.ROW_HEIGHT * dbu):
        fail(f"{name}: origin ({box.xMin() / dbu}, {box.yMin() / dbu}) is off the site and row grid")
    pins = [term.getBBox() for term in inst.getITerms() if term.isInputSignal() or term.isOutputSignal()]
    middle = sum((one.xMin() + one.xMax()) / 2 for one in pins) / len(pins)
    x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
    if middle < (box.xMin() + box.xMax()) / 2:
        front = (x0 - CHANNEL, y0, x0, y1)
    else:
        front = (x1, y0, x1 + CHANNEL, y1)
    if blocked(*front, inst.getName()):
        fail(f"{name}: less than {CHANNEL} um of channel in front of its pins")

# Keep-outs: rows, and so legal cells, stay clear of every macro by its halo.
crowded = 0
for row in block.getRows():
    area = row.getBBox()
    for box in boxes.values():
        if area.xMin() < box.xMax() + plan.MACRO_HALO_X * dbu - 1 and area.xMax() > box.xMin() - plan.MACRO_HALO_X * dbu + 1 \
                and area.yMin() < box.yMax() + plan.MACRO_HALO_Y * dbu - 1 and area.yMax() > box.yMin() - plan.MACRO_HALO_Y * dbu + 1:
            crowded += 1
if crowded:
    fail(f"{crowded} rows reach into a macro keep-out")

# PINS
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = next(edge for prefix, edge in SIDES.items() if name.startswith(prefix))
    for pin in term.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
            edges = {"west": x0 == 0, "south": y0 == 0, "notch_x": y1 == half and x0 >= half, "notch_y": x1 == half and y0 >= half}
            if not edges[wanted]:
                fail(f"{name}: pin at ({x0}, {y0}) is not on the {wanted} edge")
            if int(layer[1:]) > int(TOP_SIGNAL_LAYER[1:]):
                fail(f"{name}: pin on {layer}")

# LAYERS
power_layers = set()
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer() if not box.isVia() else None
            if layer is None:
                continue
            if supply:
                power_layers.add(layer.getName())
            elif layer.getName() in POWER_LAYERS:
                fail(f"{net.getName()}: signal wire on {layer.getName()}")
if not POWER_LAYERS <= power_layers:
    fail(f"supply straps on {sorted(power_layers)}, none on {sorted(POWER_LAYERS - power_layers)}")


# SCAN CHAINS
def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def clock_port(net):
    source = driver(net) if net is not None else None
    if isinstance(source, odb.dbBTerm) or source is None:
        return source.getName() if source is not None else None
    inst = source.getInst()
    if inst.getMaster().getName().startswith("ICG"):
        return clock_port(inst.findITerm("CLK").getNet())
    if re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()):
        return clock_port(next(term for term in inst.getITerms() if term.isInputSignal()).getNet())
    return None


def onward(net):
    """The scan flops whose SI this net reaches, through buffers and inverters that repair may have added."""
    found = []
    for term in net.getITerms():
        inst = term.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and term.getMTerm().getName() == "SI":
            found.append(inst)
        elif term.isInputSignal() and re.match(r"(BUF|INV)", master):
            found += onward(inst.getFirstOutput().getNet())
    return found


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
chained = set()
for index in range(CHAINS):
    term = block.findBTerm(f"scan_in[{index}]")
    net = term.getNet() if term is not None else None
    clocks, length = set(), 0
    while net is not None:
        following = onward(net)
        if len(following) != 1:
            break
        flop = following[0]
        if flop.getName() in chained:
            fail(f"chain {index}: {flop.getName()} is on two chains")
            break
        chained.add(flop.getName())
        clocks.add(clock_port(flop.findITerm("CLK").getNet()))
        length += 1
        net = flop.findITerm("QN").getNet()
    if length == 0:
        fail(f"chain {index}: scan_in[{index}] reaches no scan flop")
    elif len(clocks) != 1:
        fail(f"chain {index}: {length} flops on clocks {sorted(map(str, clocks))}")
    elif clocks != ({"clk_ring"} if index == RING_CHAIN else {"clk_core"}):
        fail(f"chain {index}: clocked by {clocks.pop()}")
    print(f"chain {index}: {length} flops on {' '.join(sorted(map(str, clocks)))}")
if scan_flops - chained:
    fail(f"{len(scan_flops - chained)} scan flops are on no chain")

# VERDICT
print(f"utilization {100 * utilization:.2f}% of {core_area:.0f} um2, side {side:.3f} um, {len(macros)} macros")
for text in failures:
    print(f"FAIL {text}")
print("floorplan check " + ("failed" if failures else "passed"))
# SWIG reports leaked geometry at interpreter exit, so the check leaves at once.
sys.stdout.flush()
os._exit(1 if failures else 0)
