source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

# the port budgets count from the built tree's mean clock arrival
set ::clock_tree_built 1
open_stage 5_cts 1
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -global -left $place_padding -right $place_padding
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# overflow is reported and judged from the report, and the run goes on so that every later
# stage is seen on this database too
global_route -allow_congestion -verbose -congestion_iterations $route_iterations \
    -congestion_report_file $reports_dir/route_congestion.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
report_timing_summary $reports_dir/groute_timing_slow.txt $slow_corner
report_timing_summary $reports_dir/groute_timing_fast.txt $fast_corner
unset_case_analysis [get_ports {north_scan_mode north_scan_en}]

# repair on the global route's wires
# With the fitted wire load the estimate after the clock tree still misses the global
# route's detours, so repair reads the global route's wires. They are written out and read
# back as parasitics, as in the repair stage after detailed route: repair on the live global
# route estimate routes every changed net again at once, and each of those routes passes
# the whole grid while any overflow stands (repair_design made no progress in 10 minutes,
# in FastRouteCore::run). The changed nets go through one incremental route afterwards,
# which must be allowed to keep congestion: without -allow_congestion the incremental routes
# of runs route-a, route-b and route-e (18,568 nets, antenna repair) ran for over half an
# hour without an end, with it a repair of the same size on route-e's database took 38 s.
# The late change's hook nets are held, and pin swaps, clones and buffer removal are left out
# because they reconnect held nets (ODB-0372, ODB-0373).
set hook_nets [get_nets -of_objects [get_pins -of_objects \
    [get_cells -hierarchical {*store_win_buffer *load_candidate_buffer}] -filter "direction == output"]]
set_dont_touch $hook_nets
# The estimate writes one file a corner, named after the corner. Estimating for placement
# before reading them makes that the source for the nets that repair changes, because with
# the global route as the source each repaired net was routed again at once (on the read
# parasitics too).
estimate_parasitics -global_routing -spef_file $build_dir/groute.spef
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build_dir/groute_$corner.spef
}
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations -skip_pin_swap \
    -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_iterations $route_iterations \
    -congestion_report_file $reports_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
report_timing_summary $reports_dir/groute_repaired_timing_slow.txt $slow_corner
report_timing_summary $reports_dir/groute_repaired_timing_fast.txt $fast_corner
report_check_types -max_slew -max_capacitance -violators -scene $slow_corner \
    > $reports_dir/groute_repaired_electrical_slow.txt
unset_case_analysis [get_ports {north_scan_mode north_scan_en}]

# antennas
# the macro inputs carry the gate area of the run-time LEF, so long nets into them get diodes
# too; a diode on a held hook net changes no function, so the hold is lifted for the repair
if {$antenna_iterations > 0} {
    unset_dont_touch $hook_nets
    global_route -start_incremental -allow_congestion
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin \
        -allow_congestion
    set_dont_touch $hook_nets
    check_placement -verbose
}
save_stage 6_groute
