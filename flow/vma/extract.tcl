source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

# Extraction of a routed database for a stage that routes again. The extractor orders each
# net's wire into connected multi-point paths and writes them back (96,293 such paths on
# route-h's routed database, none before), and the detailed router misreads some of those
# (DRT-1010), so the extraction runs in a session of its own that writes nothing but SPEF.
read_db $build_dir/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 wires
foreach corner $::env(EXTRACT_CORNERS) {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.[dict get $wire_corner $corner].calibre
    write_spef $build_dir/$::env(EXTRACT_PREFIX)_$corner.spef
}
