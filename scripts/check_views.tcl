source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

set views_dir $::env(VIEWS_DIR)
set failures 0

proc fail {message} {
    global failures
    puts "check_views: FAIL $message"
    incr failures
}

# runs a read command and fails on its error or on any warning it gives
proc read_clean {what args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        fail "$what: $message"
    }
    foreach line [split $log \n] {
        if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
            fail "$what: $line"
            set failed 1
        }
    }
    if {!$failed} {
        puts "check_views: $what read"
    }
    return [expr {!$failed}]
}

proc conclude {} {
    global failures
    puts "check_views: $failures failures"
    exit [expr {$failures > 0}]
}

# abstract and Liberty views
if {![info exists ::env(READ_MODE)]} {
    lassign $::env(DIE_UM) die_width die_height
    read_lef $tech_lef
    if {[catch {read_lef $views_dir/$design.lef} message]} {
        fail "abstract LEF: $message"
        conclude
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "abstract LEF holds no macro $design"
        conclude
    }
    set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
    set width [expr {[$master getWidth] / $dbu}]
    set height [expr {[$master getHeight] / $dbu}]
    if {[$master getType] ne "BLOCK"} {
        fail "abstract LEF: class [$master getType], expected BLOCK"
    }
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fail "abstract LEF: size $width x $height um, die $die_width x $die_height um"
    }

    # every pin has a shape, and every signal pin meets the outline
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set direction($name) [string tolower [$mterm getIoType]]
        set use($name) [$mterm getSigType]
        if {[llength [$mterm getMPins]] == 0} {
            fail "abstract LEF: pin $name has no shape"
            continue
        }
        set box [$mterm getBBox]
        if {$use($name) ni {POWER GROUND}
            && [$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [$master getWidth] && [$box yMax] < [$master getHeight]} {
            fail "abstract LEF: pin $name lies inside the outline"
        }
    }
    foreach {name kind} {VPWR POWER VGND GROUND} {
        if {![info exists use($name)] || $use($name) ne $kind} {
            fail "abstract LEF: no $kind pin $name"
        }
    }
    puts "check_views: abstract LEF read, $width x $height um, [llength [$master getMTerms]] pins"

    foreach corner $corners {
        set file $views_dir/${design}_$corner.lib
        if {![read_clean "Liberty $corner" read_liberty $file]} continue
        set library [sta::find_liberty ${design}_$corner]
        if {$library eq "NULL" || [set cell [$library find_liberty_cell $design]] eq "NULL"} {
            fail "Liberty $corner: no cell $design in library ${design}_$corner"
            continue
        }

        # the corner that the view claims
        set handle [open $file]
        set head [read $handle 4000]
        close $handle
        regexp {^[a-z]+_(n?)([0-9]+)C_([0-9])v([0-9]+)$} $corner -> sign degrees volts hundredths
        set temperature [expr {($sign eq "n" ? -1 : 1) * [scan $degrees %d]}]
        set voltage $volts.$hundredths
        if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> lib_temperature] || $lib_temperature != $temperature
            || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> lib_voltage] || $lib_voltage != $voltage} {
            fail "Liberty $corner: nominal conditions are not $temperature C and $voltage V"
        }

        # pins against the abstract
        set bits {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            if {[$port is_bus]} {
                set members [$port member_iterator]
                while {[$members has_next]} {
                    set member [$members next]
                    dict set bits [$member bus_name] [sta::liberty_port_direction $member]
                }
                $members finish
            } else {
                dict set bits [$port bus_name] [sta::liberty_port_direction $port]
            }
        }
        $ports finish
        foreach name [array names direction] {
            if {![dict exists $bits $name]} {
                fail "Liberty $corner: no pin $name"
            } elseif {$use($name) ni {POWER GROUND} && [dict get $bits $name] ne $direction($name)} {
                fail "Liberty $corner: pin $name is [dict get $bits $name], abstract says $direction($name)"
            }
        }
        foreach name [dict keys $bits] {
            if {![info exists direction($name)]} {
                fail "Liberty $corner: pin $name is not in the abstract"
            }
        }
        set arcs [llength [$cell timing_arc_sets]]
        if {$arcs == 0} {
            fail "Liberty $corner: no timing arcs"
        }
        puts "check_views: Liberty $corner at $temperature C and $voltage V, [dict size $bits] pins, $arcs arc sets"
    }
    conclude
}

# one mode's constraints on the hand-off netlist, and in the functional session the SPEF of
# every corner
set mode $::env(READ_MODE)
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
if {$mode eq "func"} {
    read_views
} else {
    read_views [list $slow_corner]
}
if {[catch {read_verilog $views_dir/$design.v
            link_design $design} message]} {
    fail "netlist: $message"
    conclude
}
puts "check_views: netlist read, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# standalone, with nothing sourced and no variable or expression left
set sdc $views_dir/${design}_$mode.sdc
set handle [open $sdc]
set text [read $handle]
close $handle
set number 0
foreach line [split $text \n] {
    incr number
    if {[string match "#*" $line]} continue
    if {[regexp {\$|\msource\M|\mexpr\M} $line]} {
        fail "$mode SDC line $number is not standalone: $line"
    }
}

read_clean "$mode SDC" read_sdc $sdc

# every object that a constraint names is found in the netlist and its libraries
set queries [lsort -unique [regexp -all -inline {\[get_(?:ports|pins|nets|cells|clocks|lib_cells) \{[^\}]*\}\]} $text]]
set empty 0
foreach query $queries {
    regexp {\[(get_\w+) \{([^\}]*)\}\]} $query -> command names
    if {[llength [$command -quiet $names]] == 0} {
        fail "$mode SDC: $command {$names} matches nothing"
        incr empty
    }
}
puts "check_views: $mode SDC, [llength $queries] object queries, $empty match nothing"

# parasitics of every corner, where a driver may lack them only when nothing loads it, as the
# macros' unused dout0 pins
if {$mode eq "func"} {
    foreach corner $corners {
        set file $views_dir/${design}_$corner.spef
        if {![read_clean "SPEF $corner" read_spef -name $corner -corner $corner $file]} continue
        sta::redirect_string_begin
        report_parasitic_annotation -name $corner -report_unannotated
        set report [sta::redirect_string_end]
        set open 0
        set loaded {}
        foreach line [split $report \n] {
            set pin [string trim $line]
            if {$pin eq "" || [string match Found* $pin]} continue
            incr open
            set found [get_pins -quiet $pin]
            set net [get_nets -quiet -of_objects $found]
            if {[llength $found] == 0
                || ([llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1)} {
                lappend loaded $pin
            }
        }
        if {[llength $loaded] > 0} {
            fail "SPEF $corner: [llength $loaded] loaded drivers have no parasitics, [lrange $loaded 0 4]"
        }
        puts "check_views: SPEF $corner, $open drivers without parasitics, [llength $loaded] of them loaded"
    }
}
conclude
