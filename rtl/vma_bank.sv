module vma_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        store_enable,
  input  logic [8:0]  store_row,
  input  logic        load_enable,
  input  logic [8:0]  load_row,
  input  logic [31:0] store_data,
  input  logic [3:0]  store_mask,
  output logic [31:0] load_data
);

  logic        store_active;
  logic        load_active;
  logic [8:0]  store_row_q;
  logic [8:0]  load_row_q;
  logic        store_select;
  logic        load_select;
  logic        load_read;
  logic [31:0] read_data;

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_active <= 1'b0;
      load_active <= 1'b0;
      load_read <= 1'b0;
    end else begin
      store_active <= store_enable;
      load_active <= load_enable;
      load_read <= load_select;
    end
  end

  // The address registers load every cycle, because the macro ignores an
  // address while its chip select is inactive. Without an enable, their inputs
  // carry only the granted row address, which the late change compares.
  always_ff @(posedge clk) begin
    store_row_q <= store_row;
    load_row_q <= load_row;
  end

  // chip selects stay inactive during scan shift
  assign store_select = store_active && !scan_en;
  assign load_select = load_active && !scan_en;

  vma_sram sram (
    .clk(clk),
    .store_enable(store_select),
    .store_row(store_row_q),
    .store_data(store_data),
    .store_mask(store_mask),
    .load_enable(load_select),
    .load_row(load_row_q),
    .load_data(read_data)
  );

  // return register, loaded only after a read because dout1 is unknown otherwise
  always_ff @(posedge clk) begin
    if (load_read)
      load_data <= read_data;
  end

endmodule
