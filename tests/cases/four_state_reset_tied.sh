#!/usr/bin/env bash
# usage: four_state_reset_tied.sh NETLIST COPY [PORT]
# writes a copy of NETLIST in which the flop behind output PORT (north_error by default)
# has its asynchronous reset or set pin tied inactive, through any buffers at the port.
set -euo pipefail

netlist=$1
copy=$2
port=${3:-north_error}

gawk -v port="$port" '
function pin_net(text, name,    found) {
    if (match(text, "\\." name "\\( *([^)]*[^) ]) *\\)", found))
        return found[1]
    return ""
}

function close_instance(    output) {
    output = pin_net(text, "Q")
    if (output == "")
        output = pin_net(text, "X")
    if (output != "") {
        driver[output] = name
        master[name] = cell
        source[name] = pin_net(text, "A")
    }
    inside = 0
}

# first pass: drivers of every net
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

# pick the flop, following buffers back from the port
FNR == 1 {
    target = driver[port]
    while (target != "" && master[target] ~ /__(buf|clkbuf)_/)
        target = driver[source[target]]
    if (target == "" || master[target] !~ /__s?df[rs]tp_/) {
        print "no flop with a reset drives " port > "/dev/stderr"
        exit 1
    }
    print "tied the reset of " target " (" master[target] ") behind " port > "/dev/stderr"
    inside = 0
}

# second pass: copy, tying the reset of that flop
{
    if (!inside && match($0, /^ *(sky130_[A-Za-z0-9_]+) +(\\[^ ]+ |[A-Za-z_][A-Za-z0-9_$]*) *\(/, found) && found[2] == target)
        inside = 1
    if (inside) {
        sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)")
        sub(/\.SET_B\([^)]*\)/, ".SET_B(1'"'"'b1)")
        if ($0 ~ /\);/)
            inside = 0
    }
    print
}
' "$netlist" "$netlist" > "$copy"
