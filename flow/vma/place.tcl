source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

# slew, load and setup are repaired at the slow corner alone, and hold waits for the clock tree
open_stage 3_pdn 1 $slow_corner
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# One free site each side of every cell keeps pin access open. Run route-d's detailed route
# left most of its met1 shorts where the placed cells had 20 to 48 signal pins per routing
# cell; with the padding the 99th percentile fell from 33 to 28 pins (trial P1w).
set_placement_padding -global -left $place_padding -right $place_padding

# The late change rewires the load-commit nets, so their drivers must survive repair,
# which would otherwise merge each net into its neighbour and lose its name.
set load_commit_nets [get_nets -hierarchical *load_commit*]
set_dont_touch [get_cells -of_objects [get_pins -of_objects $load_commit_nets -filter "direction == output"]]

# The store-winner and load-candidate buffers whose nets it gates or reads keep their output
# nets for good, which also keeps each buffer. The cells themselves are held only through the
# buffer removal, because repair stops (RSZ-3006) where it would buffer the net into a held cell.
set hook_buffers [get_cells -hierarchical {*store_win_buffer *load_candidate_buffer}]
if {[llength $hook_buffers] != 48} {
    error "found [llength $hook_buffers] store-winner and load-candidate buffers, expected 48"
}
set hook_nets [get_nets -of_objects [get_pins -of_objects $hook_buffers -filter "direction == output"]]
set_dont_touch $hook_buffers
set_dont_touch $hook_nets

# Synthesis buffers are removed, because synthesis built their trees without any wire in view and
# the placer then follows those trees. In a trial on this outline the legalized wire fell from
# 5.40 to 5.00 m and the global route overflow by 13%. The load-commit and hook nets are held
# during the removal so that none of them is merged into its neighbour.
set_dont_touch $load_commit_nets
remove_buffers
unset_dont_touch $load_commit_nets
unset_dont_touch $hook_buffers

# port buffers
buffer_ports -buffer_cell $port_buffer

# No repair runs before placement. Without positions it inserted 5,082 buffers in blind
# trees, and in trials on this outline the global route demand fell from 107% to 94% of the
# tracks without it. The placer's own repair now buffers the scan enable and the resets.
set_max_fanout $placement_fanout [current_design]

# global placement
# routability mode and the route adjustments are left out here, because the placer reads
# them as cell inflation and packs the rest of the street too densely
global_placement -timing_driven -density $place_density

# scan chains, stitched in placement order before the wires are estimated, because the
# estimate does not follow connections changed in the database
source $::env(FLOW_DIR)/vma/scan_stitch.tcl
estimate_parasitics -placement

# the blockages steer only the global placer: the legalizer takes the partial ones over the
# channels as hard, though the return registers belong there beside dout1, and the checker
# counts the taps and row ends under the margin keep-outs as misplaced
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# electrical repair and setup repair
repair_design
repair_timing -setup -setup_margin $setup_margin

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supplies of the cells that repair and the tree added
global_connect
save_stage 4_place
write_verilog $build_dir/4_place.v

# reports, in the functional mode
file mkdir $reports_dir
set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
report_timing_summary $reports_dir/place_timing.txt $slow_corner
report_design_area
report_region_density $reports_dir/place_density.txt

# picture
# cells are drawn only at several pixels each, so the layout is drawn large and scaled down
save_image -width [expr {4 * $picture_width}] -display_option {Nets/* false} $reports_dir/place_layout_large.png
exec convert $reports_dir/place_layout_large.png -resize ${picture_width}x -colors 32 PNG8:$reports_dir/place_layout.png 2>@ stderr
file delete $reports_dir/place_layout_large.png
