source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

# the port budgets count from the built tree's mean clock arrival
set ::clock_tree_built 1
open_stage 6_final
set_propagated_clock [all_clocks]
set views_dir $build_dir/handoff
file mkdir $views_dir

# netlist, DEF and abstract
write_verilog $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_power.v
write_def $build_dir/6_final.def
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# constraints of both modes, as the tool reads them after the tree
# write_sdc resolves each port budget to a number against its reference register, so the
# written files source nothing
write_sdc -no_timestamp $views_dir/${design}_func.sdc
read_sdc [dict get $sdc_files shift]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/${design}_shift.sdc
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]

# parasitics, one extraction per corner
# the kit's OpenRCX rules come at minimum, nominal and maximum interconnect. The slow corner
# takes the maximum and the fast one the minimum. Each SPEF is read after the functional
# constraints, because a set_load that follows it is timed wrongly until it is read again.
define_process_corner -ext_model_index 0 wires
foreach corner $corners {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $wire_corner $corner].calibre
    write_spef $views_dir/${design}_$corner.spef
    read_spef -corner $corner $views_dir/${design}_$corner.spef
}

# final reports from the extracted wires, functional mode
report_timing_summary $reports_dir/final_timing_slow.txt $slow_corner
report_timing_summary $reports_dir/final_timing_fast.txt $fast_corner
report_clock_skew -setup > $reports_dir/final_skew.txt
report_design_area
report_region_density $reports_dir/final_density.txt

# picture of the routed block, drawn large and scaled down
save_image -width [expr {4 * $picture_width}] $reports_dir/final_layout_large.png
exec convert $reports_dir/final_layout_large.png -resize ${picture_width}x -colors 64 PNG8:$reports_dir/final_layout.png 2>@ stderr
file delete $reports_dir/final_layout_large.png
