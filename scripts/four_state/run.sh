#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/vma/1_synth.v}
queue_rows=${QUEUE_ROWS:-3}
work=${WORK_DIR:-build/vma/checks/four_state/$(basename "$netlist" .v)}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    if [[ ! -f $file ]]; then
        echo "FOUR-STATE FAIL: $file is missing"
        exit 1
    fi
done
if grep -q '\.VPWR(' "$netlist"; then
    echo "FOUR-STATE FAIL: $netlist carries supply pins; write it without them"
    exit 1
fi
mkdir -p "$work"

# run-time copy of the macro model
# icarus needs the memory array declared before the port blocks that index it, and the
# read messages are turned off because every idle cycle would print one per bank
sed -e '1i `timescale 1ns / 1ps' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/^ *output \[DATA_WIDTH-1:0\] dout1;/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$sram" > "$work/sram.v"

# compile and run
echo "netlist $netlist"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$work/four_state.vvp" \
    scripts/four_state/four_state_tb.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$work/sram.v" "$netlist" || { echo "FOUR-STATE FAIL: compilation failed"; exit 1; }
status=0
timeout 900 vvp -n "$work/four_state.vvp" +queue_rows="$queue_rows" > "$work/four_state.log" 2>&1 || status=$?
cat "$work/four_state.log"
echo "run time $((SECONDS - start)) s"

if [[ $status -ne 0 ]] || ! grep -q '^FOUR-STATE PASS' "$work/four_state.log"; then
    grep -q '^FOUR-STATE FAIL' "$work/four_state.log" || echo "FOUR-STATE FAIL: simulation ended with status $status"
    exit 1
fi
