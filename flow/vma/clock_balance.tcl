# Port registers against the mean clock arrival, on a timed session with extracted wires.
#
# The specification (Floorplan, Clocking) derives the port budgets with every port register's
# clk arrival within 0.25 ns of the mean arrival, the one that the SDC's port delays count
# from. The free tree leaves the port registers of some leaves early: on route-m's routed
# wires at ss the north edge read 0.423 ns and the west edge 0.255 ns below the mean, and
# one north register behind a clock-gate copy 0.278 ns above it. Here, at the slow corner:
#
# - the registers of one clock net that lie more than balance_limit below the mean move to a
#   clock buffer of their own on that net, beside them, sized from clkbuf_1 to clkbuf_16 for
#   the arrival nearest the mean whose slew at the registers stays within balance_slew (at
#   ss, where the clock-pin limit of 150 ps is judged at tt); registers still early after
#   one such buffer get a second in a second round;
# - a register more than balance_limit above the mean moves to the clock net within
#   balance_reach whose registers arrive nearest the mean, among the nets of its own kind:
#   for a register behind a clock gate, the gate's copies (the same enable and test enable);
#   for a free register, the leaves of the free tree.
#
# Only port registers move, so the arrivals of the other registers on a net change by one
# clock pin's load. The procedure returns {new_cells changed_nets} for the calling stage,
# which legalizes the cells and routes the nets again.

set balance_limit 0.15
set balance_slew 0.15
set balance_reach 150
set balance_masters {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}

# clk registers at the far ends of func paths from and to the data ports of each edge, as a
# dict of clock pin names; the scan controls are held at 0 as in func. A search's path ends
# are gone once the next search starts, so each search is read before the next.
proc balance_path_ends {pins_name edge ends} {
    upvar $pins_name pins
    foreach end $ends {
        if {[$end is_path_delay] || [$end is_unconstrained] || [$end is_gated_clock]} continue
        set start [get_property $end startpoint]
        if {[get_ports -quiet [get_full_name $start]] eq ""} {
            set clock [get_property $end startpoint_clock]
            if {$clock ne "" && [get_name $clock] eq "clk"} {
                foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"] {
                    dict set pins [get_full_name $pin] $edge
                }
            }
        }
        set finish [get_property $end endpoint]
        if {[get_ports -quiet [get_full_name $finish]] eq ""} {
            set clock [get_property $end endpoint_clock]
            if {$clock ne "" && [get_name $clock] eq "clk"} {
                dict set pins [get_full_name [get_property $end endpoint_clock_pin]] $edge
            }
        }
    }
}

proc balance_port_clock_pins {} {
    set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
    set pins [dict create]
    foreach edge {west east north south} {
        set inputs [get_ports -quiet "${edge}_*" -filter "direction == input"]
        set outputs [get_ports -quiet "${edge}_*" -filter "direction == output"]
        if {[llength $inputs]} {
            balance_path_ends pins $edge [find_timing_paths -from $inputs -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        }
        if {[llength $outputs]} {
            balance_path_ends pins $edge [find_timing_paths -to $outputs -path_delay max \
                -group_path_count 100000 -endpoint_path_count 100]
        }
    }
    unset_case_analysis [get_ports {north_scan_mode north_scan_en}]
    return $pins
}

# arrival of a rise of clk at a clock pin at one corner, midway between early and late, in ns
# (with two corners loaded, a pin's arrival properties mix them, so the paths are read by their
# tags)
proc balance_arrival {name corner} {
    # the path iterator reads arrivals as they stand, so timing is brought up to date first
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene]} continue
            if {$scene ne $corner} continue
            lappend times [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock clk] time rise]}]]
        }
        $paths finish
    }
    if {![llength $times]} {
        error "clock balance: no clk arrival at $name at $corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc balance_iterm {block name} {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

proc balance_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

# a clock net's kind: the gate instance that drives it (for a gate copy's output) or "free"
# for a net of the free tree; a net below a buffer below a gate is taken as not movable
proc balance_net_kind {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *__sdlclkp_* $master]} { return gate }
    if {![string match *__clkbuf_* $master]} { return none }
    set seen 0
    set up [[[$driver getInst] findITerm A] getNet]
    while {$up ne "NULL" && [incr seen] < 40} {
        if {[llength [$up getBTerms]]} { return free }
        set upper [$up getFirstOutput]
        if {$upper eq "NULL"} { return none }
        set upper_master [[[$upper getInst] getMaster] getName]
        if {![string match *__clkbuf_* $upper_master]} { return none }
        set up [[[$upper getInst] findITerm A] getNet]
    }
    return none
}

# mean arrival of a net's register clock pins, leaving out the named pins
proc balance_net_arrival {net corner {skip {}}} {
    set sum 0.0
    set count 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        if {$name in $skip} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        if {![get_property $pin is_register_clock]} continue
        set sum [expr {$sum + [balance_arrival $name $corner]}]
        incr count
    }
    return [expr {$count ? $sum / $count : ""}]
}

