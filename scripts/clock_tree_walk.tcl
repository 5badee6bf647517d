# Walks the clk tree from its port on a database with its parasitics (CHECK_DB, CHECK_SPEF or
# placement estimates, CORNER) and writes to OUT_DIR: the latency and skew reports, one row per
# clock cell (stages.tsv: arrival at input and output, cell delay, slew, fanout, net span), one
# row per sink (sinks.tsv: late and early arrival, slew, the kinds of cells above it), the
# latest and earliest sink paths in full, the latency without derates, and routed lengths of
# the top clock nets. Used for runs/clock_tree_analysis.rst.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
source [file join [file dirname [info script]] timed_database.tcl]

set out $::env(OUT_DIR)
file mkdir $out
set corner $::env(CORNER)

open_timed_database $::env(CHECK_DB) $corner
if {[info exists ::env(NO_DERATE)]} {
    unset_timing_derate
}

report_clock_latency -clock clk -digits 3 > $out/latency_clk.txt
report_clock_skew -setup -digits 3 > $out/skew_clk.txt

set block [ord::get_db_block]

proc kind {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clk_port_buffer* $name]} { return port }
    if {[string match *__sdlclkp_* $master]} { return [expr {[string match *_copy* $name] ? "gate_copy" : "gate"}] }
    if {[string match *_trim? $name]} { return trim }
    if {[string match *_leaf? $name] || [string match *_leaf?? $name]} { return gate_leaf }
    if {[string match *_clk?_buffer $name]} { return macro_buffer }
    if {[string match clkbuf_* $name]} { return cts }
    return other
}

proc net_length {net} {
    set box [$net getTermBBox]
    return [to_um [expr {[$box dx] + [$box dy]}]]
}

proc arrival {pin_name field} {
    set value [get_property [get_pins $pin_name] $field]
    return $value
}

proc slew {pin_name} {
    if {[catch {get_property [get_pins $pin_name] slew_max_rise} value]} { return -1 }
    return $value
}

# walk the tree: stage records and one path per sink
set stages [open $out/stages.tsv w]
puts $stages "depth\tinstance\tmaster\tkind\tabove_gate\tx_um\ty_um\tin_arrival\tout_arrival\tcell_delay\tin_slew\tfanout\tnet_um\tnet\tdriver_to_in_wire"
set sinks [open $out/sinks.tsv w]
puts $sinks "pin\tmaster\tsink_kind\tgated\tdepth\tarrival_max\tarrival_min\tslew\tchain"

set clock_net [[$block findBTerm clk] getNet]
# queue: net, depth, chain, gated, driver output pin name
set queue [list [list $clock_net 0 {} 0 clk]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth chain gated driver_pin
    if {$driver_pin eq "clk"} {
        set driver_arrival 0.0
    } else {
        set driver_arrival [arrival $driver_pin arrival_max_rise]
    }
    set fanout 0
    foreach term [$net getITerms] { if {[$term isInputSignal] || ![$term isOutputSignal]} { incr fanout } }
    set length [net_length $net]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin_name [$term getName]
        set kind [kind $inst]
        set buffer_like [expr {[string match *__clkbuf_* $master] || [string match *__buf_* $master] || [string match *__sdlclkp_* $master] || [string match *__clkinv* $master] || [string match *__inv_* $master]}]
        if {$buffer_like && [$term getMTerm] ne "" && [[$term getMTerm] getName] in {A CLK}} {
            if {[string match *__sdlclkp_* $master]} {
                set output [$inst findITerm GCLK]
                set next_gated 1
            } else {
                set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
                set next_gated $gated
            }
            set out_net [$output getNet]
            set in_arrival [arrival $pin_name arrival_max_rise]
            set out_arrival [arrival [$output getName] arrival_max_rise]
            lassign [$inst getLocation] x y
            set child_fanout 0
            if {$out_net ne "NULL"} { foreach child [$out_net getITerms] { if {![$child isOutputSignal]} { incr child_fanout } } }
            puts $stages [join [list [expr {$depth + 1}] [$inst getName] $master $kind $gated [to_um $x] [to_um $y] \
                $in_arrival $out_arrival [expr {$out_arrival - $in_arrival}] [slew $pin_name] $child_fanout \
                [expr {$out_net eq "NULL" ? 0 : [net_length $out_net]}] [expr {$out_net eq "NULL" ? "" : [$out_net getName]}] \
                [expr {$in_arrival - $driver_arrival}]] \t]
            if {$out_net ne "NULL"} {
                lappend queue [list $out_net [expr {$depth + 1}] [concat $chain [list $kind]] $next_gated [$output getName]]
            }
        } else {
            set sink_kind [expr {$master eq $macro_cell ? "macro" : "flop"}]
            set late [arrival $pin_name arrival_max_rise]
            set early [arrival $pin_name arrival_min_rise]
            puts $sinks [join [list $pin_name $master $sink_kind $gated $depth $late $early [slew $pin_name] [join $chain ,]] \t]
        }
    }
}
close $stages
close $sinks

# worst and best sink paths
proc sink_rows {file} {
    set handle [open $file]
    gets $handle
    set rows {}
    while {[gets $handle line] >= 0} { lappend rows [split $line \t] }
    close $handle
    return $rows
}
set rows [sink_rows $out/sinks.tsv]
set flops [lsearch -all -inline -index 2 $rows flop]
set by_late [lsort -real -index 5 $flops]
set latest [lindex $by_late end 0]
set earliest_flop [lindex [lsort -real -index 6 $flops] 0 0]
set earliest_any [lindex [lsort -real -index 6 $rows] 0 0]
puts "latest flop $latest, earliest flop $earliest_flop, earliest sink $earliest_any"
set latest_inst [file dirname [string map {/ " "} $latest]]
proc inst_of {pin} { return [string range $pin 0 [expr {[string last / $pin] - 1}]] }
report_checks -from [get_pins $latest] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $out/path_latest.txt
report_checks -from [get_pins $earliest_flop] -path_delay min -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $out/path_earliest_flop.txt
if {$earliest_any ne $earliest_flop} {
    catch {report_checks -to [get_pins $earliest_any] -path_delay max -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 > $out/path_earliest_sink.txt}
    set fh [open $out/path_earliest_sink_arrivals.txt w]
    foreach pin [list $earliest_any] { puts $fh "$pin [arrival $pin arrival_min_rise] [arrival $pin arrival_max_rise]" }
    close $fh
}
unset_timing_derate
report_clock_latency -clock clk -digits 3 > $out/latency_clk_noderate.txt
report_clock_latency -clock ring_clk -digits 3 > $out/latency_ring_clk_noderate.txt
set top_nets {}
foreach row [sink_rows $out/stages.tsv] {
    if {[lindex $row 0] <= 4 && [lindex $row 13] ne ""} { lappend top_nets [lindex $row 13] }
}
lappend top_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]
foreach net_name [lsort -unique $top_nets] {
    catch {report_wire_length -net $net_name -detailed_route} message
    puts "wire $net_name: $message"
}
puts done
