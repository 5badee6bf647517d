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

# Nets about to be routed whose global route leads across a macro get guides round it.
# Where the global route overflows it may keep a net over a macro, where no signal track is
# free: in run route-h the two store-data nets of bank 0 were led across bank 1 by the route
# stage and again by the repair stage's incremental route, and the detailed router left 122
# violations on them after 21 iterations. Each such net is routed here on the gcell grid with
# every gcell that a macro touches blocked (the pins' own gcells excepted): a breadth-first
# search from each pin to the tree built so far, with the fewest turns among the shortest
# paths. Rows go on met3, columns on met4, and each pin's gcell gets li1 to met4. A trial with
# such guides for the two nets routed to 0 violations in six iterations (run route-h1's
# database, runs/route_eighth.rst).
proc macro_boxes {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set b [$inst getBBox]
            lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        }
    }
    return $boxes
}

proc guides_cross_macro {net boxes inset} {
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {$name ni {met1 met2 met3 met4}} continue
        set g [$guide getBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[$g xMax] > $x0 + $inset && [$g xMin] < $x1 - $inset &&
                [$g yMax] > $y0 + $inset && [$g yMin] < $y1 - $inset} {
                return 1
            }
        }
    }
    return 0
}

# guides that reach more than reach beyond the box of the net's pins
proc guides_stray {net reach} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {![llength $boxes]} {
        return 0
    }
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {$b xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $boxes {$b yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {$b xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $boxes {$b yMax}]]
    foreach guide [$net getGuides] {
        set g [$guide getBox]
        if {[$g xMin] < $x0 - $reach || [$g yMin] < $y0 - $reach ||
            [$g xMax] > $x1 + $reach || [$g yMax] > $y1 + $reach} {
            return 1
        }
    }
    return 0
}

