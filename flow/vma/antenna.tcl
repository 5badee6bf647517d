# Antenna stage: diodes on the routed electrical stage (6_electrical), in a session of its own.
#
# Each round reads the routed wires' antenna check, puts one diode beside every gate pin over
# the rule, legalizes the diodes with every other cell locked, takes the wires of the nets
# that gained one and routes them again inside their own guides, widened where a diode lies
# outside the pin's gcell. No cell moves and no other net loses its wires. A diode on the
# sink side lifts the pin's allowed ratio from 400 to about 2,600 (side area), which covers
# all but the longest single-layer runs. A pin still over the rule in the next round, beside
# its diode, has its net's long runs on the layers over the rule lifted two layers (below).
#
# Where the flow's repair_antennas ran in the repair stage's session instead, its own global
# re-route marked guides congested and the detailed route stopped with DRT-0352; run on its
# own it put 12,669 diodes on 2,062 nets, re-planned their routes, and left 82,063 router
# violations in the first iteration (run route-h1's trials, runs/route_eighth.rst).
#
# Then the fill, and the routed and filled database is saved as 6_final.
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
source $::env(FLOW_DIR)/vma/wires.tcl

set in_db [expr {[info exists ::env(ANTENNA_IN)] ? $::env(ANTENNA_IN) : "$build_dir/6_electrical.odb"}]
set out_db [expr {[info exists ::env(ANTENNA_OUT)] ? $::env(ANTENNA_OUT) : "$build_dir/6_final.odb"}]
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 4}]
set report_prefix $reports_dir/antenna
file mkdir $reports_dir

# Each round runs in a session of its own and routes in one more (route_in_own_session),
# since a session holds one database and the router's mend of DRT-1231 needs a fresh one.
# A round that finds no pin over the rule, and the check after the last round, write no
# database.
# ANTENNA_FIRST_ROUND resumes the stage at a later round from the database and report that
# the round before it left in the build folder.
if {![info exists ::env(ANTENNA_ROUND)]} {
    set first [expr {[info exists ::env(ANTENNA_FIRST_ROUND)] ? $::env(ANTENNA_FIRST_ROUND) : 1}]
    set current $in_db
    if {$first > 1} {
        set current $build_dir/6_antenna_[expr {$first - 1}].odb
        foreach needed [list $current ${report_prefix}_[expr {$first - 1}].rpt] {
            if {![file exists $needed]} { error "no $needed to resume the antenna stage at round $first" }
        }
        puts "antenna stage resumed at round $first from $current"
    }
    for {set round $first} {$round <= $rounds + 1} {incr round} {
        set next $build_dir/6_antenna_$round.odb
        file delete $next
        exec env ANTENNA_ROUND=$round ANTENNA_ROUND_IN=$current ANTENNA_ROUND_OUT=$next \
            openroad -threads [ord::thread_count] -no_init -exit $::env(FLOW_DIR)/vma/antenna.tcl \
            >@ stdout 2>@ stderr
        if {![file exists $next]} break
        set current $next
    }
    read_db $current
    set block [ord::get_db_block]
    puts "antenna diodes: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] antenna_diode_*]]"

    # A net named like an instance reads back from SPEF as that instance's pin (STA-1652), so
    # such nets, which the clock tree's trim buffers of run route-e had, are renamed.
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
        }
    }

    # fill
    set_placement_padding -global -left 0 -right 0
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    write_db $out_db
    exit
}

set round $::env(ANTENNA_ROUND)
read_db $::env(ANTENNA_ROUND_IN)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set diode_master [[ord::get_db] findMaster $antenna_diode]
if {$diode_master eq "NULL"} { error "no master $antenna_diode" }
set pitch [um $gcell_pitch]

