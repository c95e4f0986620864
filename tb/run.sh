#!/bin/sh
set -e
cd "$(dirname "$0")/.."
# design files; a netlist with its cell models may stand in for the RTL
SOURCES=${SOURCES:-"tb/macros/*.sv rtl/*.sv"}
TESTS=${*:-"workload bitmaps same_agreement retries agreements refusals backpressure ring core_reset,ring_reset,reset_edges update hazards random"}

# models of the kit cells that the RTL names: clock gates and the reset synchronizer's flop (sign-off takes them
# from Liberty)
mkdir -p build/tb
: > build/tb/cells.sv
for cell in $(grep -oh 'ICGx[0-9p]*_ASAP7_75t_[A-Z]*' rtl/*.sv | sort -u); do
  cat >> build/tb/cells.sv <<MODEL
module $cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
done
cat >> build/tb/cells.sv <<'MODEL'
module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic CLK, input logic D);
  always_ff @(posedge CLK) QN <= ~D;
endmodule
MODEL

verilator --binary --timing -j ${JOBS:-4} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module baqm_tb -Itb -Mdir build/tb/obj -o baqm_tb \
  build/tb/cells.sv $SOURCES tb/baqm_tb.sv > build/tb/build.log 2>&1 || { tail -40 build/tb/build.log; exit 1; }

status=0
for test in $TESTS; do
  start=$(date +%s.%N)
  build/tb/obj/baqm_tb +test=$test +seed=1 +period_ns=1.25 > build/tb/$test.log 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- \|^FIGURE' build/tb/$test.log | grep -v '^$' | tail -1)
  printf '%-16s %6.2f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "$verdict"
  grep '^FIGURE' build/tb/$test.log || true
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' build/tb/$test.log; then
    status=1
  fi
done
exit $status
