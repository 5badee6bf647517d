source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

set database $::env(CHECK_DB)
set reserve_ns 2.5
set banks 8
set failures 0

read_db $database
read_views
set_dont_use $dont_use
read_constraints
set_layer_estimates

# parasitics from the routed wires where there are any, else from placement
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
} elseif {[string match *route* [file tail $database]] || [string match *final* [file tail $database]]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# one load-commit net per bank
set nets {}
foreach net [get_nets -hierarchical *load_commit*] {
    lappend nets [get_full_name $net]
}
set nets [lsort -dictionary $nets]
if {[llength $nets] != $banks} {
    fail "found [llength $nets] load-commit nets, expected $banks: $nets"
}

puts [format "%-44s %10s %10s %6s" net slack_ns margin_ns depth]
set worst_slack 1e9
set worst_depth 0
foreach net $nets {
    set paths [find_timing_paths -through [get_nets $net] -path_delay max -corner $slow_corner -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "$net: no constrained path runs through it"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]

    # depth in cells from the launching register to the capturing pin
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {$instance ni $cells} { lappend cells $instance }
    }
    set depth [expr {[llength $cells] - 1}]

    set margin [expr {$slack - $reserve_ns}]
    puts [format "%-44s %10.3f %10.3f %6d" $net $slack $margin $depth]
    if {$slack < $worst_slack} { set worst_slack $slack }
    if {$depth > $worst_depth} { set worst_depth $depth }
    if {$margin < 0} {
        fail "$net: setup slack [format %.3f $slack] ns is below the $reserve_ns ns reserve"
    }
}

if {$worst_slack < 1e9} {
    puts [format "reserve_slack_ns %.3f" $worst_slack]
    puts "grant_loop_depth_cells $worst_depth"
}

if {$failures > 0} {
    puts "check_reserve: $failures failure(s)"
    exit 1
}
puts "check_reserve: pass"