# every violation in a check_antennas report, as {net instance pin layer} entries
proc antenna_violations {report} {
    set f [open $report]
    set found {}
    set net ""
    set pin ""
    set layer ""
    while {[gets $f line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set pin ""
            set layer ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> pin]} {
            set layer ""
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq "" || $layer eq ""} {
                error "$report: a violation outside a net, pin and layer: $line"
            }
            set i [string last / $pin]
            lappend found [list $net [string range $pin 0 [expr {$i - 1}]] \
                [string range $pin [expr {$i + 1}] end] $layer]
        }
    }
    close $f
    return $found
}
# every gate pin over the rule, as {net instance pin} triples
proc antenna_pins {report} {
    set pins {}
    foreach entry [antenna_violations $report] {
        set triple [lrange $entry 0 2]
        if {$triple ni $pins} { lappend pins $triple }
    }
    return $pins
}
# the layers over the rule on each net
proc antenna_layers {report} {
    set layers {}
    foreach entry [antenna_violations $report] {
        lassign $entry net inst pin layer
        if {![dict exists $layers $net] || $layer ni [dict get $layers $net]} {
            dict lappend layers $net $layer
        }
    }
    return $layers
}
proc gcell_box {x y} {
    global pitch
    set gx [expr {($x / $pitch) * $pitch}]
    set gy [expr {($y / $pitch) * $pitch}]
    return [list $gx $gy [expr {$gx + $pitch}] [expr {$gy + $pitch}]]
}

proc box_centre {rect} {
    return [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
}

set total_diodes [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] antenna_diode_*]]
set report ${report_prefix}_$round.rpt
check_antennas -report_file $report
set pins [antenna_pins $report]
set nets {}
foreach triple $pins { lassign $triple n; if {$n ni $nets} { lappend nets $n } }
puts "antenna round $round: [llength $pins] pins on [llength $nets] nets over the rule"

# Nets that the previous round's router left in violation are planned again round the macros.
# In run route-l the first round's route left a short between two store-data nets of bank 4
# and a spacing miss of a third, all on met1 where their guides ran along the top edge of
# bank 1's macro, 1 um from its obstruction; the second to fourth rounds' routers kept them
# for 30 iterations each. The first round reads the report of the route that made the stage's
# input (the electrical stage's, which ended run elec-l3 with 5 violations after 30 iterations).
if {$round > 1} {
    set drc ${report_prefix}_drc_[expr {$round - 1}].rpt
} else {
    set drc [expr {[info exists ::env(ANTENNA_IN_DRC)] ? $::env(ANTENNA_IN_DRC) : "$reports_dir/electrical_drc.rpt"}]
}
if {![file exists $drc]} { error "no router report $drc of the previous route" }
set f [open $drc]
set text [read $f]
close $f
set left {}
foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $left} { lappend left $name }
}
puts "antenna round $round: [llength $left] nets left in violation by the previous route ($drc)"
if {(![llength $pins] && ![llength $left]) || $round > $rounds} exit

# one diode at each pin, placed on the pin, then legalized with every other cell locked
set diodes {}
foreach triple $pins {
    lassign $triple name inst_name pin_name
    set net [$block findNet $name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} { error "$report: no net $name or instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} { error "$report: $inst_name/$pin_name is not on $name" }
    lassign [box_centre [$iterm getBBox]] px py
    incr total_diodes
    set diode [odb::dbInst_create $block $diode_master "antenna_diode_$total_diodes"]
    $diode setLocation $px $py
    $diode setPlacementStatus PLACED
    lappend diodes [list $diode $net $px $py [[$inst getMaster] isBlock]]
}
# The earlier rounds' diodes are locked too: left free, the second round's legalization of
# run route-l moved antenna_diode_1439 of the first round by two sites, off the wire that
# joined it, and net31190 went to the views with the diode open (its SPEF net has no
# parasitics at the driver). Any cell that moves all the same has its nets routed again.
array set new_diode {}
foreach entry $diodes { set new_diode([[lindex $entry 0] getName]) 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists new_diode([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst [$inst getLocation]
    }
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {200 100}
set moved {}
foreach {inst place} $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $place} { lappend moved $inst }
}
check_placement -verbose

# join each diode, drop its net's wires, and widen the guides to the diode's gcell
set held {}
set wider 0
set changed {}
foreach entry $diodes {
    lassign $entry diode net px py macro_pin
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held $net
    }
    [$diode findITerm DIODE] connect $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {$net ni $changed} { lappend changed $net }
    lassign [box_centre [$diode getBBox]] dx dy
    lassign [gcell_box $px $py] ax0 ay0 ax1 ay1
    lassign [gcell_box $dx $dy] bx0 by0 bx1 by1
    set x0 [expr {min($ax0, $bx0)}]
    set y0 [expr {min($ay0, $by0)}]
    set x1 [expr {max($ax1, $bx1)}]
    set y1 [expr {max($ay1, $by1)}]
    set layers {li1 met1 met2}
    if {$macro_pin} { lappend layers met3 met4 }
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    if {$ax0 != $bx0 || $ay0 != $by0} { incr wider }
}
foreach net $held { $net setDoNotTouch 1 }
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        if {$net ni $changed} { lappend changed $net }
    }
}
puts "antenna round $round: [llength $moved] placed cells moved by the legalization, their nets routed again"

