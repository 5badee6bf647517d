source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
source [file join [file dirname [info script]] timed_database.tcl]

# insertion delay and skew of each clock tree at the slow corner, rising edge, against the
# targets derived in the specification: {clock insertion_ns skew_ns}
set targets {
    clk      2.5 0.25
    ring_clk 2.0 0.15
}
set port_spread_target 0.25
set database $::env(CHECK_DB)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : $slow_corner}]
set failures 0

open_timed_database $database $corner
puts "check_clock_tree: $database at $corner"

# early and late arrival of a rise at a register's clock pin, in ns
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return $times
}

proc clock_pin {inst} {
    set pins [get_pins -quiet -of_objects $inst -filter "is_clock == 1"]
    if {[llength $pins] != 1} {
        error "[get_full_name $inst] has [llength $pins] clock pins"
    }
    return [lindex $pins 0]
}

proc driver_instance {net_name} {
    set net [get_nets -quiet $net_name]
    if {$net eq ""} {
        error "net $net_name is not in the database"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
        error "net $net_name has [llength $drivers] drivers"
    }
    return [get_cells -of_objects [lindex $drivers 0]]
}

# insertion and skew
if {$corner eq $slow_corner} {
    puts [format "%-10s %10s %10s %10s %12s %10s" clock min_ns max_ns skew_ns target_ins target_skew]
    foreach {clock insertion_target skew_target} $targets {
        set file [file join [file dirname $database] clock_latency_$clock.txt]
        report_clock_latency -clock $clock -digits 3 > $file
        set handle [open $file]
        set text [read $handle]
        close $handle
        set section [lindex [regexp -inline {rise -> rise.*?skew} $text] 0]
        if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*\n\s*(-?[0-9.]+)\s+skew} $section -> low high skew]} {
            puts "FAIL $clock: the latency report could not be read"
            incr failures
            continue
        }
        puts [format "%-10s %10.3f %10.3f %10.3f %12.2f %10.2f" $clock $low $high $skew $insertion_target $skew_target]
        puts "clock_insertion_${clock}_ns $high"
        puts "clock_skew_${clock}_ns $skew"
        if {$high > $insertion_target} {
            puts "FAIL $clock: insertion delay $high ns above $insertion_target ns"
            incr failures
        }
        if {$skew > $skew_target} {
            puts "FAIL $clock: skew $skew ns above $skew_target ns"
            incr failures
        }
    }
}

# the registers at the far ends of port paths, with their clocks; a search's path ends are
# gone once the next search starts, so they are read at once
proc port_registers {registers_name ends} {
    upvar $registers_name registers
    foreach end $ends {
        if {[$end is_path_delay] || [$end is_unconstrained] || [$end is_gated_clock]} continue
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        if {$start_clock ne "" && [get_ports -quiet [get_full_name [get_property $end startpoint]]] eq ""} {
            set register [get_cells -of_objects [get_property $end startpoint]]
            dict set registers [get_full_name [clock_pin $register]] [get_name $start_clock]
        }
        if {$end_clock ne "" && [get_ports -quiet [get_full_name [get_property $end endpoint]]] eq ""} {
            dict set registers [get_full_name [get_property $end endpoint_clock_pin]] [get_name $end_clock]
        }
    }
}