# With reach above 0, nets whose guides stray further than that from their pins are planned
# again the same way. The repair stage's incremental global route, allowed to keep
# congestion, led changed nets far round it: in run route-i the guides of net24855, whose
# pins lie within 87 x 253 um, reached the die's east edge 700 um away, and its route grew
# from 498 to 3,735 um (7.064 ns of slew at ss in sign-off).
#
# Nets named in forced, whose wires the caller has taken out, are planned round the macros
# whatever their guides (the antenna stage's nets that a round's router left in violation).
proc detour_macro_crossings {block pitch {reach 0} {forced {}}} {
    set tech [[ord::get_db] getTech]
    set boxes [macro_boxes $block]
    set die [$block getDieArea]
    set nx [expr {([$die xMax] + $pitch - 1) / $pitch}]
    set ny [expr {([$die yMax] + $pitch - 1) / $pitch}]
    set crossing {}
    set strays 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[$net getName] in $forced || [guides_cross_macro $net $boxes [expr {2 * $pitch}]]} {
            lappend crossing $net
        } elseif {$reach > 0 && [llength [$net getGuides]] && [guides_stray $net $reach]} {
            lappend crossing $net
            incr strays
        }
    }
    if {$reach > 0} {
        puts "guides straying more than [to_um $reach] um from their pins: $strays nets"
    }
    if {![llength $crossing]} {
        puts "guides across a macro: none"
        return {}
    }
    # gcells that a macro touches
    array set blocked {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        for {set i [expr {$x0 / $pitch}]} {$i * $pitch < $x1} {incr i} {
            for {set j [expr {$y0 / $pitch}]} {$j * $pitch < $y1} {incr j} {
                set blocked($i,$j) 1
            }
        }
    }
    set names {}
    foreach net $crossing {
        # the pins' gcells, driver first
        set cells {}
        foreach iterm [$net getITerms] {
            set b [$iterm getBBox]
            set cell [list [expr {([$b xMin] + [$b xMax]) / 2 / $pitch}] [expr {([$b yMin] + [$b yMax]) / 2 / $pitch}]]
            if {[$iterm isOutputSignal]} {
                set cells [linsert $cells 0 $cell]
            } elseif {$cell ni $cells} {
                lappend cells $cell
            }
        }
        foreach bterm [$net getBTerms] {
            set b [$bterm getBBox]
            set cell [list [expr {([$b xMin] + [$b xMax]) / 2 / $pitch}] [expr {([$b yMin] + [$b yMax]) / 2 / $pitch}]]
            if {$cell ni $cells} {
                lappend cells $cell
            }
        }
        array unset tree
        lassign [lindex $cells 0] i j
        set tree($i,$j) 1
        set runs {}
        foreach cell [lrange $cells 1 end] {
            lassign $cell si sj
            if {[info exists tree($si,$sj)]} continue
            # breadth-first from the pin to the nearest gcell of the tree
            array unset dist
            set dist($si,$sj) 0
            set front [list $si $sj]
            set hit {}
            while {[llength $front] && $hit eq ""} {
                set next {}
                foreach {i j} $front {
                    set d [expr {$dist($i,$j) + 1}]
                    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
                        set a [expr {$i + $di}]
                        set b [expr {$j + $dj}]
                        if {$a < 0 || $b < 0 || $a >= $nx || $b >= $ny || [info exists dist($a,$b)]} continue
                        if {[info exists tree($a,$b)]} {
                            set dist($a,$b) $d
                            set hit [list $a $b]
                            break
                        }
                        if {[info exists blocked($a,$b)] && [list $a $b] ni $cells} continue
                        set dist($a,$b) $d
                        lappend next $a $b
                    }
                    if {$hit ne ""} break
                }
                set front $next
            }
            if {$hit eq ""} { error "no path round the macros for [$net getName]" }
            # back from the tree to the pin, keeping the direction while the distance allows
            lassign $hit i j
            set path [list [list $i $j]]
            set dir {}
            while {$dist($i,$j) > 0} {
                set steps {1 0 -1 0 0 1 0 -1}
                if {$dir ne ""} { set steps [concat $dir $steps] }
                foreach {di dj} $steps {
                    set a [expr {$i + $di}]
                    set b [expr {$j + $dj}]
                    if {[info exists dist($a,$b)] && $dist($a,$b) == $dist($i,$j) - 1} {
                        set dir [list $di $dj]
                        set i $a
                        set j $b
                        break
                    }
                }
                lappend path [list $i $j]
            }
            foreach cell $path {
                lassign $cell i j
                set tree($i,$j) 1
            }
            # straight runs of the path
            set start [lindex $path 0]
            for {set k 1} {$k < [llength $path]} {incr k} {
                set here [lindex $path $k]
                set last [lindex $path [expr {$k - 1}]]
                if {[lindex $here 0] != [lindex $start 0] && [lindex $here 1] != [lindex $start 1]} {
                    lappend runs [list $start $last]
                    set start $last
                }
            }
            lappend runs [list $start [lindex $path end]]
        }
        # guides: rows on met3, columns on met4, the pins' gcells on li1 to met4
        $net clearGuides
        set layer_boxes {}
        foreach run $runs {
            lassign $run a b
            lassign $a ai aj
            lassign $b bi bj
            set x0 [expr {min($ai, $bi) * $pitch}]
            set y0 [expr {min($aj, $bj) * $pitch}]
            set x1 [expr {(max($ai, $bi) + 1) * $pitch}]
            set y1 [expr {(max($aj, $bj) + 1) * $pitch}]
            if {$aj == $bj} {
                lappend layer_boxes met3 $x0 $y0 $x1 $y1
            }
            if {$ai == $bi} {
                lappend layer_boxes met4 $x0 $y0 $x1 $y1
            }
        }
        foreach cell $cells {
            lassign $cell i j
            foreach name {li1 met1 met2 met3 met4} {
                lappend layer_boxes $name [expr {$i * $pitch}] [expr {$j * $pitch}] \
                    [expr {($i + 1) * $pitch}] [expr {($j + 1) * $pitch}]
            }
        }
        foreach {name x0 y0 x1 y1} $layer_boxes {
            set layer [$tech findLayer $name]
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        puts "guides round the macros for [$net getName]: [llength $runs] runs, [expr {[llength $layer_boxes] / 5}] guides"
        lappend names [$net getName]
    }
    return $names
}

