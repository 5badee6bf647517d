module vma_sram (
  input  logic        clk,
  input  logic        store_enable,
  input  logic [8:0]  store_row,
  input  logic [31:0] store_data,
  input  logic [3:0]  store_mask,
  input  logic        load_enable,
  input  logic [8:0]  load_row,
  output logic [31:0] load_data
);

  logic store_select_n;
  logic load_select_n;

  assign store_select_n = !store_enable;
  assign load_select_n = !load_enable;

  // port 0 only writes, so its read data is left open
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0(clk),
    .csb0(store_select_n),
    .web0(1'b0),
    .wmask0(store_mask),
    .addr0(store_row),
    .din0(store_data),
    .dout0(),
    .clk1(clk),
    .csb1(load_select_n),
    .addr1(load_row),
    .dout1(load_data)
  );

endmodule
