#!/bin/bash
# The floorplan check passes on the stitched database and fails on a copy with one bank turned to R180.
set -euo pipefail
database=${1:-build/flow/stitch/stitch.odb}
synth_report=${2:-build/flow/synth/report.txt}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

cat > "$work/rotate.py" <<'PYTHON'
import sys
from openroad import Design, Tech
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
bank = next(inst for inst in design.getBlock().getInsts() if inst.getMaster().getName() == "fakeram_256x128")
box = bank.getBBox()
x, y = box.xMin(), box.yMin()
bank.setPlacementStatus("PLACED")
bank.setOrient("R180")
bank.setLocation(x, y)
bank.setPlacementStatus("FIRM")
design.writeDb(sys.argv[2])
PYTHON

passed=0
failed=0
if openroad -python -exit flow/check_floorplan.py "$database" "$synth_report" > "$work/good.log" 2>&1; then
    passed=$((passed + 1))
else
    echo "the check fails on the flow's own database:"
    grep FAIL "$work/good.log" || tail -5 "$work/good.log"
    failed=$((failed + 1))
fi

openroad -python -exit "$work/rotate.py" "$database" "$work/rotated.odb" > "$work/rotate.log" 2>&1
if openroad -python -exit flow/check_floorplan.py "$work/rotated.odb" "$synth_report" > "$work/bad.log" 2>&1; then
    echo "the check passes a database with a bank at R180"
    failed=$((failed + 1))
elif grep -q "orientation R180" "$work/bad.log"; then
    grep "FAIL" "$work/bad.log"
    passed=$((passed + 1))
else
    echo "the check failed on the rotated bank for another reason:"
    tail -5 "$work/bad.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
