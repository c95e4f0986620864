import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
db = design.getTech().getDB()

# SCAN ENABLE
scan_en = block.findBTerm("scan_en").getNet()
if scan_en is None:
    sys.exit("swap: the port scan_en drives no net")

# SWAP
# ASAP7's scan flops (SDFH, SDFL) have the pins of DFFHQN and DFFLQN plus SE and SI, so odb refuses swapMaster.
# Each flop is rebuilt in place under its own name, with SE on scan_en and SI left for the stitching stage. The
# reset synchronizers' stages are kit flops instantiated in the RTL and stay plain, out of the chains.
twins = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}
synchronizer = re.compile(r"_reset\.u_stage\d$")
swapped = collections.Counter()
for inst in list(block.getInsts()):
    old = inst.getMaster().getName()
    found = re.fullmatch(r"(DFFHQN|DFFLQN)(x\d)_ASAP7_75t_(\w+)", old)
    if not found or synchronizer.search(inst.getName()):
        continue
    master = db.findMaster(f"{twins[found[1]]}{found[2]}_ASAP7_75t_{found[3]}")
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet() is not None}
    location, orient, status = inst.getLocation(), inst.getOrient(), inst.getPlacementStatus()
    odb.dbInst.destroy(inst)
    twin = odb.dbInst.create(block, master, name)
    for pin, net in nets.items():
        twin.findITerm(pin).connect(net)
    twin.findITerm("SE").connect(scan_en)
    twin.setLocation(*location)
    twin.setOrient(orient)
    twin.setPlacementStatus(status)
    swapped[f"{old} -> {master.getName()}"] += 1

design.evalTclString("global_connect")

# WRITE
out_dir = os.environ["STAGE_DIR"]
design.writeDb(f"{out_dir}/swap.odb")
left = [inst.getName() for inst in block.getInsts()
        if re.match(r"DFF", inst.getMaster().getName()) and not synchronizer.search(inst.getName())]
with open(f"{out_dir}/report.txt", "w") as report:
    for pair, count in sorted(swapped.items()):
        report.write(f"{count:6} {pair}\n")
    report.write(f"{len(left):6} flops without a scan twin\n")
print(open(f"{out_dir}/report.txt").read())
if left:
    sys.exit(f"swap: {len(left)} flops have no scan twin, for example {left[0]}")
