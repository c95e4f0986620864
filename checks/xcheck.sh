#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-}
work=${XCHECK_DIR:-build/xcheck}
mkdir -p "$work"

fail() {
    echo "XCHECK FAIL $*"
    exit 1
}

# CLOCK GATE MODEL
# The same latch as the bench's, for every ICG cell named in the sources.
clock_gates() {
    for cell in $(grep -oh 'ICGx[0-9p]*\(DC\)\?_ASAP7_75t_[A-Z]*' "$@" | sort -u); do
        cat <<MODEL
module $cell (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
    done
}

if [ -z "$netlist" ]; then
    # RTL
    # Icarus 13 cannot elaborate three modules. It stops with an internal assertion on a member of an element of an
    # unpacked array of packed structs (stage_header[1].kind in baqm_window), and rejects a loop index on the outer
    # dimension of a multi-dimensional packed array followed by a further select (i_bank[j][3:1] in
    # baqm_record_store, q_word[j][3:0] in baqm_walk). Yosys therefore elaborates the RTL with read_slang, with the
    # kit cells and macros as black boxes, lowers the processes with proc alone, and writes one flat Verilog module.
    # Note that an if on an unknown condition then gives X instead of the else branch.
    read -r -a sources <<< "${SOURCES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}"
    [ "${#sources[@]}" -gt 0 ] || fail "rtl: no design files"
    label=rtl
    models=$work/rtl_cells.sv
    clock_gates "${sources[@]}" > "$models"
    cat >> "$models" <<'MODEL'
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
    boxes=$(grep -oh '^module [A-Za-z0-9_]*' "$models" tb/macros/*.sv | sed 's/^module /--blackboxed-module /' | tr '\n' ' ')
    yosys -q -l "$work/convert.log" -p "read_slang --top baqm $boxes $models tb/macros/*.sv ${sources[*]}; proc; write_verilog -noattr $work/baqm_rtl.v" \
        > /dev/null 2>&1 || { grep -m 5 -i error "$work/convert.log"; fail "rtl: yosys could not elaborate the RTL"; }
    design=("$models" "$work/baqm_rtl.v")
else
    # NETLIST
    # The kit's Verilog models under platforms/asap7/verilog/stdcell cover only the RVT cells, and the netlist has LVT
    # and SLVT cells too, so every cell is modelled from the typical Liberty by yosys, as for the scan shift. These
    # models are the Liberty's two-state functions without timing, and yosys leaves out the clock gates, which get the
    # latch model.
    [ -f "$netlist" ] || fail "netlist: $netlist not found"
    label="netlist $netlist"
    libs=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_TT_nldm_2[12]*.lib* 2>/dev/null)
    [ -n "$libs" ] || fail "$label: no typical Liberty under $FLOW_HOME/platforms/asap7/lib/NLDM"
    if [ ! -s "$work/liberty_cells.v" ]; then
        yosys -q -p "$(for lib in $libs; do printf 'read_liberty -ignore_miss_func %s; ' "$lib"; done) write_verilog -noattr $work/liberty_cells.v" \
            > "$work/yosys.log" 2>&1 || { tail -5 "$work/yosys.log"; fail "$label: yosys could not read the Liberty"; }
    fi
    clock_gates "$netlist" > "$work/netlist_gates.sv"
    design=("$work/liberty_cells.v" "$work/netlist_gates.sv" "$netlist")
fi

# BUILD AND RUN
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "${design[@]}" tb/macros/*.sv checks/xcheck_tb.sv \
    > "$work/build.log" 2>&1 || { grep -m 10 -i error "$work/build.log"; fail "$label: Icarus could not build it"; }

# One run for each value of the ring's request before the ring reset, and both must pass (see xcheck_tb.sv)
rm -f "$work"/run_*.log
for request in 0 1; do
    vvp -n "$work/xcheck.vvp" +cycles="${XCHECK_CYCLES:-800}" +ring_request=$request > "$work/run_$request.log" 2>&1 &
done
wait

failed=()
message=
for request in 0 1; do
    log=$work/run_$request.log
    verdict=$(grep -m 1 '^XCHECK \(PASS\|FAIL\)' "$log")
    [ -n "$verdict" ] || { tail -5 "$log"; fail "$label: the run with ring request $request ended without a verdict"; }
    result=${verdict#XCHECK }
    if [[ $result != PASS* ]]; then
        grep -v '^XCHECK\|^VCD\|\$finish' "$log"
        failed+=("$request")
        message=${message:-${result#* }}
    fi
done
if [ "${#failed[@]}" -gt 0 ]; then
    echo "XCHECK FAIL $label: $message, ring request ${failed[*]}"
    exit 1
fi
echo "XCHECK PASS $label: ${result#* }, ring request 0 and 1"
