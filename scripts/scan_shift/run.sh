#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${NETLIST:-build/vma/4_place.v}
chains=${CHAINS:-build/vma/reports/scan_chains.txt}
work=${WORK_DIR:-build/vma/checks/scan_shift/$(basename "$netlist" .v)}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
    if [[ ! -f $file ]]; then
        echo "SCAN FAIL: $file is missing"
        exit 1
    fi
done
if grep -q '\.VPWR(' "$netlist"; then
    echo "SCAN FAIL: $netlist carries supply pins; write it without them"
    exit 1
fi
mkdir -p "$work"

# chain report
# chains 0 to 7 shift on clk and chain 8 on ring_clk, and each chain's end flops must be
# instances of the netlist (compared without the escape characters of either side)
awk '$1 ~ /^sky130_/ && $3 ~ /^\(/ { name = $2; gsub(/\\/, "", name); print name }' "$netlist" > "$work/instances.txt"
plusargs=()
errors=0
for chain in 0 1 2 3 4 5 6 7 8; do
    line=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain' "$chains")
    expected_clock=clk
    [[ $chain -eq 8 ]] && expected_clock=ring_clk
    if [[ -z $line ]]; then
        echo "chain $chain missing from $chains FAIL"
        errors=$((errors + 1))
        continue
    fi
    if [[ $(wc -l <<< "$line") -ne 1 ]]; then
        echo "chain $chain listed more than once in $chains FAIL"
        errors=$((errors + 1))
        continue
    fi
    read -r _ _ clock_word clock length_word length first_word first last_word last extra <<< "$line"
    if [[ $clock_word != clock || $length_word != length || $first_word != first || $last_word != last \
          || -n ${extra:-} || ! $length =~ ^[1-9][0-9]*$ ]]; then
        echo "chain $chain line not understood: $line FAIL"
        errors=$((errors + 1))
        continue
    fi
    if [[ $clock != "$expected_clock" ]]; then
        echo "chain $chain clock $clock, expected $expected_clock FAIL"
        errors=$((errors + 1))
    fi
    for instance in "$first" "$last"; do
        if ! grep -q -x -F -- "${instance//\\/}" "$work/instances.txt"; then
            echo "chain $chain end flop $instance not in $netlist FAIL"
            errors=$((errors + 1))
        fi
    done
    plusargs+=("+length$chain=$length")
done
if [[ $errors -ne 0 ]]; then
    echo "SCAN FAIL: $errors problems in $chains"
    exit 1
fi

# run-time copy of the macro model
# icarus needs the memory array declared before the port blocks that index it, and the
# read messages are turned off to keep the log to the chains
sed -e '1i `timescale 1ns / 1ps' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/^ *output \[DATA_WIDTH-1:0\] dout1;/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
    -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' \
    "$sram" > "$work/sram.v"

# compile and shift
echo "netlist $netlist, chains $chains"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    scripts/scan_shift/scan_shift_tb.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$work/sram.v" "$netlist" || { echo "SCAN FAIL: compilation failed"; exit 1; }
status=0
timeout 1800 vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" > "$work/scan_shift.log" 2>&1 || status=$?
cat "$work/scan_shift.log"
echo "run time $((SECONDS - start)) s"

if [[ $status -ne 0 ]] || ! grep -q '^SCAN PASS' "$work/scan_shift.log"; then
    grep -q '^SCAN FAIL' "$work/scan_shift.log" || echo "SCAN FAIL: simulation ended with status $status"
    exit 1
fi
