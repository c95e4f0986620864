#!/bin/bash
# The own checks fail on a floorplan report at 60.4% utilization, and on a missing report.
set -uo pipefail
cd "$(dirname "$0")/.."
database=${1:-build/flow/final/baqm.odb}
spef=${2:-build/flow/final/baqm.spef}
work=build/own_checks
mkdir -p "$work"

passed=0
failed=0
while read -r name report text; do
    FINAL_DB=$database FINAL_SPEF=$spef FLOORPLAN_REPORT=$report \
        openroad -no_init -no_splash -exit -threads 3 checks/own_checks.tcl > "$work/$name.log" 2>&1
    status=$?
    line=$(grep '^OWN-CHECKS' "$work/$name.log")
    echo "$name: $line"
    if [ "$status" -ne 0 ] && [[ $line == "OWN-CHECKS FAIL"*"$text"* ]]; then
        passed=$((passed + 1))
    else
        echo "$name: expected a failure on $text, got status $status"
        failed=$((failed + 1))
    fi
done <<CASES
crowded tests/cases/own_checks/floorplan_crowded.txt utilization 60.40% outside 51 to 53%
missing tests/cases/own_checks/missing.txt no floorplan report
CASES

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
