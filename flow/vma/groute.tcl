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

# antennas
# the macro inputs carry the gate area of the run-time LEF, so long nets into them get diodes too;
# under heavy overflow the incremental global route behind the repair ran for over half an hour
# without an end (runs route-a and route-b), so a run can set the iterations to 0 and skip it
# the late change's hook nets are held against repair, and a diode on them changes no function
if {$antenna_iterations > 0} {
    set hook_nets [get_nets -of_objects [get_pins -of_objects \
        [get_cells -hierarchical {*store_win_buffer *load_candidate_buffer}] -filter "direction == output"]]
    unset_dont_touch $hook_nets
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    set_dont_touch $hook_nets
    check_placement -verbose
}
save_stage 6_groute
