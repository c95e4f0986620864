import collections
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
db = design.getTech().getDB()
dbu = block.getDbUnitsPerMicron()
sys.setrecursionlimit(100000)


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def inputs(inst):
    return [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]


# CLOCK OF EACH FLOP
# A clock pin is traced back through clock gates, buffers and inverters to its port.
def clock_port(net):
    source = driver(net)
    if isinstance(source, odb.dbBTerm):
        return source.getName()
    if source is None:
        return None
    inst = source.getInst()
    name = inst.getMaster().getName()
    if name.startswith("ICG"):
        return clock_port(inst.findITerm("CLK").getNet())
    if re.match(r"(BUF|INV|CKINV|HB)", name):
        return clock_port(inputs(inst)[0].getNet())
    return None


flops = [inst for inst in block.getInsts() if re.match(r"SDF[HL]", inst.getMaster().getName())]
registers = [inst for inst in block.getInsts() if re.match(r"SDF[HL]|DFF", inst.getMaster().getName())]
clock = {}
for register in registers:
    port = clock_port(register.findITerm("CLK").getNet())
    if port not in ("clk_core", "clk_ring"):
        sys.exit(f"stitch: {register.getName()} is clocked from {port}")
    clock[register.getName()] = port
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        clock[inst.getName()] = clock_port(inst.findITerm("clk").getNet())

# SYNCHRONIZER FIRST STAGES
# A flop whose D cone reaches a register of the other clock or an asynchronous reset port may be the first stage
# of a synchronizer, so no chain ends on it. A register with an asynchronous preset or clear also passes on what
# drives those pins.
asynchronous = {"rst_core_n", "rst_ring_n"}
origins = {}


def origin(net):
    key = net.getId()
    if key in origins:
        return origins[key]
    origins[key] = set()
    source = driver(net)
    if isinstance(source, odb.dbBTerm):
        found = {source.getName()} & asynchronous
    elif source is None:
        found = set()
    elif source.getInst().getName() in clock:
        found = {clock[source.getInst().getName()]}
        for pin in ("RESETN", "SETN"):
            term = source.getInst().findITerm(pin)
            if term is not None and term.getNet() is not None:
                found |= origin(term.getNet())
    else:
        found = set().union(*[origin(term.getNet()) for term in inputs(source.getInst())] or [set()])
    origins[key] = found
    return found


first_stage = set()
for flop in flops:
    reached = origin(flop.findITerm("D").getNet())
    if reached & asynchronous or reached - {clock[flop.getName()]}:
        first_stage.add(flop.getName())


# CHAINS
# Flops are taken in a serpentine over strips 3.24 um high, west to east and back, and each clock's list is cut
# into equal runs, so every chain covers one band of the die. Negative-edge flops lead their chain, so that no
# bit passes two flops in one shift cycle.
def position(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


strip = 3.24


def serpentine(inst):
    x, y = position(inst)
    band = int(y // strip)
    return band, x if band % 2 == 0 else -x


def split(items, count):
    size, extra = divmod(len(items), count)
    runs, start = [], 0
    for index in range(count):
        end = start + size + (index < extra)
        runs.append(items[start:end])
        start = end
    return runs


core = sorted((flop for flop in flops if clock[flop.getName()] == "clk_core"), key=serpentine)
ring = sorted((flop for flop in flops if clock[flop.getName()] == "clk_ring"), key=serpentine)
chains = split(core, plan.SCAN_CHAINS - 1) + [ring]
for index, chain in enumerate(chains):
    chain.sort(key=lambda inst: not inst.getMaster().getName().startswith("SDFL"))
    tail = len(chain) - 1
    while tail >= 0 and chain[tail].getName() in first_stage:
        tail -= 1
    if tail < 0:
        sys.exit(f"stitch: chain {index} holds only synchronizer stages")
    chain.append(chain.pop(tail))


# CONNECT
def new_net(name):
    net = block.findNet(name)
    return net if net is not None else odb.dbNet.create(block, name)


scan_en = block.findBTerm("scan_en").getNet()
and_gate = db.findMaster("AND2x2_ASAP7_75t_L")
inverter = db.findMaster("INVx1_ASAP7_75t_L")
rows = []
for index, chain in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(new_net(f"scan_in[{index}]"))
    data = scan_in.getNet()
    for order, flop in enumerate(chain):
        flop.findITerm("SI").connect(data)
        data = flop.findITerm("QN").getNet()
        if data is None:
            data = new_net(f"scan_chain_{index}_{order}")
            flop.findITerm("QN").connect(data)
        rows.append((index, order, flop.getName(), clock[flop.getName()]))

    # Every SDF flop gives only QN, so a chain of odd length ends in an inverter and each chain passes its
    # input unchanged after one shift per flop. The output gate holds scan_out low while scan_en is low.
    scan_out = block.findBTerm(f"scan_out[{index}]")
    x, y = [value * dbu for value in position(chain[-1])]
    if len(chain) % 2:
        invert = odb.dbInst.create(block, inverter, f"scan_out_invert_{index}")
        invert.findITerm("A").connect(data)
        data = new_net(f"scan_out_inverted_{index}")
        invert.findITerm("Y").connect(data)
        invert.setLocation(int(x), int(y))
        invert.setPlacementStatus("PLACED")
    gate = odb.dbInst.create(block, and_gate, f"scan_out_gate_{index}")
    gate.findITerm("A").connect(data)
    gate.findITerm("B").connect(scan_en)
    scan_out.disconnect()
    output = odb.dbNet.create(block, f"scan_out_{index}")
    scan_out.connect(output)
    gate.findITerm("Y").connect(output)
    pin = scan_out.getBBox()
    gate.setLocation(pin.xMin(), max(pin.yMin(), int(plan.CORE_MARGIN * dbu)))
    gate.setPlacementStatus("PLACED")

# Tie cells that drove only the scan outputs go.
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        net = inst.findITerm("L" if "TIELO" in inst.getMaster().getName() else "H").getNet()
        if net is None or (len(net.getITerms()) == 1 and not net.getBTerms()):
            odb.dbInst.destroy(inst)
            if net is not None:
                odb.dbNet.destroy(net)
design.evalTclString("global_connect")

# WRITE
out_dir = os.environ["STAGE_DIR"]
design.writeDb(f"{out_dir}/stitch.odb")
with open(f"{out_dir}/scan_chains.csv", "w") as table:
    table.write("# Written by flow/stitch.py: SI of each flop takes QN of the one before, and chains of odd length end in an inverter\n")
    table.write("chain,position,instance,clock\n")
    for row in rows:
        table.write(",".join(map(str, row)) + "\n")
with open(f"{out_dir}/report.txt", "w") as report:
    for index, chain in enumerate(chains):
        clocks = sorted({clock[flop.getName()] for flop in chain})
        report.write(f"chain {index}: {len(chain):6} flops on {' '.join(clocks)}, ends on {chain[-1].getName()}\n")
    report.write(f"{len(first_stage)} flops may be synchronizer first stages and end no chain\n")
print(open(f"{out_dir}/report.txt").read())
