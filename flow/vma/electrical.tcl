# Electrical stage: buffers on load clusters for the nets that the repaired route leaves over
# a slew or capacitance limit, on its own extracted wires, ahead of the antenna stage.
#
# Run route-l2's sign-off kept 193 slew and 17 capacitance pins over at ss on 27 nets: clock-
# gate enable and scan-enable nets, each one buf_16 of the repair stage driving 36 to 67 gate
# copies over up to 440 x 820 um; logic cells of size 0 to 2 on 100 to 730 um of wire that
# the repair stage's own route made; and buf_2 repeaters on 550 to 650 um. The repair stage's
# one buffer a net cannot split spread loads. Here each such net gets a buf_8 beside a logic
# driver, and its loads are split by a grid of 200 um: each grid cell that holds loads of a
# net spanning more than one cell gets a buf_4 (buf_8 above eight loads) at its loads'
# centre. On a copy of route-l2's final database (trial elec-l2, runs/route_tenth.rst) that
# put 81 buffers on 27 nets and left no row at ss for 4 ps of setup; its trunks brought 6 new
# antenna nets, so the stage comes before the antenna stage, which covers its nets.
#
# The port registers are then brought within reach of the mean clock arrival
# (flow/vma/clock_balance.tcl), and hold is repaired for the clock arrivals that this moves.
#
# New cells are legalized with every other cell locked, the changed nets are planned by the
# incremental global route, and the route runs in a session of its own (route_in_own_session).
source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
source $::env(FLOW_DIR)/vma/wires.tcl
source $::env(FLOW_DIR)/vma/clock_balance.tcl

set ::clock_tree_built 1
open_stage 6_repair_route 1 [list $slow_corner $fast_corner]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -global -left $place_padding -right $place_padding
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reach [um 200]
file mkdir $reports_dir

# extracted wires of the repaired route, from a session of its own (as in the repair stage)
exec env EXTRACT_STAGE=6_repair_route EXTRACT_PREFIX=electrical EXTRACT_CORNERS=[list $slow_corner $fast_corner] \
    openroad -no_init -exit $::env(FLOW_DIR)/vma/extract.tcl >@ stdout 2>@ stderr
remove_fillers
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/electrical_$corner.spef
}
set hook_nets [get_nets -of_objects [get_pins -of_objects \
    [get_cells -hierarchical {*store_win_buffer *load_candidate_buffer}] -filter "direction == output"]]
set_dont_touch $hook_nets
# the cells that the stage found; all others are new and are legalized at the end
set existing [dict create]
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }

set report $reports_dir/electrical_before.txt
report_check_types -max_slew -max_capacitance -violators -scene $slow_corner > $report
set f [open $report]
set nets {}
set rows 0
set ports {}
while {[gets $f line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
        incr rows
        if {[string first / $name] < 0} {
            # a port's row: its net is left to the repair stage's port buffers
            lappend ports $name
            continue
        }
        set dbnet [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
        if {$dbnet ni $nets} { lappend nets $dbnet }
    } elseif {[string match *VIOLATED* $line]} {
        error "$report: a violation row that this stage cannot read: $line"
    }
}
close $f
puts "electrical stage: $rows rows over a limit at $slow_corner, on [llength $nets] nets and the ports $ports"

global_route -start_incremental -allow_congestion

proc centre {object} {
    set b [$object getBBox]
    return [list [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]]
}
# by hand: insert_buffer crashes on this flat database (buffer_electrical_misses)
set count 0
proc cluster_buffer {master x y input loads} {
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

set changed {}
set left {}
foreach net $nets {
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
        lappend left [$net getName]
        continue
    }
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} {
        lappend left [$net getName]
        continue
    }
    lappend changed $net
    set trunk $net
    if {![regexp {__(clk)?buf_(8|12|16)$} [[[$driver getInst] getMaster] getName]]} {
        lassign [centre $driver] x y
        set trunk [cluster_buffer buf_8 $x $y $net $loads]
    }
    array unset cell
    foreach load $loads {
        lassign [centre $load] x y
        lappend cell([expr {$x / $reach}],[expr {$y / $reach}]) $load
    }
    if {[array size cell] < 2} continue
    foreach key [lsort [array names cell]] {
        set members $cell($key)
        set sx 0
        set sy 0
        foreach load $members {
            lassign [centre $load] x y
            incr sx $x
            incr sy $y
        }
        set n [llength $members]
        cluster_buffer [expr {$n > 8 ? "buf_8" : "buf_4"}] [expr {$sx / $n}] [expr {$sy / $n}] $trunk $members
    }
}
puts "electrical stage: [llength $changed] nets buffered with $count buffers; left: $left"

# port registers against the mean clock arrival, then hold for the arrivals that moved, as in
# the repair stage
lassign [balance_port_registers $slow_corner $reports_dir/clock_balance.txt] balance_cells balance_nets
lappend changed {*}$balance_nets
set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
report_timing_summary $reports_dir/electrical_balanced_slow.txt $slow_corner
report_timing_summary $reports_dir/electrical_balanced_fast.txt $fast_corner
unset_case_analysis [get_ports {north_scan_mode north_scan_en}]
# The netlist has changed under the estimate, and repair stops on that (EST-0104): the estimate
# and the extracted wires are read again as at the stage's opening, so that the new nets carry
# an estimate and every other net its extracted wire. The extracted file still joins the moved
# pins to their old nets; its reader warns about each (STA-1651) and leaves them out.
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/electrical_$corner.spef
}
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -skip_pin_swap
set new_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    incr new_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {$net ni $changed} { lappend changed $net }
    }
}
puts "electrical stage: $new_cells new cells, [llength $changed] nets to route again"

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst [$inst getLocation]
    }
}
detailed_placement -max_displacement {200 100}
set moved 0
foreach {inst place} $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $place} { incr moved }
}
if {$moved} { error "the legalization moved $moved locked cells" }
check_placement -verbose
global_connect
set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
report_timing_summary $reports_dir/electrical_placed_slow.txt $slow_corner
report_timing_summary $reports_dir/electrical_placed_fast.txt $fast_corner
unset_case_analysis [get_ports {north_scan_mode north_scan_en}]
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
drop_misread_wires $block
global_route -end_incremental -allow_congestion -congestion_iterations $route_iterations \
    -congestion_report_file $reports_dir/electrical_congestion.rpt
set detoured [detour_macro_crossings $block [um $gcell_pitch] [um $guide_reach]]
puts "guides laid round the macros for [llength $detoured] nets: $detoured"

set ::env(ROUTE_DRC) $reports_dir/electrical_drc.rpt
route_in_own_session $block $build_dir/6_electrical_groute.odb $build_dir/6_electrical.odb 6
