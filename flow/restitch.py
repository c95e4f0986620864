import collections
import csv
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_DB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# CHAINS AS STITCHED
chains = collections.defaultdict(list)
clock = {}
with open(os.environ["SCAN_CHAINS"]) as table:
    for row in csv.DictReader(line for line in table if not line.startswith("#")):
        chains[int(row["chain"])].append(block.findInst(row["instance"]))
        clock[row["instance"]] = row["clock"]


# ORDER BY CLOCK LEAF
# Stitched by location before the tree was built, neighbours in a chain often hang on branches of the tree that
# arrive up to 130 ps apart at the fast corner, which made 15,000 scan paths miss hold. Each chain keeps its flops,
# its first and its last, and takes the leaves of the tree in a serpentine of their centres, the flops of one leaf
# one after another, so that most scan paths stay inside one leaf.
def position(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


strip = 3.24


def serpentine(x, y):
    band = int(y // strip)
    return band, x if band % 2 == 0 else -x


def reorder(chain):
    head = [flop for flop in chain[:-1] if flop.getMaster().getName().startswith("SDFL")]
    body = [flop for flop in chain[:-1] if flop not in head]
    leaves = collections.defaultdict(list)
    for flop in body:
        leaves[flop.findITerm("CLK").getNet().getName()].append(flop)
    centres = {}
    for name, members in leaves.items():
        points = [position(flop) for flop in members]
        centres[name] = serpentine(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    ordered = []
    for name in sorted(leaves, key=lambda name: centres[name]):
        ordered += sorted(leaves[name], key=lambda flop: serpentine(*position(flop)))
    return head + ordered + [chain[-1]], len(leaves)


# RECONNECT
# SI of each flop takes QN of the one before; the chain's input, its last flop and its output gate stay as they were.
rows = []
report = []
for index in sorted(chains):
    old = chains[index]
    new, leaf_count = reorder(old)
    if sorted(flop.getName() for flop in new) != sorted(flop.getName() for flop in old):
        sys.exit(f"restitch: chain {index} lost or gained flops")
    data = old[0].findITerm("SI").getNet()
    for order, flop in enumerate(new):
        term = flop.findITerm("SI")
        term.disconnect()
        term.connect(data)
        data = flop.findITerm("QN").getNet()
        rows.append((index, order, flop.getName(), clock[flop.getName()]))
    changed = sum(1 for a, b in zip(old, new) if a.getName() != b.getName())
    report.append(f"chain {index}: {len(new):6} flops over {leaf_count} clock leaves, {changed} places changed")

# WRITE
out_dir = os.environ["STAGE_DIR"]
design.writeDb(f"{out_dir}/restitch.odb")
with open(f"{out_dir}/scan_chains.csv", "w") as table:
    table.write("# Written by flow/restitch.py: SI of each flop takes QN of the one before, and chains of odd length end in an inverter\n")
    table.write("chain,position,instance,clock\n")
    for row in rows:
        table.write(",".join(map(str, row)) + "\n")
with open(f"{out_dir}/report.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
print(open(f"{out_dir}/report.txt").read())
