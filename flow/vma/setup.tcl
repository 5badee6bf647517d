set design vma
set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports

# platform
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set site unithd
set tracks_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set sdc_files {func constraints/vma_func.sdc shift constraints/vma_shift.sdc}
set macro_cell sky130_sram_2kbyte_1rw1r_32x512_8
set macro_bank_pattern {memory\\?\[([0-9]+)\\?\]}

# run-time copies of the macro views, made by the Makefile: the LEF gains antenna gate
# areas, and the Liberty loses the 0.04 ns input slew limit that no driver meets at ss
set macro_lef $build_dir/views/$macro_cell.lef
set macro_lib $build_dir/views/${macro_cell}_TT_1p8V_25C.lib

# corners, slow first
set corners {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
foreach corner $corners {
    set cell_lib($corner) $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

set dont_use {*probe* *lpflow* *__macro_sparecell}

# synthesis
# flops are kept to the three kinds that have a plain scan twin, and delay cells are left to hold repair
set synth_dont_use {
    *__dfxbp_* *__dfrbp_* *__dfsbp_* *__dfbb* *__dfrtn_* *__edf* *__sdf* *__sedf*
    *__dlygate* *__dlymetal* *__clkdlybuf* *__dlclkp_* *__sdlclkp_*
}

set clock_period_ps 12500
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}

# floorplan
set core_inset 5.0
set macro_halo 5.0
set macro_edge_block 1.0
set west_margin 15.0
# The right column's channels open to the east margin, and their return data runs to the
# east end of the street. At 15 um those nets crossed the macros instead (trial G1d35m).
set east_margin 40.0
set spine_width 683.6
set street_height 890.0
set channel_height 50.0
set aspect_ratio 1.3
set channel_max_density 30
# keep-outs at the street corners (see floorplan.tcl): the columns whose corners get them, the
# half side of the square without cells, and the relief region's width into the spine, depth
# on the spine side, depth into the street (um) and density (percent). The relief region's
# size covers the 100 um routing-cell bins that overflowed by 100 or more at those corners in
# run route-g; at 25% the placer spreads the 29% to 37% that it had put there.
set corner_columns [expr {[info exists ::env(CORNER_COLUMNS)] ? $::env(CORNER_COLUMNS) : {right}}]
set corner_keepout 40
set corner_relief {380 175 125 25}
set east_end_width 160.0
set ring_height 250.0
set gcell_pitch 6.9
set macro_top_offset 0.8
set pin_layer_horizontal met3
set pin_layer_vertical met2

# scan replacement
set scan_enable_port north_scan_en
set scan_twins {
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}

# power grid
set power_net VPWR
set ground_net VGND
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set rail_width 0.48
set met4_strap {width 1.6 pitch 112.0 offset 56.0}
set met5_strap {width 3.2 pitch 112.0 offset 28.0}

# placement and routing
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set grid_layer met5
# At 0.5 the logic formed one block that overflowed by itself on every outline tried
set place_density 0.35
set place_padding 1
set port_buffer sky130_fd_sc_hd__buf_4
set placement_fanout 24
# The adjustments keep room for pin access. At 0.2 / 0.15 / 0.05 / 0.05 the global route of
# run route-d left 14,078 of overflow but put 1.84 m of wire on met1, and the detailed route
# then had 346,004 violations, 182,590 of them met1 shorts over the densest cells. These
# values leave about half of met1 and two thirds of met2 to the cells' pins.
set layer_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# Wire capacitance per layer in pF/um, and resistance in kohm/um from the technology LEF's
# sheet resistance at minimum width (set_layer_rc sets both, and a missing one reads 0). Without it the
# estimates took the LEF's values, 0.078 fF/um on met2 and 0.086 on met3, and every repair and
# the clock tree saw a half or less of the wire load: run route-e read -1.882 ns at global route
# and -13.492 ns on the extracted wires, with 22,597 slew misses. The values are a least-squares
# fit by scripts/fit_layer_rc.py of 18,922 nets' extracted capacitance at the slow corner's
# rules on their routed length per layer (run route-e0); met5 carries no signal wire.
set layer_rc {
    met1 {-capacitance 2.217e-04 -resistance 8.929e-04}
    met2 {-capacitance 1.721e-04 -resistance 8.929e-04}
    met3 {-capacitance 2.420e-04 -resistance 1.567e-04}
    met4 {-capacitance 1.881e-04 -resistance 1.567e-04}
}
set wire_rc_signal met2
set wire_rc_clock met4
set picture_width 380
set setup_margin 0.0

# scan chains
set scan_chains {clk 8 ring_clk 1}
set scan_bin 40.0
set synchronizer_first_stage *sync_meta*

# clock tree
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 20
set clock_gate_sinks 8
set clock_gate_span 60
set clock_cluster_diameter 60
set clock_macro_cluster_size 4
set clock_macro_cluster_diameter 500
# Every clk0 pin lies within 250 um of a leaf and the outer clk1 pins 540 to 680 um away.
# A buffer ahead of a leaf adds 0.21 ns at ss, so leaves are moved when they are off by
# more than about half of that.
set clock_macro_reach 300
set clock_trim_insert 0.18
set clock_trim_rounds 3
# least-squares slopes of the routed over the estimated wire capacitance of 138 nets inside
# the tree and 724 leaf nets, with the resistance taken to grow alike
set clock_wire_scale 1.26
set clock_leaf_scale 1.25
set hold_margin 0.1
set hold_buffer_percent 10
set legalize_displacement {1500 300}

# routing
# More rip-up rounds only lengthen the detours: 50 rounds left an overflow of 281,000 and 10
# rounds 106,000 in run route-a, and on the working outline 30 rounds left 19,191 against
# 10,931 after 10 in trial f3n (run route-d, stopped)
set route_iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 10}]
set route_end_iteration [expr {[info exists ::env(ROUTE_END_ITERATION)] ? $::env(ROUTE_END_ITERATION) : 30}]
# the incremental route's guides may reach this far beyond a net's pins (ten gcells)
set guide_reach 69
set antenna_diode sky130_fd_sc_hd__diode_2
# Antenna repair waits for the detailed route's wires. Five rounds on the global route's wires
# in run route-f put 12,674 diodes on 2,636 nets (up to 27 on one net, 1,071 of them on the
# 122 macro nets), and its detailed route still had 1,041 violations after 12 iterations,
# where route-e, without them, had 536 after 9 and 19 after 20; the routed wires of route-e
# left 2,036 nets over the rule. The antenna stage (antenna.tcl) reads the routed wires and
# puts a diode at each violating pin, ANTENNA_ROUNDS times, each round followed by the router
# on the nets that changed.
set antenna_iterations [expr {[info exists ::env(ANTENNA_ITERATIONS)] ? $::env(ANTENNA_ITERATIONS) : 0}]
set antenna_margin 30
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# hand-off
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set wire_corner {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom}
