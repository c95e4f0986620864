#!/bin/bash
# The scan shift fails on a copy of the stitched database in which two flops of chain 3 trade their SI nets.
set -euo pipefail
database=${1:-build/flow/stitch/stitch.odb}
chains=${2:-build/flow/stitch/scan_chains.csv}
work=build/scan/broken
mkdir -p "$work"

# SWAP TWO SCAN INPUTS
# Positions 1000 and 2000 trade SI, so chain 3 skips the flops between them, which form a loop of their own.
cat > "$work/swap.py" <<'PYTHON'
import csv, sys
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
rows = list(csv.DictReader(line for line in open(sys.argv[2]) if not line.startswith("#")))
names = {int(row["position"]): row["instance"] for row in rows if row["chain"] == "3"}
first, second = (block.findInst(names[position]).findITerm("SI") for position in (1000, 2000))
first_net, second_net = first.getNet(), second.getNet()
first.disconnect()
second.disconnect()
first.connect(second_net)
second.connect(first_net)
print(f"swapped SI of {names[1000]} and {names[2000]}")
design.writeDb(sys.argv[3])
PYTHON
openroad -python -no_splash -exit "$work/swap.py" "$database" "$chains" "$work/broken.odb" > "$work/swap.log" 2>&1 \
    || { tail -5 "$work/swap.log"; exit 1; }
grep swapped "$work/swap.log"

# SHIFT
if make --no-print-directory scan-shift SCAN_DB="$work/broken.odb" SCAN_CHAINS="$chains" SCAN_DIR="$work" \
    > "$work/make.log" 2>&1; then
    echo "the scan shift passes a chain with two SI nets swapped"
    exit 1
fi
grep '^chain\|^SCAN SHIFT' "$work/make.log"
if ! grep -q '^chain 3: cycle' "$work/make.log" || ! grep -q '^SCAN SHIFT FAIL' "$work/make.log"; then
    echo "the scan shift failed for another reason:"
    tail -5 "$work/make.log"
    exit 1
fi
if grep '^chain [0124567]: length' "$work/make.log" | grep -q FAIL; then
    echo "the scan shift fails chains that were not touched"
    exit 1
fi
echo "the scan shift fails on the swapped chain as it should"
