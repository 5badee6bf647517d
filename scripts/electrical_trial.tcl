# Trial, not a flow stage: a second electrical repair on a final database, judged on its own
# extracted wires. Run route-l2's sign-off left 193 slew and 17 capacitance pins over at ss on
# 27 nets, in three kinds (runs/route_tenth.rst):
#   - clock-gate enable and scan-enable nets, each driven by one buf_16 of the repair stage and
#     spread over 440 x 820 um to 36 to 67 gate copies (net34831: 44 pins over);
#   - logic cells of size 0 to 2 driving 100 to 730 um of wire (_029821_, an o221ai_2, to two
#     loads 214 um away: 1.912 ns);
#   - buf_2 repeaters on 550 to 650 um.
# The repair stage's one buffer a net moves the driving point but leaves both the long wire and
# the spread loads. Here each net over a limit on the extracted wires gets a buf_8 beside a
# logic driver, and its loads are split by a grid of CLUSTER_UM (200 um): each cell of the grid
# that holds loads of a net spanning more than one cell gets a buf_4 (buf_8 above eight loads)
# at its loads' centre. New cells are legalized with every other cell locked, the changed nets
# are planned by the incremental global route and routed in a session of their own, and the
# result is extracted and timed at ss and ff beside the base figures.
#
# The buffer is made by hand as in buffer_electrical_misses (flow/vma/wires.tcl), whose lines
# new_buffer repeats; a flow stage made from this trial shares one procedure with it.
#
# TRIAL_DIR holds trial_in.odb (a copy of the final database), views/ and the final SPEF of
# ss and ff as base_ss_100C_1v60.spef and base_ff_n40C_1v95.spef.
source $::env(FLOW_DIR)/lib.tcl
set ::env(BUILD_DIR) $::env(TRIAL_DIR)
source $::env(FLOW_DIR)/vma/setup.tcl
source $::env(FLOW_DIR)/vma/wires.tcl

set dir $::env(TRIAL_DIR)

proc summary {label} {
    global slow_corner dir
    set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
    set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
    unset_case_analysis [get_ports {north_scan_mode north_scan_en}]
    report_check_types -max_slew -max_capacitance -violators -scene $slow_corner > $dir/electrical_$label.txt
    set f [open $dir/electrical_$label.txt]
    set rows 0
    while {[gets $f line] >= 0} {
        if {[string match *VIOLATED* $line]} { incr rows }
    }
    close $f
    puts [format "trial %-8s func setup %.3f ns, hold %.3f ns, slew and capacitance rows at ss %d" $label $setup $hold $rows]
}

if {[info exists ::env(TRIAL_MEASURE)]} {
    set ::clock_tree_built 1
    read_db $dir/trial_routed.odb
    read_views [list $slow_corner $fast_corner]
    set_dont_use $dont_use
    read_constraints
    set_propagated_clock [all_clocks]
    foreach corner [list $slow_corner $fast_corner] {
        read_spef -corner $corner $dir/trial_$corner.spef
    }
    summary after
    exit
}

set ::clock_tree_built 1
read_db $dir/trial_in.odb
set reach [um [expr {[info exists ::env(CLUSTER_UM)] ? $::env(CLUSTER_UM) : 200}]]
read_views [list $slow_corner $fast_corner]
set_dont_use $dont_use
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# the final database was legalized without padding (antenna stage and fill)
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
remove_fillers
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $dir/base_$corner.spef
}
summary before
global_route -start_incremental -allow_congestion

# the nets over a limit at ss, from the report that summary wrote
set f [open $dir/electrical_before.txt]
set nets {}
while {[gets $f line] >= 0} {
    if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
        set dbnet [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        if {$dbnet ni $nets} { lappend nets $dbnet }
    }
}
close $f
if {![llength $nets]} { error "no net over a limit in $dir/electrical_before.txt" }

proc centre {object} {
    set b [$object getBBox]
    return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}
set count 0
proc new_buffer {master x y input loads} {
    global block count
    incr count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] "cluster_buffer_$count"]
    set out [odb::dbNet_create $block "cluster_net_$count"]
    foreach load $loads {
        $load disconnect
        $load connect $out
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $out
}

set new {}
set changed {}
set skipped 0
foreach net $nets {
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
        incr skipped
        continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} { incr skipped; continue }
    lappend changed $net
    set trunk $net
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clk)?buf_(8|12|16)$} $master]} {
        lassign [centre $driver] x y
        set trunk [new_buffer buf_8 $x $y $net $loads]
    }
    # loads by grid cell
    array unset cell
    foreach load $loads {
        lassign [centre $load] x y
        lappend cell([expr {$x / $reach}],[expr {$y / $reach}]) $load
    }
    if {[array size cell] < 2} continue
    foreach key [array names cell] {
        set members $cell($key)
        set sx 0
        set sy 0
        foreach load $members {
            lassign [centre $load] x y
            incr sx $x
            incr sy $y
        }
        set n [llength $members]
        new_buffer [expr {$n > 8 ? "buf_8" : "buf_4"}] [expr {$sx / $n}] [expr {$sy / $n}] $trunk $members
    }
}
puts "trial: [llength $nets] nets over a limit, [llength $changed] changed, $skipped left (held, clock or port nets), $count buffers"

# legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match cluster_buffer_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {200 100}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
drop_misread_wires $block
global_route -end_incremental -allow_congestion -congestion_iterations $route_iterations \
    -congestion_report_file $dir/trial_congestion.rpt
set detoured [detour_macro_crossings $block [um $gcell_pitch] [um $guide_reach]]
puts "trial: guides laid round the macros for [llength $detoured] nets"
estimate_parasitics -global_routing
summary groute
set ::env(ROUTE_DRC) $dir/trial_drc.rpt
route_in_own_session $block $dir/trial_placed.odb $dir/trial_routed.odb 6
