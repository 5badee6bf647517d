source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/vma/setup.tcl

read_db $build_dir/2_floorplan.odb

# taps, with one at each end of every row so that short rows beside the macros are covered
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
add_global_connection -net $power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# grid
# fed only from the side edges, the met5 straps drop about 3 mV at 34 mA (30 mW of logic and
# 4 mW a macro), well inside 3%, so the met4 pitch is set by the tracks it takes instead
define_pdn_grid -name core -voltage_domains Core -pins $grid_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
foreach {layer strap} [list met4 $met4_strap $grid_layer $met5_strap] {
    set spacing [expr {[dict get $strap pitch] / 2 - [dict get $strap width]}]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing $spacing \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $grid_layer]

# the met5 straps cross the macros and land on the met4 sides of each macro's supply ring
define_pdn_grid -name macros -macro -cells $macro_cell -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -grid_over_boundary
add_pdn_connect -grid macros -layers [list met4 $grid_layer]

pdngen

check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage 3_pdn
