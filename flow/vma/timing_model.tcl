source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

# one corner a session: with several loaded, the fast view would take the slow clock-to-output
set corner $::env(CORNER)
# the port budgets count from the built tree's mean clock arrival
set ::clock_tree_built 1
open_stage 6_final 0 [list $corner]
set_propagated_clock [all_clocks]
read_spef $build_dir/handoff/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/handoff/${design}_$corner.lib
