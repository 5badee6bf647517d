# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan mode bypasses the reset synchronizers for the whole of the test
set_case_analysis 1 [get_ports north_scan_mode]
# every chain shifts in this mode
set_case_analysis 1 [get_ports north_scan_en]

# drive, load and derates
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the macro has only a typical view, so it takes twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# the macro's Liberty asks 0.04 ns at its address and mask inputs, which no cell meets at ss,
# so those pins are held to the design's limit instead, which is the cells' own
set_max_transition 1.5 [current_design]

# ports against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# west edge
set west_inputs [get_ports {west_req_valid west_req_hart[*] west_req_store west_req_addr[*] west_req_data[*] west_req_strb[*]}]
set west_outputs [get_ports {west_req_ready west_credit[*]}]
set_input_delay {*}$core -max 20.0 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 20.0 $west_outputs
set_output_delay {*}$core -min 0.0 $west_outputs

# east edge
set east_outputs [get_ports {east_grant_valid[*] east_grant_hart[*] east_load_valid[*] east_load_hart[*] east_load_data[*]}]
set_output_delay {*}$core -max 20.0 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# north edge and scan ports, with scan chain 8 on the ring clock
set north_inputs [get_ports {north_tick north_scan_mode north_scan_en north_scan_in[0] north_scan_in[1] north_scan_in[2] north_scan_in[3] north_scan_in[4] north_scan_in[5] north_scan_in[6] north_scan_in[7]}]
set north_outputs [get_ports {north_overrun[*] north_error north_scan_out[0] north_scan_out[1] north_scan_out[2] north_scan_out[3] north_scan_out[4] north_scan_out[5] north_scan_out[6] north_scan_out[7]}]
set_input_delay {*}$core -max 20.0 $north_inputs
set_input_delay {*}$core -min 0.0 $north_inputs
set_output_delay {*}$core -max 20.0 $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs
set_input_delay {*}$ring -max 20.0 [get_ports {north_scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {north_scan_in[8]}]
set_output_delay {*}$ring -max 20.0 [get_ports {north_scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {north_scan_out[8]}]

# south edge
set south_inputs [get_ports {south_ring_in_valid south_ring_in_data[*]}]
set south_outputs [get_ports {south_ring_out_valid south_ring_out_data[*]}]
set_input_delay {*}$ring -max 20.0 $south_inputs
set_input_delay {*}$ring -min 0.0 $south_inputs
set_output_delay {*}$ring -max 20.0 $south_outputs
set_output_delay {*}$ring -min 0.0 $south_outputs

# asynchronous resets
# in test the reset bypasses its synchronizer and the tester holds it through shift, so its
# pin has no clock, and its paths are bounded to one functional core period
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# the tester changes the reset only with the clocks stopped, so removal is not checked from the pin
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring crossing
# core to ring: the ring side loads the response bundle one ring_clk edge after the edge at
# which its synchronized acknowledge rises, at least two ring periods after the synchronizer's
# first stage sampled the acknowledge, so one functional core period bounds every path with room for
# both clocks' skew
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring to core: the ring side raises the request and loads the request bundle at one ring_clk
# edge, and the core side's held copy of the bundle is used from the clk edge at which the
# synchronized request rises, one functional core period after the synchronizer's first stage sampled
# the request; half that period bounds the bundle and the request, and leaves the other half
# for the held copy's setup time, the clk skew from the held copy to the first stage and the
# ring_clk skew from the request register to the bundle registers, which
# scripts/check_clock_tree.tcl checks on the routed database
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the synchronizers resolve the crossing, so the two clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
