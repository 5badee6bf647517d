source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl
source $::env(FLOW_DIR)/vma/wires.tcl

# the port budgets count from the built tree's mean clock arrival
set ::clock_tree_built 1
open_stage 6_groute 1
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A net whose global-route guides cross a macro is led round it first: in run route-h the
# guides of two store-data nets of bank 0 ran straight over bank 1, where no track exists, and
# the route's last six iterations (about 1.5 h) worked on them alone and left 46 shorts.
set block [ord::get_db_block]
set detoured [detour_macro_crossings $block [um $gcell_pitch]]
puts "guides laid round the macros for [llength $detoured] nets: $detoured"

# detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1 -droute_end_iter $route_end_iteration
check_antennas -report_file $reports_dir/route_antennas.rpt

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 6_route