proc balance_port_registers {corner report} {
    global balance_limit balance_slew balance_reach balance_masters
    set block [ord::get_db_block]
    set db [ord::get_db]
    set mean [mean_clock_arrival clk $corner]
    set pins [balance_port_clock_pins]
    set handle [open $report w]
    puts $handle "clock balance at $corner: [dict size $pins] clk port registers, mean arrival [format %.3f $mean] ns, limit $balance_limit ns"

    set cells {}
    set nets {}
    set count 0
    set worst_before 0.0
    dict for {name edge} $pins {
        set off [expr {[balance_arrival $name $corner] - $mean}]
        if {abs($off) > $worst_before} { set worst_before [expr {abs($off)}] }
    }
    puts $handle "before: worst [format %.3f $worst_before] ns from the mean"
    for {set round 1} {$round <= 2} {incr round} {
        # early registers by their clock net
        set early [dict create]
        dict for {name edge} $pins {
            set off [expr {[balance_arrival $name $corner] - $mean}]
            if {$off < -$balance_limit} {
                set iterm [balance_iterm $block $name]
                dict lappend early [[$iterm getNet] getName] [list $iterm $name $off $edge]
            }
        }
        puts $handle "round $round: [dict size $early] clock nets with early port registers"
        dict for {net_name members} $early {
            set net [$block findNet $net_name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {__(clkbuf|sdlclkp)_} [[[$driver getInst] getMaster] getName]]} {
                puts $handle "left: $net_name, its driver is neither a clock buffer nor a clock gate"
                continue
            }
            incr count
            set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_1] "clock_balance_$count"]
            set out [odb::dbNet_create $block "clock_balance_net_$count"]
            $out setSigType CLOCK
            set sx 0
            set sy 0
            foreach member $members {
                set iterm [lindex $member 0]
                lassign [balance_centre $iterm] x y
                incr sx $x
                incr sy $y
                $iterm disconnect
                $iterm connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            set n [llength $members]
            $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
            $buffer setPlacementStatus PLACED
            # each size in turn: the worst member's distance from the mean, within the slew limit
            set best ""
            foreach master $balance_masters {
                $buffer swapMaster [$db findMaster sky130_fd_sc_hd__$master]
                set worst 0.0
                set slew 0.0
                foreach member $members {
                    set name [lindex $member 1]
                    set off [expr {[balance_arrival $name $corner] - $mean}]
                    if {abs($off) > $worst} { set worst [expr {abs($off)}] }
                    set s [get_property [get_pins $name] slew_max]
                    if {$s > $slew} { set slew $s }
                }
                if {$slew > $balance_slew} continue
                if {$best eq "" || $worst < [lindex $best 1]} { set best [list $master $worst $slew] }
            }
            if {$best eq ""} {
                error "clock balance: no buffer size keeps the slew of $net_name's port registers within $balance_slew ns"
            }
            lassign $best master worst slew
            $buffer swapMaster [$db findMaster sky130_fd_sc_hd__$master]
            set offs [lmap member $members {format %.3f [lindex $member 2]}]
            puts $handle [format "early, round $round: %s, %d registers at %s ns, %s, worst now %.3f ns, slew %.3f ns" \
                              $net_name $n [join $offs " "] $master $worst $slew]
            lappend cells $buffer
            lappend nets $net $out
        }
    }

    # late registers one by one
    set late {}
    dict for {name edge} $pins {
        set off [expr {[balance_arrival $name $corner] - $mean}]
        if {$off > $balance_limit} {
            lappend late [list [balance_iterm $block $name] $name $off $edge]
        }
    }
    puts $handle "[llength $late] late port registers"
    # late registers: the nearest-to-mean net of their kind within reach
    foreach member $late {
        lassign $member iterm name off edge
        set net [$iterm getNet]
        set kind [balance_net_kind $net]
        lassign [balance_centre $iterm] x y
        set gate ""
        if {$kind eq "gate"} {
            set gate [[$net getFirstOutput] getInst]
            set enable [[$gate findITerm GATE] getNet]
            set test [[$gate findITerm SCE] getNet]
        } elseif {$kind ne "free"} {
            puts $handle [format "left: %s at +%.3f ns, its clock net %s cannot be exchanged" $name $off [$net getName]]
            continue
        }
        set best ""
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {$kind eq "gate"} {
                if {![string match *__sdlclkp_* $master] || $inst eq $gate} continue
                if {[[$inst findITerm GATE] getNet] ne $enable || [[$inst findITerm SCE] getNet] ne $test} continue
                set other [[$inst findITerm GCLK] getNet]
            } else {
                if {![string match *__clkbuf_* $master]} continue
                set other [[$inst findITerm X] getNet]
                if {$other eq "NULL" || $other eq $net || [$other getSigType] ne "CLOCK"} continue
                if {[balance_net_kind $other] ne "free"} continue
            }
            if {$other eq "NULL"} continue
            lassign [$inst getLocation] ix iy
            if {abs($ix - $x) + abs($iy - $y) > [um $balance_reach]} continue
            set arrival [balance_net_arrival $other $corner]
            if {$arrival eq ""} continue
            set distance [expr {abs($arrival - $mean)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
        }
        if {$best eq "" || [lindex $best 1] >= $off} {
            puts $handle [format "left: %s at +%.3f ns, no net of its kind within %d um arrives nearer the mean" $name $off $balance_reach]
            continue
        }
        set other [lindex $best 0]
        $iterm disconnect
        $iterm connect $other
        set now [expr {[balance_arrival $name $corner] - $mean}]
        puts $handle [format "late: %s at +%.3f ns moved from %s to %s, now %+.3f ns" $name $off [$net getName] [$other getName] $now]
        lappend nets $net $other
    }

    set worst_after 0.0
    set worst_name ""
    set mean [mean_clock_arrival clk $corner]
    dict for {name edge} $pins {
        set off [expr {abs([balance_arrival $name $corner] - $mean)}]
        if {$off > $worst_after} { set worst_after $off; set worst_name $name }
    }
    puts $handle "after: worst [format %.3f $worst_after] ns from the mean at $worst_name, [llength $cells] buffers, [llength [lsort -unique $nets]] nets changed (the new nets without wire load)"
    close $handle
    puts [exec cat $report]
    return [list $cells [lsort -unique $nets]]
}
