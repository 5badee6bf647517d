`timescale 1ns/1ps

module sky130_fd_sc_hd__buf_2 (
  input  wire A,
  output wire X
);
  assign X = A;
endmodule

module sky130_fd_sc_hd__buf_4 (
  input  wire A,
  output wire X
);
  assign X = A;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable = GATE || SCE;

  assign GCLK = CLK && enable;
endmodule
