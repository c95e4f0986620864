#!/bin/bash
# The X check fails on a copy of the RTL whose ingest skid entry has lost its reset.
set -uo pipefail
cd "$(dirname "$0")/.."
work=build/xcheck/lost_reset
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.sv "$work/rtl/"

# DROP ONE RESET
# skid_valid then holds X with the inputs idle, and ready_q follows it.
sed -i '0,/^      skid_valid <= 1.b0;$/{//d}' "$work/rtl/baqm_ingest.sv"
if diff -q rtl/baqm_ingest.sv "$work/rtl/baqm_ingest.sv" > /dev/null; then
    echo "the reset of skid_valid was not found in baqm_ingest"
    exit 1
fi
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$work/rtl/#g")

# CHECK
SOURCES=$sources XCHECK_DIR=$work checks/xcheck.sh > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ "$status" -eq 0 ]; then
    echo "the X check passes an ingest skid entry without reset"
    exit 1
fi
if ! grep -q '^ba_ready unknown' "$work/check.log" || ! grep -q '^XCHECK FAIL rtl' "$work/check.log"; then
    echo "the X check failed for another reason"
    exit 1
fi
echo "the X check fails on the lost reset as it should"
