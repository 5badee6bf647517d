source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

read_db $::env(ROUTE_IN)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set report [file rootname $::env(ROUTE_OUT)]_drc.rpt
if {[info exists ::env(ROUTE_DRC)]} {
    set report $::env(ROUTE_DRC)
}

# a pin without an access point is handed back to the calling stage
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter $route_end_iteration} message]
set text [utl::teeStringEnd]
if {$failed} {
    set pins {}
    foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        lappend pins $pin
    }
    if {![string match *DRT-1231* $message] || ![llength $pins]} {
        error $message
    }
    set f [open $::env(ROUTE_MENDS) w]
    puts $f $pins
    close $f
    exit
}
write_db $::env(ROUTE_OUT)
