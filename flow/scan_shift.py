import collections
import csv
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["SCAN_DB"])
block = design.getBlock()
out_dir = os.environ["SCAN_DIR"]

# CHAIN TABLE
chains = collections.defaultdict(list)
with open(os.environ["SCAN_CHAINS"]) as table:
    rows = csv.DictReader(line for line in table if not line.startswith("#"))
    for row in rows:
        chains[int(row["chain"])].append((int(row["position"]), row["instance"]))
if not chains:
    sys.exit(f"scan_shift: no chains in {os.environ['SCAN_CHAINS']}")


# TRACE
# A scan input is followed back through buffers, inverters and the output gates on scan_en to the pin that
# drives it. Each inverter and each QN pin on the way inverts the data.
def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


# Repair buffers scan_en, so a gate's enable is scan_en when its net leads back to the port through buffers.
def from_scan_en(net):
    while net is not None:
        found = driver(net)
        if isinstance(found, odb.dbBTerm):
            return found.getName() == "scan_en"
        if found is None or not re.match(r"(BUF|HB)", found.getInst().getMaster().getName()):
            return False
        net = next((term.getNet() for term in found.getInst().getITerms() if term.isInputSignal()), None)
    return False


def source(net):
    inversions = 0
    while net is not None:
        found = driver(net)
        if found is None or isinstance(found, odb.dbBTerm):
            return found, inversions
        inst = found.getInst()
        cell = inst.getMaster().getName()
        others = [term.getNet() for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        if re.match(r"(BUF|HB)", cell) and len(others) == 1:
            net = others[0]
        elif re.match(r"(INV|CKINV)", cell) and len(others) == 1:
            inversions += 1
            net = others[0]
        elif re.match(r"AND2", cell) and len(others) == 2 and any(from_scan_en(other) for other in others):
            net = next(other for other in others if not from_scan_en(other))
        else:
            return found, inversions + (found.getMTerm().getName() == "QN")
    return None, inversions


def describe(term):
    if term is None:
        return "nothing"
    if isinstance(term, odb.dbBTerm):
        return f"port {term.getName()}"
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


arguments = []
problems = 0
for index in sorted(chains):
    order = [name for _, name in sorted(chains[index])]
    inversions = 0
    wrong = []
    expected = block.findBTerm(f"scan_in[{index}]")
    for name in order:
        flop = block.findInst(name)
        if flop is None:
            sys.exit(f"scan_shift: chain {index} names {name}, which the database lacks")
        found, count = source(flop.findITerm("SI").getNet())
        inversions += count
        if describe(found) != describe(expected):
            wrong.append(f"SI of {name} comes from {describe(found)}, not {describe(expected)}")
        expected = flop.findITerm("QN")
    found, count = source(block.findBTerm(f"scan_out[{index}]").getNet())
    inversions += count
    if describe(found) != describe(expected):
        wrong.append(f"scan_out[{index}] comes from {describe(found)}, not {describe(expected)}")

    for line in wrong[:3]:
        print(f"chain {index}: {line}")
    problems += len(wrong)
    arguments += [f"+length{index}={len(order)}", f"+invert{index}={inversions % 2}", f"+wrong{index}={len(wrong)}"]
    print(f"chain {index}: {len(order)} flops, {inversions} inversions, {len(wrong)} links differ from the chain table")

with open(f"{out_dir}/chains.args", "w") as args:
    args.write(" ".join(arguments) + "\n")

# CLOCK GATE MODELS
# read_liberty leaves out the integrated clock gates, whose function is a statetable.
gates = sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")})
with open(f"{out_dir}/clock_gates.sv", "w") as models:
    for gate in gates:
        models.write(
            f"module {gate} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n"
            "  logic enable;\n"
            "  always_latch if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"
            "endmodule\n\n"
        )

# NETLIST
# Taps and other cells without signal pins have no model, so they leave this copy.
for inst in list(block.getInsts()):
    if all(term.getSigType() in ("POWER", "GROUND") for term in inst.getMaster().getMTerms()):
        odb.dbInst.destroy(inst)
design.evalTclString(f"write_verilog {out_dir}/baqm.v")
