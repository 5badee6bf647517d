# Wire edits on a routed database ahead of an incremental detailed route.

# Wires that the detailed router misreads. Its reader ends a straight run only where the
# next point is a plain one, so where a path turns and the point after the turn carries an
# extension, it joins the two segments into one with both ends apart in x and y, and stops
# with DRT-1010 ("Unsupported non-orthogonal wire"). The router writes two-point paths, but
# the extractor orders each net's wire into multi-point paths and writes them back: route-h's
# routed database had none, and 96,293 after one extraction. Route-h's repair stage, which
# extracted in the routing session then, stopped on 80 such wires (530 nets at its detailed
# placement). The repair stage now extracts in a session of its own; a net that still has
# such a wire loses it and is routed again.
proc misread_turn_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set points {}
        set found 0
        while {!$found} {
            set op [$decoder next]
            # 4 and 5: a point, and a point with an extension
            if {$op == 4 || $op == 5} {
                lassign [$decoder getPoint] x y
                lappend points [list $x $y $op]
                continue
            }
            for {set i 1} {$i + 1 < [llength $points]} {incr i} {
                lassign [lindex $points [expr {$i - 1}]] ax ay
                lassign [lindex $points $i] bx by
                lassign [lindex $points [expr {$i + 1}]] cx cy next_op
                if {$next_op == 5 && (($ax == $bx) != ($bx == $cx))} {
                    set found 1
                    break
                }
            }
            # 6 and 7: vias, after which the run goes on from the via's point;
            # 0 to 3: a new path, junction, short or virtual wire; 12: the end
            if {$op == 6 || $op == 7} {
                set points [lrange $points end end]
            } elseif {$op <= 3 || $op == 12} {
                set points {}
            }
            if {$op == 12} break
        }
        rename $decoder ""
        if {$found} {
            lappend nets $net
        }
    }
    return $nets
}

proc drop_misread_wires {block} {
    set nets [misread_turn_nets $block]
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "wires the router would misread: [llength $nets] nets, taken out"
}

proc replan_violation_nets {block report} {
    set f [open $report]
    set text [read $f]
    close $f
    set names {}
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $names} {
            lappend names $name
        }
    }
    set replanned {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name of $report is not in the database"
        }
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        lappend replanned $name
    }
    return $replanned
}
