`timescale 1ns/1ps

module macro_pin_check (
  input logic        clk0,
  input logic        csb0,
  input logic        web0,
  input logic [3:0]  wmask0,
  input logic [8:0]  addr0,
  input logic [31:0] din0,
  input logic        csb1,
  input logic [8:0]  addr1
);

  // the bench drives its inputs 15 ps after a clock edge
  localparam realtime SETTLE_NS = 0.1;

  realtime last_rise = -1.0;

  always @(posedge clk0)
    last_rise = $realtime;

  always @(csb0 or web0 or wmask0 or addr0 or din0 or csb1 or addr1)
    if (last_rise >= 0.0)
      assert ($realtime - last_rise <= SETTLE_NS)
      else $error("macro %m input changed %0.3f ns after the rising edge at %0.3f ns: csb0 %b web0 %b wmask0 %h addr0 %h din0 %h csb1 %b addr1 %h",
                  $realtime - last_rise, last_rise, csb0, web0, wmask0, addr0, din0, csb1, addr1);

  // no bank is written or read at an edge that ends a cycle in reset
  always @(posedge clk0)
    if (last_rise >= 0.0 && !vma_tb.model.core_reset_n)
      assert (csb0 && csb1)
      else $error("macro %m selected in reset: csb0 %b csb1 %b", csb0, csb1);

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 macro_pin_check pin_check (
  .clk0(clk0),
  .csb0(csb0),
  .web0(web0),
  .wmask0(wmask0),
  .addr0(addr0),
  .din0(din0),
  .csb1(csb1),
  .addr1(addr1)
);
