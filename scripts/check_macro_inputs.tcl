source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

# No path may run from a reset port to a macro input in the functional mode. Such a path
# passes the clear pins of registers, so a reset asserted between clock edges would change a
# macro's select, address or data inside the cycle in which the macro samples them.
set database $::env(CHECK_DB)
set reset_ports {rst_n ring_rst_n}
set failures 0

read_db $database
read_views [list $slow_corner]
set_dont_use $dont_use
read_constraints

set macro_inputs {}
foreach inst [get_cells -hierarchical -filter "ref_name == $macro_cell"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} continue
        lappend macro_inputs $pin
    }
}
if {[llength $macro_inputs] == 0} {
    puts "FAIL no macro input pins found"
    exit 1
}

# The timer stops at a register's clear pin, so the search crosses each reached clear or set
# pin to the register's outputs itself and goes on from there, with the mode's constants applied.
puts "macro input pins: [llength $macro_inputs]"
foreach name $macro_inputs { set is_macro_input([get_full_name $name]) 1 }
foreach port $reset_ports {
    set reached {}
    set crossed {}
    set frontier [get_ports $port]
    while {[llength $frontier] > 0} {
        set next {}
        foreach pin [get_fanout -from $frontier -flat -trace_arcs enabled] {
            set name [get_full_name $pin]
            if {[info exists is_macro_input($name)]} {
                lappend reached $name
                continue
            }
            if {[get_property $pin direction] ne "input" || [lindex [split $name /] end] ni {RESET_B SET_B}} continue
            set register [get_cells -of_objects $pin]
            if {[get_full_name $register] in $crossed} continue
            lappend crossed [get_full_name $register]
            foreach output [get_pins -of_objects $register -filter "direction == output"] { lappend next $output }
        }
        set frontier $next
    }
    set reached [lsort -unique $reached]
    puts "$port reaches [llength $reached] macro input pins through the clears of [llength $crossed] registers"
    foreach name [lrange $reached 0 9] { puts "  $name" }
    if {[llength $reached] > 0} { incr failures }
}

if {$failures > 0} {
    puts "check_macro_inputs: fail"
    exit 1
}
puts "check_macro_inputs: pass"
