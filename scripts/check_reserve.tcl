source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

set database $::env(CHECK_DB)
set reserve_ns 2.5
set banks 8
# the late change's address compare and withhold gate at ss_100C_1v60, as derived in the specification
set compare_ns 1.4
set failures 0

read_db $database
# after the clock tree, the port budgets count from its mean arrival
if {[info exists ::env(CHECK_SPEF)] || [regexp {^[56]_} [file tail $database]]} {
    set ::clock_tree_built 1
}
read_views
set_dont_use $dont_use
read_constraints
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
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

proc is_register {cell} {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    return [[$inst getMaster] isSequential]
}

# the later of a bank's two granted row addresses, at the inputs of its address registers;
# the search runs back from each macro address pin through any buffers to the register
proc address_arrival {bank} {
    global macro_cell slow_corner
    set macro {}
    foreach inst [get_cells -hierarchical -filter "ref_name == $macro_cell"] {
        if {[string first "memory\[$bank\]" [get_full_name $inst]] == 0} { lappend macro $inst }
    }
    if {[llength $macro] != 1} { return -1 }
    set latest -1
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![string match {*/addr[01]\[*} [get_full_name $pin]]} continue
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        while {[llength $driver] == 1 && ![is_register [get_cells -of_objects $driver]]} {
            set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            if {[llength $inputs] != 1} { return -1 }
            set driver [get_pins -of_objects [get_nets -of_objects $inputs] -filter "direction == output"]
        }
        if {[llength $driver] != 1} { return -1 }
        set register [get_cells -of_objects $driver]
        set data [get_pins -of_objects $register -filter "lib_pin_name == D"]
        set paths [find_timing_paths -to $data -path_delay max -corner $slow_corner -group_path_count 1]
        if {[llength $paths] == 0} { return -1 }
        set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        if {$arrival > $latest} { set latest $arrival }
    }
    return $latest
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

    # arrival where the path leaves the load-commit net's driver
    set commit_arrival -1
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        if {[get_property $pin direction] eq "output" && [get_full_name [get_nets -of_objects $pin]] eq $net} {
            set commit_arrival [get_property $point arrival]
        }
    }
    if {[regexp {\[([0-9]+)\]} $net -> bank]} {
        set address_slack($bank) [list $slack $commit_arrival]
    }

    set margin [expr {$slack - $reserve_ns}]
    puts [format "%-44s %10.3f %10.3f %6d" $net $slack $margin $depth]
    if {$slack < $worst_slack} { set worst_slack $slack }
    if {$depth > $worst_depth} { set worst_depth $depth }
    if {$margin < 0} {
        fail "$net: setup slack [format %.3f $slack] ns is below the $reserve_ns ns reserve"
    }
}

# The late change compares the granted addresses and withholds the load commit on a match,
# so the later address plus the compare must also reach every endpoint of the commit net in time:
# that endpoint's slack grows by the commit arrival and shrinks by the address arrival and compare.
puts [format "%-8s %12s %12s %12s %12s" bank address_ns commit_ns compare_ns slack_ns]
set worst_address 1e9
for {set bank 0} {$bank < $banks} {incr bank} {
    if {![info exists address_slack($bank)]} {
        fail "bank $bank: no path through its load-commit net"
        continue
    }
    lassign $address_slack($bank) slack commit_arrival
    set address [address_arrival $bank]
    if {$address < 0 || $commit_arrival < 0} {
        fail "bank $bank: the address registers or the commit arrival could not be traced"
        continue
    }
    set sum_slack [expr {$slack + $commit_arrival - $address - $compare_ns}]
    puts [format "%-8d %12.3f %12.3f %12.3f %12.3f" $bank $address $commit_arrival $compare_ns $sum_slack]
    if {$sum_slack < $worst_address} { set worst_address $sum_slack }
    if {$sum_slack < 0} {
        fail "bank $bank: address [format %.3f $address] ns + compare $compare_ns ns misses the commit endpoints by [format %.3f [expr {-$sum_slack}]] ns"
    }
}
if {$worst_address < 1e9} {
    puts [format "address_compare_slack_ns %.3f" $worst_address]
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