# Slew and capacitance misses on the extracted wires that repair_design leaves. It judges a
# net on its own Steiner estimate, so a net that the router led on a detour looks short to
# it: on route-h's extracted wires it left 373 of 755 slew-missing pins at ss, such as
# _031074_, an o211ai_4 whose two loads stand 278 um away on 0.261 pF of routed wire (2.86 ns
# at ss). Each net still over a limit gets a buffer: beside its driver where a logic cell
# drives it, and halfway to its loads' centre where a buffer of size 8 or more already does,
# since there the wire's own resistance sets the slew; an output port counts as a load. Held
# hook nets and clock nets are left. The nets change, so the incremental global route plans
# them again.
proc buffer_electrical_misses {corner report gate_buffer wire_buffer} {
    set block [ord::get_db_block]
    report_check_types -max_slew -max_capacitance -violators -scene $corner > $report
    set f [open $report]
    set pins {}
    while {[gets $f line] >= 0} {
        if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    close $f
    set nets {}
    foreach pin $pins {
        set net [get_nets -of_objects [get_pins $pin]]
        if {$net eq ""} { error "$report: no net on $pin" }
        set dbnet [sta::sta_to_db_net $net]
        if {$dbnet ni $nets} { lappend nets $dbnet }
    }
    set buffered {}
    foreach dbnet $nets {
        set name [$dbnet getName]
        if {[$dbnet isDoNotTouch] || [$dbnet getSigType] eq "CLOCK"} continue
        set driver {}
        set loads {}
        foreach iterm [$dbnet getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        # an output port is a load; a net that a port drives keeps its input buffer
        foreach bterm [$dbnet getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} {
                set driver {}
                break
            }
            lappend loads $bterm
        }
        if {$driver eq "" || ![llength $loads]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set b [$driver getBBox]
        set dx [expr {([$b xMin] + [$b xMax]) / 2}]
        set dy [expr {([$b yMin] + [$b yMax]) / 2}]
        if {[regexp {__(clk)?buf_(8|12|16)$} $master]} {
            set lx 0
            set ly 0
            foreach iterm $loads {
                set b [$iterm getBBox]
                set lx [expr {$lx + ([$b xMin] + [$b xMax]) / 2}]
                set ly [expr {$ly + ([$b yMin] + [$b yMax]) / 2}]
            }
            set x [expr {($dx + $lx / [llength $loads]) / 2}]
            set y [expr {($dy + $ly / [llength $loads]) / 2}]
            set cell $wire_buffer
        } else {
            set x $dx
            set y $dy
            set cell $gate_buffer
        }
        # by hand: insert_buffer crashes on this flat database (in dbBlock::makeNewInstName)
        set k [llength $buffered]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "electrical_buffer_$k"]
        set out [odb::dbNet_create $block "electrical_net_$k"]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $dbnet
        [$buffer findITerm X] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffered $name
    }
    puts "electrical misses at $corner: [llength $pins] pins on [llength $nets] nets, [llength $buffered] nets buffered"
    return $buffered
}

# Detailed route in a session of its own, which mends DRT-1231 and DRT-0206. On a routed
# database whose cells changed, the router can stop with "Pin X does not have access point"
# on a pin whose net kept its wires (run route-i's repair stage, _115788_/RESET_B, 13 minutes
# into the stage's route). A second route in the same session then reported the first one's
# 13,243 violations for 30 iterations without working on them, so each attempt is a session
# of its own: the named pins' nets lose their wires here and the route starts again on the
# saved database, inside the nets' stored guides.
# The router can also stop in its closing connectivity check (DRT-0206, "1 pin not visited")
# on a net that came in with wires that no longer reach one of its pins: in run route-l's
# third antenna round, net31241, one of whose diodes that round's legalization had moved off
# its wire (the antenna stage now locks the earlier diodes). Such a net loses its wires too
# and is routed afresh inside its guides. A net that came in without wires is not mended:
# the same route would only repeat.
proc route_in_own_session {block in_db out_db attempts} {
    set mends [file rootname $out_db].mends
    set log [file rootname $out_db].log
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        write_db $in_db
        file delete $mends $out_db $log
        set failed [catch {
            exec env ROUTE_IN=$in_db ROUTE_OUT=$out_db ROUTE_MENDS=$mends \
                openroad -threads [ord::thread_count] -no_init -exit $::env(FLOW_DIR)/vma/route_session.tcl \
                |& tee $log >@ stdout
        } message]
        if {!$failed && [file exists $out_db]} {
            return
        }
        if {$failed} {
            set f [open $log]
            set text [read $f]
            close $f
            set names {}
            foreach {all name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
                if {$name ni $names} { lappend names $name }
            }
            if {![string match *DRT-0206* $text] || ![llength $names]} {
                error "route session: $message"
            }
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    error "router connectivity check: no net $name"
                }
                if {[$net getWire] eq "NULL"} {
                    error "router connectivity check: net $name came in without wires and its own route left it open"
                }
                odb::dbWire_destroy [$net getWire]
                puts "router connectivity check on $name: its wires taken out"
            }
            continue
        }
        if {![file exists $mends]} {
            error "route session wrote neither $out_db nor $mends"
        }
        set f [open $mends]
        set pins [read $f]
        close $f
        foreach pin $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "router pin $pin: no such instance"
            }
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "router pin $pin: no such pin or net"
            }
            set net [$iterm getNet]
            if {[$net getWire] eq "NULL"} {
                error "router pin $pin has no access point and its net [$net getName] has no wires"
            }
            odb::dbWire_destroy [$net getWire]
            puts "router pin $pin: wires of [$net getName] taken out"
        }
    }
    error "detailed route: not routed after $attempts attempts"
}