# port registers per edge against the mean arrival of their clock
# A register's arrival is midway between its early and late arrival, as for the port budgets,
# and the mean is the one that the SDC's port delays count from.
set edges {
    west  {west_*}
    east  {east_*}
    north {north_*}
    south {south_*}
}
set mean(clk) [mean_clock_arrival clk]
set mean(ring_clk) [mean_clock_arrival ring_clk]
puts [format "%-6s %-9s %9s %9s %13s %9s" edge clock registers mean_ns worst_off_ns target]
foreach {edge pattern} $edges {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    set registers [dict create]
    if {[llength $inputs]} {
        port_registers registers [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    if {[llength $outputs]} {
        port_registers registers [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100]
    }
    if {![dict size $registers]} {
        puts "FAIL $edge: no register on a port path"
        incr failures
        continue
    }
    set by_clock [dict create]
    dict for {name clock} $registers {
        lassign [clock_arrival [get_pins $name]] early late
        dict lappend by_clock $clock [list [expr {($early + $late) / 2}] $name]
    }
    dict for {clock arrivals} $by_clock {
        set worst {0 none}
        foreach arrival $arrivals {
            set off [expr {abs([lindex $arrival 0] - $mean($clock))}]
            if {$off > [lindex $worst 0]} { set worst [list $off [lindex $arrival 1]] }
        }
        puts [format "%-6s %-9s %9d %9.3f %13.3f %9.2f  %s" $edge $clock [llength $arrivals] $mean($clock) [lindex $worst 0] $port_spread_target [lindex $worst 1]]
        puts "port_spread_${edge}_${clock}_${corner}_ns [format %.3f [lindex $worst 0]]"
        if {[lindex $worst 0] > $port_spread_target} {
            puts "FAIL $edge $clock: port register [lindex $worst 1] [format %.3f [lindex $worst 0]] ns from the mean, above $port_spread_target ns"
            incr failures
        }
    }
}

# ring crossing: the held copy of the request bundle is used at the clk edge after the one at
# which the synchronizer's first stage sampled the request, and the SDC bounds the bundle by half
# a core period including the copy's setup time; the other half must cover the clk uncertainty,
# the first stage clocked late against the copy and the bundle launched late against the request
set core_period [get_property [get_clocks clk] period]
set bundle_bound [expr {$core_period / 2}]
set uncertainty 0.375
set first_stage [driver_instance ring.request_synchronizer.sync_meta]
set first_stage_late [lindex [clock_arrival [clock_pin $first_stage]] 1]
set crossing [find_timing_paths -from [get_clocks ring_clk] -to [get_clocks clk] -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set request ""
foreach end $crossing {
    if {[get_full_name [get_cells -of_objects [get_property $end endpoint]]] eq [get_full_name $first_stage]} {
        set request [get_cells -of_objects [get_property $end startpoint]]
    }
}
if {$request eq ""} {
    puts "FAIL crossing: no ring_clk path reaches the request synchronizer"
    incr failures
} else {
    set request_early [lindex [clock_arrival [clock_pin $request]] 0]
    set worst ""
    set bundles 0
    foreach end $crossing {
        set held [get_cells -of_objects [get_property $end endpoint]]
        if {[get_full_name $held] eq [get_full_name $first_stage]} continue
        incr bundles
        set bundle [get_cells -of_objects [get_property $end startpoint]]
        set slack [sta::time_sta_ui [$end slack]]
        set held_early [lindex [clock_arrival [clock_pin $held]] 0]
        set bundle_late [lindex [clock_arrival [clock_pin $bundle]] 1]
        set core_skew [expr {max(0.0, $first_stage_late - $held_early)}]
        set ring_skew [expr {max(0.0, $bundle_late - $request_early)}]
        set margin [expr {$core_period - ($bundle_bound - $slack) - $uncertainty - $core_skew - $ring_skew}]
        set row [list $margin [get_full_name $bundle] [get_full_name $held] $slack $core_skew $ring_skew]
        if {$worst eq "" || $margin < [lindex $worst 0]} { set worst $row }
        if {$slack < 0 || $core_skew + $ring_skew + $uncertainty > $core_period - $bundle_bound || $margin < 0} {
            puts [format "FAIL crossing: %s to %s, bound slack %.3f ns, clk skew %.3f ns, ring_clk skew %.3f ns, margin %.3f ns" {*}[lrange $row 1 end] $margin]
            incr failures
        }
    }
    if {$bundles == 0} {
        puts "FAIL crossing: no bundle path from ring_clk to clk"
        incr failures
    } else {
        lassign $worst margin bundle held slack core_skew ring_skew
        puts [format "crossing: %d bundle paths; worst %s to %s, bound %.2f ns slack %.3f ns, clk skew %.3f ns, ring_clk skew %.3f ns, margin %.3f ns" $bundles $bundle $held $bundle_bound $slack $core_skew $ring_skew $margin]
        puts "crossing_margin_${corner}_ns [format %.3f $margin]"
    }
}

if {$failures > 0} {
    puts "check_clock_tree: $failures failure(s)"
    exit 1
}
puts "check_clock_tree: pass"
