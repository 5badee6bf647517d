source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
source [file join [file dirname [info script]] timed_database.tcl]

# insertion delay and skew of each clock tree at the slow corner, rising edge, against the
# targets derived in the specification: {clock insertion_ns skew_ns}
set targets {
    clk      2.5 0.25
    ring_clk 2.0 0.15
}
set database $::env(CHECK_DB)
set failures 0

open_timed_database $database $slow_corner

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

if {$failures > 0} {
    puts "check_clock_tree: $failures failure(s)"
    exit 1
}
puts "check_clock_tree: pass"
