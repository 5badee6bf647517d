#!/usr/bin/env bash
# usage: damage_views.sh HANDOFF COPY
# bad input for scripts/check_views.py: a copy of the hand-off folder HANDOFF in which the
# typical Liberty view stops partway, the GDS has lost its top cell vma, one functional
# constraint names a port that does not exist, and the shift constraints take their core period
# from a variable. The check must fail on all four.
set -euo pipefail

handoff=$1
copy=$2

mkdir -p "$copy"
for file in "$handoff"/*; do
    ln -sf "$(realpath "$file")" "$copy/$(basename "$file")"
done

rm "$copy/vma_tt_025C_1v80.lib"
head -c 20000 "$handoff/vma_tt_025C_1v80.lib" > "$copy/vma_tt_025C_1v80.lib"

rm "$copy/vma_func.sdc"
sed 's/\[get_ports {west_req_valid}\]/[get_ports {west_request_valid}]/' "$handoff/vma_func.sdc" > "$copy/vma_func.sdc"
grep -q west_request_valid "$copy/vma_func.sdc"

rm "$copy/vma_shift.sdc"
{
    echo "set period 50.0"
    sed 's/create_clock -name clk -period 50.0000/create_clock -name clk -period $period/' "$handoff/vma_shift.sdc"
} > "$copy/vma_shift.sdc"
grep -q 'period \$period' "$copy/vma_shift.sdc"

rm "$copy/vma.gds"
"${PYTHON_EXE:-python3}" - "$handoff/vma.gds" "$copy/vma.gds" <<'EOF'
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("vma").name = "vma_renamed"
layout.write(sys.argv[2])
EOF
