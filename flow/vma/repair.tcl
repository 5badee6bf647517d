source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
source $::env(FLOW_DIR)/vma/wires.tcl

# the port budgets count from the built tree's mean clock arrival
set ::clock_tree_built 1
open_stage 6_route 1 [list $slow_corner $fast_corner]
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -global -left $place_padding -right $place_padding
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# extracted wires at the two corners that repair works on, from a session of its own, which
# leaves this session's wires as the router wrote them
exec env EXTRACT_STAGE=6_route EXTRACT_PREFIX=repair EXTRACT_CORNERS=[list $slow_corner $fast_corner] \
    openroad -no_init -exit $::env(FLOW_DIR)/vma/extract.tcl >@ stdout 2>@ stderr
# The placement estimate is set as the source before the extracted wires are read, as in the
# global-route stage: the nets that repair makes then carry a wire estimate. Without it the
# resizer fell back to wire load models (EST-0027) and sized the repeaters it made for the
# smallest load: trial route-k's repair put a clkbuf_1 on 1,133 um of wire (4.05 ns of slew).
# The fillers go first: removed after the estimate, they left its state inconsistent and
# design repair stopped (EST-0104).
remove_fillers
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/repair_$corner.spef
}
set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
report_timing_summary $reports_dir/repair_before_slow.txt $slow_corner
report_timing_summary $reports_dir/repair_before_fast.txt $fast_corner
unset_case_analysis [get_ports {north_scan_mode north_scan_en}]

# each net's cells and their places, to find the nets that repair changes
proc net_shapes {} {
    set shapes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}
set before [net_shapes]

# repair on the extracted wires, with the hook nets held as in every other stage
# Pin swaps, gate clones and buffer removal are left out, because those moves reconnect a
# held net's pins and stop repair (ODB-0372, ODB-0373 on a store winner in run route-e).
set hook_nets [get_nets -of_objects [get_pins -of_objects \
    [get_cells -hierarchical {*store_win_buffer *load_candidate_buffer}] -filter "direction == output"]]
set_dont_touch $hook_nets
global_route -start_incremental -allow_congestion
# Repeaters every 1,000 um at most. The resizer's own estimate carries no slew loss along a
# wire and judged 3,160 um the best spacing, but on the extracted wires of trial route-k the
# north_overrun ports, 2,237 um from a buf_12 on met1 and met2 (0.893 ohm/um), read 2.24 ns at
# the port against 0.91 ns at the driver. On route-i's routed database this setting found
# 352 long wires and put 374 buffers on them (runs/route_tenth.rst).
repair_design -max_wire_length 1000
buffer_electrical_misses $slow_corner $reports_dir/repair_electrical.txt \
    sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
global_connect
# No setup repair on the routed wires: in run route-h it resized 1,972 cells and added 112
# buffers for an unchanged worst slack (-3.762 to -3.761 ns, on paths from the scan enable,
# which this stage leaves free for hold repair in shift paths), and the 5,450 nets it
# disturbed left 1,511 router violations after 11 iterations of the stage's detailed route,
# where route-h itself had 334. The func misses lie in the grant loop, which sizing does
# not close.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -skip_pin_swap
detailed_placement
check_placement -verbose

# wires of every net whose cells changed or moved are taken out and routed again
set changed 0
dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
puts "repair changed $changed nets"

# Nets that the route stage's router left in violation are planned again: their wires go,
# and one pin of each is joined again, which puts the net on the incremental global route's
# list. In run route-h, 46 of its 48 shorts were two store-data nets whose guides crossed a
# macro, kept there by the global route's overflow at the first plan.
set replanned [replan_violation_nets $block $reports_dir/route_drc.rpt]
puts "replanned [llength $replanned] nets left in violation by the route stage: $replanned"
drop_misread_wires $block
global_route -end_incremental -allow_congestion -congestion_iterations $route_iterations \
    -congestion_report_file $reports_dir/repair_congestion.rpt
set detoured [detour_macro_crossings $block [um $gcell_pitch] [um $guide_reach]]
puts "guides laid round the macros for [llength $detoured] nets: $detoured"

# the routed repair, for the antenna stage (antenna.tcl), which also fills
set ::env(ROUTE_DRC) $reports_dir/repair_drc.rpt
route_in_own_session $block $build_dir/6_repair_groute.odb $build_dir/6_repair_route.odb 6
