#!/bin/bash
# The bank-row drop report passes hand-made maps within the target, and fails maps with one even bank node at 20 mV
# and a folder without maps. The node coordinates follow the macro placement of the 332.1 um floorplan. The maps'
# column names were written before any sign-off map had been read, and the parser finds its columns by name.
set -uo pipefail
cd "$(dirname "$0")/.."
database=${1:-build/flow/final/baqm.odb}
cases=tests/cases/ir_rows
work=build/ir_rows
mkdir -p "$work"

# name, map folder, expected verdict, text that the verdict line must hold
passed=0
failed=0
while read -r name folder verdict text; do
    openroad -python -no_splash -exit -threads 1 checks/ir_rows.py "$database" "$folder" > "$work/$name.log" 2>&1
    status=$?
    line=$(grep '^IR-ROWS' "$work/$name.log")
    if [ "$verdict" = PASS ] && [ "$status" -eq 0 ] && [[ $line == "IR-ROWS PASS"* ]]; then
        passed=$((passed + 1))
    elif [ "$verdict" = FAIL ] && [ "$status" -ne 0 ] && [[ $line == "IR-ROWS FAIL"*"$text"* ]]; then
        passed=$((passed + 1))
    else
        echo "$name: expected $verdict ($text), got status $status:"
        failed=$((failed + 1))
    fi
    echo "$name: $line"
done <<CASES
good $cases/good PASS -
hot_bank $cases/hot_bank FAIL even bank row 2.86% over 2.5%
missing $cases/missing FAIL no map
CASES

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
