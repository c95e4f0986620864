#!/bin/sh
set -e
cd "$(dirname "$0")/.."
# design files; a netlist with its cell models may stand in for the RTL
SOURCES=${SOURCES:-"tb/macros/*.sv rtl/*.sv"}
TESTS=${*:-"workload bitmaps same_agreement retries agreements refusals backpressure ring core_reset,ring_reset,reset_edges update hazards random stalled_release late_release_stall late_release_rounds skip_raise acked_skip held_credits credit_lap teardown_skip held_age held_age_fast reset_crossing lane_rate"}

# models of the kit cells that the RTL names: clock gates and the reset synchronizers' flops (sign-off takes them
# from Liberty)
# LANES builds the design at another lane count, in a folder of its own
OUT=build/tb${LANES:+/lanes$LANES}
DEFINES=${LANES:++define+BAQM_LANES=$LANES}
mkdir -p $OUT
: > $OUT/cells.sv
for cell in $(grep -oh 'ICGx[0-9p]*_ASAP7_75t_[A-Z]*' rtl/*.sv | sort -u); do
  cat >> $OUT/cells.sv <<MODEL
module $cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
done
cat >> $OUT/cells.sv <<'MODEL'
module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic CLK, input logic D);
  always_ff @(posedge CLK) QN <= ~D;
endmodule
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic CLK, input logic D, input logic RESETN, input logic SETN);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
MODEL

verilator --binary --timing -j ${JOBS:-4} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module baqm_tb -Itb -Mdir $OUT/obj -o baqm_tb $DEFINES \
  $OUT/cells.sv $SOURCES tb/baqm_tb.sv > $OUT/build.log 2>&1 || { tail -40 $OUT/build.log; exit 1; }

status=0
for test in $TESTS; do
  start=$(date +%s.%N)
  $OUT/obj/baqm_tb +test=$test +seed=1 +period_ns=1.25 > $OUT/$test.log 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- \|^FIGURE' $OUT/$test.log | grep -v '^$' | tail -1)
  printf '%-16s %6.2f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "$verdict"
  grep '^FIGURE' $OUT/$test.log || true
  if [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $OUT/$test.log; then
    status=1
  fi
done
exit $status
