#!/usr/bin/env bash
# usage: scan_shift_bypass.sh NETLIST CHAINS COPY [CHAIN] [bypass|break]
# writes a copy of NETLIST in which the first flop of CHAIN (3 by default) is left out of
# its chain, so that the chain is one flop shorter than CHAINS reports, or with "break"
# the scan input behind that flop is tied low.
set -euo pipefail

netlist=$1
chains=$2
copy=$3
chain=${4:-3}
mode=${5:-bypass}

first=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain { print $8 }' "$chains")
if [[ -z $first ]]; then
    echo "chain $chain is not in $chains" >&2
    exit 1
fi

gawk -v first="${first//\\/}" -v mode="$mode" '
function pin_net(text, name,    found) {
    if (match(text, "\\." name "\\( *([^)]*[^) ]) *\\)", found))
        return found[1]
    return ""
}

function plain(name) {
    gsub(/\\| /, "", name)
    return name
}

function close_instance() {
    if (cell ~ /__(buf|clkbuf)_/)
        buffer_input[pin_net(text, "X")] = pin_net(text, "A")
    if (pin_net(text, "SCD") != "") {
        scan_input[name] = pin_net(text, "SCD")
        output[name] = pin_net(text, "Q")
    }
    inside = 0
}

# first pass: scan connections and buffers
FNR == NR {
    if (!inside && match($0, /^ *(sky130_[A-Za-z0-9_]+) +(\\[^ ]+ |[A-Za-z_][A-Za-z0-9_$]*) *\(/, found)) {
        inside = 1
        cell = found[1]
        name = found[2]
        text = ""
    }
    if (inside) {
        text = text $0
        if ($0 ~ /\);/)
            close_instance()
    }
    next
}

# find the flop that shifts from the first one, through any buffers
FNR == 1 {
    for (instance in scan_input)
        if (plain(instance) == first)
            start = instance
    if (start == "") {
        print "no scan flop " first " in the netlist" > "/dev/stderr"
        exit 1
    }
    for (instance in scan_input) {
        net = scan_input[instance]
        while (net != output[start] && net in buffer_input)
            net = buffer_input[net]
        if (net == output[start])
            target = instance
    }
    if (target == "") {
        print "no scan flop follows " first > "/dev/stderr"
        exit 1
    }
    replacement = mode == "break" ? "1'"'"'b0" : scan_input[start]
    if (replacement ~ /^\\/)
        replacement = replacement " "
    print mode " at " plain(target) ": scan input " plain(scan_input[target]) " becomes " replacement > "/dev/stderr"
    inside = 0
}

# second pass: copy, rewiring the scan input of that flop
{
    if (!inside && match($0, /^ *(sky130_[A-Za-z0-9_]+) +(\\[^ ]+ |[A-Za-z_][A-Za-z0-9_$]*) *\(/, found) && found[2] == target)
        inside = 1
    if (inside) {
        if (match($0, /\.SCD\( *([^)]*[^) ]) *\)/))
            $0 = substr($0, 1, RSTART - 1) ".SCD(" replacement ")" substr($0, RSTART + RLENGTH)
        if ($0 ~ /\);/)
            inside = 0
    }
    print
}
' "$netlist" "$netlist" > "$copy"
