module vma(clk, rst_n, ring_clk, ring_rst_n, west_req_valid, west_req_ready, west_req_hart, west_req_store, west_req_addr, west_req_data, west_req_strb, west_credit, east_grant_valid, east_grant_hart, east_load_valid, east_load_hart, east_load_data, north_tick, north_overrun, north_error, north_scan_mode, north_scan_en, north_scan_in, north_scan_out, south_ring_in_valid, south_ring_in_data, south_ring_out_valid, south_ring_out_data);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input west_req_valid;
  output west_req_ready;
  input [1:0] west_req_hart;
  input west_req_store;
  input [95:0] west_req_addr;
  input [255:0] west_req_data;
  input [31:0] west_req_strb;
  output [3:0] west_credit;
  output [7:0] east_grant_valid;
  output [15:0] east_grant_hart;
  output [7:0] east_load_valid;
  output [15:0] east_load_hart;
  output [255:0] east_load_data;
  input north_tick;
  output [3:0] north_overrun;
  output north_error;
  input north_scan_mode;
  input north_scan_en;
  input [8:0] north_scan_in;
  output [8:0] north_scan_out;
  input south_ring_in_valid;
  input [31:0] south_ring_in_data;
  output south_ring_out_valid;
  output [31:0] south_ring_out_data;
  wire core_clock;
  wire ring_clock;
  wire tie_high;
  wire tie_low;
  wire gated_clock;
  wire scan_enable;
  wire core_reset;
  wire ring_reset;
  wire unit_0_q0;
  wire unit_0_d0;
  wire unit_0_q1;
  wire unit_0_d1;
  wire scan_in_1;
  wire unit_1_q0;
  wire unit_1_d0;
  wire unit_1_q1;
  wire unit_1_d1;
  wire unit_1_q2;
  wire unit_1_d2;
  wire unit_2_q0;
  wire unit_2_d0;
  wire unit_2_q1;
  wire unit_2_d1;
  wire unit_2_q2;
  wire unit_2_d2;
  wire unit_2_chain_2;
  wire unit_2_q3;
  wire unit_2_d3;
  wire scan_in_3;
  wire unit_3_q0;
  wire unit_3_d0;
  wire unit_3_q1;
  wire unit_3_d1;
  wire unit_3_q2;
  wire unit_3_d2;
  wire unit_3_chain_2;
  wire unit_3_q3;
  wire unit_3_d3;
  wire unit_3_q4;
  wire unit_3_d4;
  wire unit_4_q0;
  wire unit_4_d0;
  wire unit_4_q1;
  wire unit_4_d1;
  wire unit_4_q2;
  wire unit_4_d2;
  wire unit_4_chain_2;
  wire unit_4_q3;
  wire unit_4_d3;
  wire unit_4_q4;
  wire unit_4_d4;
  wire unit_4_q5;
  wire unit_4_d5;
  wire scan_in_5;
  wire unit_5_q0;
  wire unit_5_d0;
  wire unit_5_q1;
  wire unit_5_d1;
  wire unit_5_q2;
  wire unit_5_d2;
  wire unit_5_chain_2;
  wire unit_5_q3;
  wire unit_5_d3;
  wire unit_5_q4;
  wire unit_5_d4;
  wire unit_5_q5;
  wire unit_5_d5;
  wire unit_5_chain_5;
  wire unit_5_q6;
  wire unit_5_d6;
  wire unit_6_q0;
  wire unit_6_d0;
  wire unit_6_q1;
  wire unit_6_d1;
  wire unit_6_q2;
  wire unit_6_d2;
  wire unit_6_chain_2;
  wire unit_6_q3;
  wire unit_6_d3;
  wire unit_6_q4;
  wire unit_6_d4;
  wire unit_6_q5;
  wire unit_6_d5;
  wire unit_6_chain_5;
  wire unit_6_q6;
  wire unit_6_d6;
  wire unit_6_q7;
  wire unit_6_d7;
  wire scan_in_7;
  wire unit_7_q0;
  wire unit_7_d0;
  wire unit_7_q1;
  wire unit_7_d1;
  wire unit_7_q2;
  wire unit_7_d2;
  wire unit_7_chain_2;
  wire unit_7_q3;
  wire unit_7_d3;
  wire unit_7_q4;
  wire unit_7_d4;
  wire unit_7_q5;
  wire unit_7_d5;
  wire unit_7_chain_5;
  wire unit_7_q6;
  wire unit_7_d6;
  wire unit_7_q7;
  wire unit_7_d7;
  wire unit_7_q8;
  wire unit_7_d8;
  wire ring_q0;
  wire ring_d0;
  wire ring_q1;
  wire ring_d1;
  wire ring_q2;
  wire ring_d2;
  wire ring_chain_2;
  wire ring_q3;
  wire ring_d3;
  wire ring_q4;
  wire ring_d4;

  sky130_fd_sc_hd__clkbuf_4 clock_root (
    .A(clk),
    .X(core_clock)
  );
  sky130_fd_sc_hd__clkbuf_2 ring_clock_root (
    .A(ring_clk),
    .X(ring_clock)
  );
  sky130_fd_sc_hd__conb_1 tie (
    .HI(tie_high),
    .LO(tie_low)
  );
  sky130_fd_sc_hd__sdlclkp_4 queue_gate (
    .CLK(core_clock),
    .GATE(tie_low),
    .SCE(scan_enable),
    .GCLK(gated_clock)
  );
  sky130_fd_sc_hd__buf_4 scan_enable_buffer (
    .A(north_scan_en),
    .X(scan_enable)
  );
  sky130_fd_sc_hd__buf_2 reset_buffer (
    .A(rst_n),
    .X(core_reset)
  );
  sky130_fd_sc_hd__buf_2 ring_reset_buffer (
    .A(ring_rst_n),
    .X(ring_reset)
  );
  sky130_fd_sc_hd__nand2_1 unit_0_logic_0 (
    .A(unit_0_q0),
    .B(west_req_data[0]),
    .Y(unit_0_d0)
  );
  sky130_fd_sc_hd__sdfxtp_1 \unit_0.state[0] (
    .CLK(core_clock),
    .D(unit_0_d0),
    .SCD(north_scan_in[0]),
    .SCE(scan_enable),
    .Q(unit_0_q0)
  );
  sky130_fd_sc_hd__nand2_1 unit_0_logic_1 (
    .A(unit_0_q1),
    .B(west_req_data[1]),
    .Y(unit_0_d1)
  );
  sky130_fd_sc_hd__sdfrtp_1 unit_0_state_1 (
    .CLK(core_clock),
    .D(unit_0_d1),
    .SCD(unit_0_q0),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_0_q1)
  );
  sky130_fd_sc_hd__buf_2 scan_out_buffer_0 (
    .A(unit_0_q1),
    .X(north_scan_out[0])
  );
  sky130_fd_sc_hd__buf_2 scan_in_buffer_1 (
    .A(north_scan_in[1]),
    .X(scan_in_1)
  );
  sky130_fd_sc_hd__nand2_1 unit_1_logic_0 (
    .A(unit_1_q0),
    .B(west_req_data[16]),
    .Y(unit_1_d0)
  );
  sky130_fd_sc_hd__sdfstp_1 unit_1_state_0 (
    .CLK(core_clock),
    .D(unit_1_d0),
    .SCD(scan_in_1),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_1_q0)
  );
  sky130_fd_sc_hd__nand2_1 unit_1_logic_1 (
    .A(unit_1_q1),
    .B(west_req_data[17]),
    .Y(unit_1_d1)
  );
  sky130_fd_sc_hd__sdfxtp_2 unit_1_state_1 (
    .CLK(core_clock),
    .D(unit_1_d1),
    .SCD(unit_1_q0),
    .SCE(scan_enable),
    .Q(unit_1_q1)
  );
  sky130_fd_sc_hd__nand2_1 unit_1_logic_2 (
    .A(unit_1_q2),
    .B(west_req_data[18]),
    .Y(unit_1_d2)
  );
  sky130_fd_sc_hd__sdfrtp_2 \unit_1.state[2] (
    .CLK(core_clock),
    .D(unit_1_d2),
    .SCD(unit_1_q1),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_1_q2)
  );
  sky130_fd_sc_hd__buf_2 scan_out_buffer_1 (
    .A(unit_1_q2),
    .X(north_scan_out[1])
  );
  sky130_fd_sc_hd__nand2_1 unit_2_logic_0 (
    .A(unit_2_q0),
    .B(west_req_data[32]),
    .Y(unit_2_d0)
  );
  sky130_fd_sc_hd__sdfxtp_4 unit_2_state_0 (
    .CLK(core_clock),
    .D(unit_2_d0),
    .SCD(north_scan_in[2]),
    .SCE(scan_enable),
    .Q(unit_2_q0)
  );
  sky130_fd_sc_hd__nand2_1 unit_2_logic_1 (
    .A(unit_2_q1),
    .B(west_req_data[33]),
    .Y(unit_2_d1)
  );
  sky130_fd_sc_hd__sdfstp_2 \unit_2.state[1] (
    .CLK(core_clock),
    .D(unit_2_d1),
    .SCD(unit_2_q0),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_2_q1)
  );
  sky130_fd_sc_hd__nand2_1 unit_2_logic_2 (
    .A(unit_2_q2),
    .B(west_req_data[34]),
    .Y(unit_2_d2)
  );
  sky130_fd_sc_hd__sdfrtp_4 unit_2_state_2 (
    .CLK(core_clock),
    .D(unit_2_d2),
    .SCD(unit_2_q1),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_2_q2)
  );
  sky130_fd_sc_hd__buf_1 unit_2_chain_buffer_2 (
    .A(unit_2_q2),
    .X(unit_2_chain_2)
  );
  sky130_fd_sc_hd__nand2_1 unit_2_logic_3 (
    .A(unit_2_q3),
    .B(west_req_data[35]),
    .Y(unit_2_d3)
  );
  sky130_fd_sc_hd__sdfstp_4 unit_2_state_3 (
    .CLK(core_clock),
    .D(unit_2_d3),
    .SCD(unit_2_chain_2),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_2_q3)
  );
  sky130_fd_sc_hd__buf_2 scan_out_buffer_2 (
    .A(unit_2_q3),
    .X(north_scan_out[2])
  );
  sky130_fd_sc_hd__buf_2 scan_in_buffer_3 (
    .A(north_scan_in[3]),
    .X(scan_in_3)
  );
  sky130_fd_sc_hd__nand2_1 unit_3_logic_0 (
    .A(unit_3_q0),
    .B(west_req_data[48]),
    .Y(unit_3_d0)
  );
  sky130_fd_sc_hd__sdfxtp_1 \unit_3.state[0] (
    .CLK(core_clock),
    .D(unit_3_d0),
    .SCD(scan_in_3),
    .SCE(scan_enable),
    .Q(unit_3_q0)
  );
  sky130_fd_sc_hd__nand2_1 unit_3_logic_1 (
    .A(unit_3_q1),
    .B(west_req_data[49]),
    .Y(unit_3_d1)
  );
  sky130_fd_sc_hd__sdfrtp_1 unit_3_state_1 (
    .CLK(core_clock),
    .D(unit_3_d1),
    .SCD(unit_3_q0),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_3_q1)
  );
  sky130_fd_sc_hd__nand2_1 unit_3_logic_2 (
    .A(unit_3_q2),
    .B(west_req_data[50]),
    .Y(unit_3_d2)
  );
  sky130_fd_sc_hd__sdfstp_1 unit_3_state_2 (
    .CLK(core_clock),
    .D(unit_3_d2),
    .SCD(unit_3_q1),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_3_q2)
  );
  sky130_fd_sc_hd__buf_1 unit_3_chain_buffer_2 (
    .A(unit_3_q2),
    .X(unit_3_chain_2)
  );
  sky130_fd_sc_hd__nand2_1 unit_3_logic_3 (
    .A(unit_3_q3),
    .B(west_req_data[51]),
    .Y(unit_3_d3)
  );
  sky130_fd_sc_hd__sdfxtp_2 \unit_3.state[3] (
    .CLK(core_clock),
    .D(unit_3_d3),
    .SCD(unit_3_chain_2),
    .SCE(scan_enable),
    .Q(unit_3_q3)
  );
  sky130_fd_sc_hd__nand2_1 unit_3_logic_4 (
    .A(unit_3_q4),
    .B(west_req_data[52]),
    .Y(unit_3_d4)
  );
  sky130_fd_sc_hd__sdfrtp_2 unit_3_state_4 (
    .CLK(core_clock),
    .D(unit_3_d4),
    .SCD(unit_3_q3),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_3_q4)
  );
  sky130_fd_sc_hd__buf_2 scan_out_buffer_3 (
    .A(unit_3_q4),
    .X(north_scan_out[3])
  );
  sky130_fd_sc_hd__nand2_1 unit_4_logic_0 (
    .A(unit_4_q0),
    .B(west_req_data[64]),
    .Y(unit_4_d0)
  );
  sky130_fd_sc_hd__sdfxtp_4 unit_4_state_0 (
    .CLK(core_clock),
    .D(unit_4_d0),
    .SCD(north_scan_in[4]),
    .SCE(scan_enable),
    .Q(unit_4_q0)
  );
  sky130_fd_sc_hd__nand2_1 unit_4_logic_1 (
    .A(unit_4_q1),
    .B(west_req_data[65]),
    .Y(unit_4_d1)
  );
  sky130_fd_sc_hd__sdfstp_2 unit_4_state_1 (
    .CLK(core_clock),
    .D(unit_4_d1),
    .SCD(unit_4_q0),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_4_q1)
  );
  sky130_fd_sc_hd__nand2_1 unit_4_logic_2 (
    .A(unit_4_q2),
    .B(west_req_data[66]),
    .Y(unit_4_d2)
  );
  sky130_fd_sc_hd__sdfrtp_4 \unit_4.state[2] (
    .CLK(core_clock),
    .D(unit_4_d2),
    .SCD(unit_4_q1),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_4_q2)
  );
  sky130_fd_sc_hd__buf_1 unit_4_chain_buffer_2 (
    .A(unit_4_q2),
    .X(unit_4_chain_2)
  );
  sky130_fd_sc_hd__nand2_1 unit_4_logic_3 (
    .A(unit_4_q3),
    .B(west_req_data[67]),
    .Y(unit_4_d3)
  );
  sky130_fd_sc_hd__sdfstp_4 unit_4_state_3 (
    .CLK(core_clock),
    .D(unit_4_d3),
    .SCD(unit_4_chain_2),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_4_q3)
  );
  sky130_fd_sc_hd__nand2_1 unit_4_logic_4 (
    .A(unit_4_q4),
    .B(west_req_data[68]),
    .Y(unit_4_d4)
  );
  sky130_fd_sc_hd__sdfxtp_1 unit_4_state_4 (
    .CLK(core_clock),
    .D(unit_4_d4),
    .SCD(unit_4_q3),
    .SCE(scan_enable),
    .Q(unit_4_q4)
  );
  sky130_fd_sc_hd__nand2_1 unit_4_logic_5 (
    .A(unit_4_q5),
    .B(west_req_data[69]),
    .Y(unit_4_d5)
  );
  sky130_fd_sc_hd__sdfrtp_1 \unit_4.state[5] (
    .CLK(core_clock),
    .D(unit_4_d5),
    .SCD(unit_4_q4),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_4_q5)
  );
  sky130_fd_sc_hd__buf_2 scan_out_buffer_4 (
    .A(unit_4_q5),
    .X(north_scan_out[4])
  );
  sky130_fd_sc_hd__buf_2 scan_in_buffer_5 (
    .A(north_scan_in[5]),
    .X(scan_in_5)
  );
  sky130_fd_sc_hd__nand2_1 unit_5_logic_0 (
    .A(unit_5_q0),
    .B(west_req_data[80]),
    .Y(unit_5_d0)
  );
  sky130_fd_sc_hd__sdfstp_1 unit_5_state_0 (
    .CLK(gated_clock),
    .D(unit_5_d0),
    .SCD(scan_in_5),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_5_q0)
  );
  sky130_fd_sc_hd__nand2_1 unit_5_logic_1 (
    .A(unit_5_q1),
    .B(west_req_data[81]),
    .Y(unit_5_d1)
  );
  sky130_fd_sc_hd__sdfxtp_2 \unit_5.state[1] (
    .CLK(gated_clock),
    .D(unit_5_d1),
    .SCD(unit_5_q0),
    .SCE(scan_enable),
    .Q(unit_5_q1)
  );
  sky130_fd_sc_hd__nand2_1 unit_5_logic_2 (
    .A(unit_5_q2),
    .B(west_req_data[82]),
    .Y(unit_5_d2)
  );
  sky130_fd_sc_hd__sdfrtp_2 unit_5_state_2 (
    .CLK(gated_clock),
    .D(unit_5_d2),
    .SCD(unit_5_q1),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_5_q2)
  );
  sky130_fd_sc_hd__buf_1 unit_5_chain_buffer_2 (
    .A(unit_5_q2),
    .X(unit_5_chain_2)
  );
  sky130_fd_sc_hd__nand2_1 unit_5_logic_3 (
    .A(unit_5_q3),
    .B(west_req_data[83]),
    .Y(unit_5_d3)
  );
  sky130_fd_sc_hd__sdfxtp_4 unit_5_state_3 (
    .CLK(gated_clock),
    .D(unit_5_d3),
    .SCD(unit_5_chain_2),
    .SCE(scan_enable),
    .Q(unit_5_q3)
  );
  sky130_fd_sc_hd__nand2_1 unit_5_logic_4 (
    .A(unit_5_q4),
    .B(west_req_data[84]),
    .Y(unit_5_d4)
  );
  sky130_fd_sc_hd__sdfstp_2 \unit_5.state[4] (
    .CLK(gated_clock),
    .D(unit_5_d4),
    .SCD(unit_5_q3),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_5_q4)
  );
  sky130_fd_sc_hd__nand2_1 unit_5_logic_5 (
    .A(unit_5_q5),
    .B(west_req_data[85]),
    .Y(unit_5_d5)
  );
  sky130_fd_sc_hd__sdfrtp_4 unit_5_state_5 (
    .CLK(gated_clock),
    .D(unit_5_d5),
    .SCD(unit_5_q4),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_5_q5)
  );
  sky130_fd_sc_hd__buf_1 unit_5_chain_buffer_5 (
    .A(unit_5_q5),
    .X(unit_5_chain_5)
  );
  sky130_fd_sc_hd__nand2_1 unit_5_logic_6 (
    .A(unit_5_q6),
    .B(west_req_data[86]),
    .Y(unit_5_d6)
  );
  sky130_fd_sc_hd__sdfstp_4 unit_5_state_6 (
    .CLK(gated_clock),
    .D(unit_5_d6),
    .SCD(unit_5_chain_5),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_5_q6)
  );
  sky130_fd_sc_hd__buf_2 scan_out_buffer_5 (
    .A(unit_5_q6),
    .X(north_scan_out[5])
  );
  sky130_fd_sc_hd__nand2_1 unit_6_logic_0 (
    .A(unit_6_q0),
    .B(west_req_data[96]),
    .Y(unit_6_d0)
  );
  sky130_fd_sc_hd__sdfxtp_1 \unit_6.state[0] (
    .CLK(core_clock),
    .D(unit_6_d0),
    .SCD(north_scan_in[6]),
    .SCE(scan_enable),
    .Q(unit_6_q0)
  );
  sky130_fd_sc_hd__nand2_1 unit_6_logic_1 (
    .A(unit_6_q1),
    .B(west_req_data[97]),
    .Y(unit_6_d1)
  );
  sky130_fd_sc_hd__sdfrtp_1 unit_6_state_1 (
    .CLK(core_clock),
    .D(unit_6_d1),
    .SCD(unit_6_q0),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_6_q1)
  );
  sky130_fd_sc_hd__nand2_1 unit_6_logic_2 (
    .A(unit_6_q2),
    .B(west_req_data[98]),
    .Y(unit_6_d2)
  );
  sky130_fd_sc_hd__sdfstp_1 unit_6_state_2 (
    .CLK(core_clock),
    .D(unit_6_d2),
    .SCD(unit_6_q1),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_6_q2)
  );
  sky130_fd_sc_hd__buf_1 unit_6_chain_buffer_2 (
    .A(unit_6_q2),
    .X(unit_6_chain_2)
  );
  sky130_fd_sc_hd__nand2_1 unit_6_logic_3 (
    .A(unit_6_q3),
    .B(west_req_data[99]),
    .Y(unit_6_d3)
  );
  sky130_fd_sc_hd__sdfxtp_2 \unit_6.state[3] (
    .CLK(core_clock),
    .D(unit_6_d3),
    .SCD(unit_6_chain_2),
    .SCE(scan_enable),
    .Q(unit_6_q3)
  );
  sky130_fd_sc_hd__nand2_1 unit_6_logic_4 (
    .A(unit_6_q4),
    .B(west_req_data[100]),
    .Y(unit_6_d4)
  );
  sky130_fd_sc_hd__sdfrtp_2 unit_6_state_4 (
    .CLK(core_clock),
    .D(unit_6_d4),
    .SCD(unit_6_q3),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_6_q4)
  );
  sky130_fd_sc_hd__nand2_1 unit_6_logic_5 (
    .A(unit_6_q5),
    .B(west_req_data[101]),
    .Y(unit_6_d5)
  );
  sky130_fd_sc_hd__sdfxtp_4 unit_6_state_5 (
    .CLK(core_clock),
    .D(unit_6_d5),
    .SCD(unit_6_q4),
    .SCE(scan_enable),
    .Q(unit_6_q5)
  );
  sky130_fd_sc_hd__buf_1 unit_6_chain_buffer_5 (
    .A(unit_6_q5),
    .X(unit_6_chain_5)
  );
  sky130_fd_sc_hd__nand2_1 unit_6_logic_6 (
    .A(unit_6_q6),
    .B(west_req_data[102]),
    .Y(unit_6_d6)
  );
  sky130_fd_sc_hd__sdfstp_2 \unit_6.state[6] (
    .CLK(core_clock),
    .D(unit_6_d6),
    .SCD(unit_6_chain_5),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_6_q6)
  );
  sky130_fd_sc_hd__nand2_1 unit_6_logic_7 (
    .A(unit_6_q7),
    .B(west_req_data[103]),
    .Y(unit_6_d7)
  );
  sky130_fd_sc_hd__sdfrtp_4 unit_6_state_7 (
    .CLK(core_clock),
    .D(unit_6_d7),
    .SCD(unit_6_q6),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_6_q7)
  );
  sky130_fd_sc_hd__buf_2 scan_out_buffer_6 (
    .A(unit_6_q7),
    .X(north_scan_out[6])
  );
  sky130_fd_sc_hd__buf_2 scan_in_buffer_7 (
    .A(north_scan_in[7]),
    .X(scan_in_7)
  );
  sky130_fd_sc_hd__nand2_1 unit_7_logic_0 (
    .A(unit_7_q0),
    .B(west_req_data[112]),
    .Y(unit_7_d0)
  );
  sky130_fd_sc_hd__sdfstp_4 unit_7_state_0 (
    .CLK(core_clock),
    .D(unit_7_d0),
    .SCD(scan_in_7),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_7_q0)
  );
  sky130_fd_sc_hd__nand2_1 unit_7_logic_1 (
    .A(unit_7_q1),
    .B(west_req_data[113]),
    .Y(unit_7_d1)
  );
  sky130_fd_sc_hd__sdfxtp_1 unit_7_state_1 (
    .CLK(core_clock),
    .D(unit_7_d1),
    .SCD(unit_7_q0),
    .SCE(scan_enable),
    .Q(unit_7_q1)
  );
  sky130_fd_sc_hd__nand2_1 unit_7_logic_2 (
    .A(unit_7_q2),
    .B(west_req_data[114]),
    .Y(unit_7_d2)
  );
  sky130_fd_sc_hd__sdfrtp_1 \unit_7.state[2] (
    .CLK(core_clock),
    .D(unit_7_d2),
    .SCD(unit_7_q1),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_7_q2)
  );
  sky130_fd_sc_hd__buf_1 unit_7_chain_buffer_2 (
    .A(unit_7_q2),
    .X(unit_7_chain_2)
  );
  sky130_fd_sc_hd__nand2_1 unit_7_logic_3 (
    .A(unit_7_q3),
    .B(west_req_data[115]),
    .Y(unit_7_d3)
  );
  sky130_fd_sc_hd__sdfstp_1 unit_7_state_3 (
    .CLK(core_clock),
    .D(unit_7_d3),
    .SCD(unit_7_chain_2),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_7_q3)
  );
  sky130_fd_sc_hd__nand2_1 unit_7_logic_4 (
    .A(unit_7_q4),
    .B(west_req_data[116]),
    .Y(unit_7_d4)
  );
  sky130_fd_sc_hd__sdfxtp_2 unit_7_state_4 (
    .CLK(core_clock),
    .D(unit_7_d4),
    .SCD(unit_7_q3),
    .SCE(scan_enable),
    .Q(unit_7_q4)
  );
  sky130_fd_sc_hd__nand2_1 unit_7_logic_5 (
    .A(unit_7_q5),
    .B(west_req_data[117]),
    .Y(unit_7_d5)
  );
  sky130_fd_sc_hd__sdfrtp_2 \unit_7.state[5] (
    .CLK(core_clock),
    .D(unit_7_d5),
    .SCD(unit_7_q4),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_7_q5)
  );
  sky130_fd_sc_hd__buf_1 unit_7_chain_buffer_5 (
    .A(unit_7_q5),
    .X(unit_7_chain_5)
  );
  sky130_fd_sc_hd__nand2_1 unit_7_logic_6 (
    .A(unit_7_q6),
    .B(west_req_data[118]),
    .Y(unit_7_d6)
  );
  sky130_fd_sc_hd__sdfxtp_4 unit_7_state_6 (
    .CLK(core_clock),
    .D(unit_7_d6),
    .SCD(unit_7_chain_5),
    .SCE(scan_enable),
    .Q(unit_7_q6)
  );
  sky130_fd_sc_hd__nand2_1 unit_7_logic_7 (
    .A(unit_7_q7),
    .B(west_req_data[119]),
    .Y(unit_7_d7)
  );
  sky130_fd_sc_hd__sdfstp_2 unit_7_state_7 (
    .CLK(core_clock),
    .D(unit_7_d7),
    .SCD(unit_7_q6),
    .SCE(scan_enable),
    .SET_B(core_reset),
    .Q(unit_7_q7)
  );
  sky130_fd_sc_hd__nand2_1 unit_7_logic_8 (
    .A(unit_7_q8),
    .B(west_req_data[120]),
    .Y(unit_7_d8)
  );
  sky130_fd_sc_hd__sdfrtp_4 \unit_7.state[8] (
    .CLK(core_clock),
    .D(unit_7_d8),
    .SCD(unit_7_q7),
    .SCE(scan_enable),
    .RESET_B(core_reset),
    .Q(unit_7_q8)
  );
  sky130_fd_sc_hd__buf_2 scan_out_buffer_7 (
    .A(unit_7_q8),
    .X(north_scan_out[7])
  );
  sky130_fd_sc_hd__nand2_1 ring_logic_0 (
    .A(ring_q0),
    .B(south_ring_in_data[0]),
    .Y(ring_d0)
  );
  sky130_fd_sc_hd__sdfstp_4 ring_state_0 (
    .CLK(ring_clock),
    .D(ring_d0),
    .SCD(north_scan_in[8]),
    .SCE(scan_enable),
    .SET_B(ring_reset),
    .Q(ring_q0)
  );
  sky130_fd_sc_hd__nand2_1 ring_logic_1 (
    .A(ring_q1),
    .B(south_ring_in_data[1]),
    .Y(ring_d1)
  );
  sky130_fd_sc_hd__sdfxtp_1 \ring.state[1] (
    .CLK(ring_clock),
    .D(ring_d1),
    .SCD(ring_q0),
    .SCE(scan_enable),
    .Q(ring_q1)
  );
  sky130_fd_sc_hd__nand2_1 ring_logic_2 (
    .A(ring_q2),
    .B(south_ring_in_data[2]),
    .Y(ring_d2)
  );
  sky130_fd_sc_hd__sdfrtp_1 ring_state_2 (
    .CLK(ring_clock),
    .D(ring_d2),
    .SCD(ring_q1),
    .SCE(scan_enable),
    .RESET_B(ring_reset),
    .Q(ring_q2)
  );
  sky130_fd_sc_hd__buf_1 ring_chain_buffer_2 (
    .A(ring_q2),
    .X(ring_chain_2)
  );
  sky130_fd_sc_hd__nand2_1 ring_logic_3 (
    .A(ring_q3),
    .B(south_ring_in_data[3]),
    .Y(ring_d3)
  );
  sky130_fd_sc_hd__sdfstp_1 ring_state_3 (
    .CLK(ring_clock),
    .D(ring_d3),
    .SCD(ring_chain_2),
    .SCE(scan_enable),
    .SET_B(ring_reset),
    .Q(ring_q3)
  );
  sky130_fd_sc_hd__nand2_1 ring_logic_4 (
    .A(ring_q4),
    .B(south_ring_in_data[4]),
    .Y(ring_d4)
  );
  sky130_fd_sc_hd__sdfxtp_2 \ring.state[4] (
    .CLK(ring_clock),
    .D(ring_d4),
    .SCD(ring_q3),
    .SCE(scan_enable),
    .Q(ring_q4)
  );
  sky130_fd_sc_hd__buf_2 scan_out_buffer_8 (
    .A(ring_q4),
    .X(north_scan_out[8])
  );
endmodule