# A pin over the rule in the previous round too already has a diode a few microns away, but
# the router joined that diode elsewhere on the net, so the long run into the gate stays
# unprotected: in run route-i all 41 pins left after the third round had been over the rule
# in the second and third, each with diodes 2.5 to 6.4 um away, on met1 side-area ratios of
# 417 to 1,643 against 400 (net32431 ran 248 um of met1 straight into place31562/A). On
# such a net, each guide longer than one gcell on a layer over the rule moves up two layers
# (met1 to met3, met2 to met4), with the layers between kept in its end gcells for the vias,
# so the long run lies where the gate does not see it alone. On route-i's third antenna
# round this left 1 pin of 41 over the rule, on met2, which the next round's diode cleared
# (runs/route_tenth.rst).
set lifted {}
set previous_report ${report_prefix}_[expr {$round - 1}].rpt
if {$round > 1} {
    if {![file exists $previous_report]} { error "no report $previous_report of the previous round" }
    set previous [antenna_pins $previous_report]
    foreach triple $pins {
        if {$triple in $previous} {
            set name [lindex $triple 0]
            if {$name ni $lifted} { lappend lifted $name }
        }
    }
}
set over_layers [antenna_layers $report]
set lift_to {met1 {met2 met3} met2 {met3 met4}}
set lifted_runs 0
foreach name $lifted {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        set layer_name [[$guide getLayer] getName]
        if {![dict exists $lift_to $layer_name] || $layer_name ni [dict get $over_layers $name]} continue
        set box [$guide getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x1 - $x0 <= $pitch && $y1 - $y0 <= $pitch} continue
        lassign [dict get $lift_to $layer_name] between upper
        set upper [$tech findLayer $upper]
        odb::dbGuide_create $net $upper $upper [odb::new_Rect $x0 $y0 $x1 $y1] 0
        foreach end [list [list $x0 $y0] [list [expr {$x1 - 1}] [expr {$y1 - 1}]]] {
            lassign [gcell_box {*}$end] ex0 ey0 ex1 ey1
            set ex0 [expr {max($ex0, $x0)}]
            set ey0 [expr {max($ey0, $y0)}]
            set ex1 [expr {min($ex1, $x1)}]
            set ey1 [expr {min($ey1, $y1)}]
            foreach layer [list [$guide getLayer] [$tech findLayer $between]] {
                odb::dbGuide_create $net $layer $layer [odb::new_Rect $ex0 $ey0 $ex1 $ey1] 0
            }
        }
        odb::dbGuide_destroy $guide
        incr lifted_runs
    }
}
puts "antenna round $round: [llength $lifted] nets over the rule again, $lifted_runs runs lifted two layers"
global_connect
puts "antenna round $round: [llength $diodes] diodes on [llength $changed] nets, $wider outside the pin's gcell"
# A net whose old guides crossed a macro goes round it: in run route-h3's first antenna
# stage, store_data[12] of bank 0 was routed again inside its route-stage guides over
# bank 1 and left 68 shorts there after two rounds of 30 iterations.
set replanned {}
foreach name $left {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the previous round's router report is not in the database" }
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend replanned $name
}
detour_macro_crossings $block $pitch 0 $replanned
drop_misread_wires $block
set ::env(ROUTE_DRC) ${report_prefix}_drc_$round.rpt
route_in_own_session $block $build_dir/6_antenna_${round}_placed.odb $::env(ANTENNA_ROUND_OUT) 6
