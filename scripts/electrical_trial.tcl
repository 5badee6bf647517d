# Measurement of a routed database's electrical misses and slack on its own extracted wires,
# beside the flow (not a check of the flow). TRIAL_DIR holds trial_routed.odb (a copy of or a
# link to the database), views/ and trial_ss_100C_1v60.spef and trial_ff_n40C_1v95.spef from
# flow/vma/extract.tcl. It prints func setup at ss, hold over ss and ff, and the count of slew
# and capacitance rows at ss, and writes those rows to electrical_after.txt.
#
# Trial elec-l2 (runs/route_tenth.rst) ran this script as committed in dc1c3ed, whose first
# part also made the load-cluster buffers on a copy of route-l2's final database; that part
# is now the electrical stage, flow/vma/electrical.tcl. Run elec-l3's figures come from this
# measurement on the stage's database.
source $::env(FLOW_DIR)/lib.tcl
set ::env(BUILD_DIR) $::env(TRIAL_DIR)
source $::env(FLOW_DIR)/vma/setup.tcl

set dir $::env(TRIAL_DIR)
set ::clock_tree_built 1
read_db $dir/trial_routed.odb
read_views [list $slow_corner $fast_corner]
set_dont_use $dont_use
read_constraints
set_propagated_clock [all_clocks]
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $dir/trial_$corner.spef
}
set_case_analysis 0 [get_ports {north_scan_mode north_scan_en}]
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
unset_case_analysis [get_ports {north_scan_mode north_scan_en}]
report_check_types -max_slew -max_capacitance -violators -scene $slow_corner > $dir/electrical_after.txt
set f [open $dir/electrical_after.txt]
set rows 0
while {[gets $f line] >= 0} {
    if {[string match *VIOLATED* $line]} { incr rows }
}
close $f
puts [format "after: func setup %.3f ns, hold %.3f ns, slew and capacitance rows at ss %d" $setup $hold $rows]
