module vma_ret_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   grant_valid,
  input  logic [15:0]  grant_hart,
  input  logic [23:0]  grant_bank,
  input  logic [255:0] return_data,
  output logic [7:0]   east_load_valid,
  output logic [15:0]  east_load_hart,
  output logic [255:0] east_load_data
);

  logic [7:0]  read_valid;
  logic [15:0] read_hart;
  logic [23:0] read_bank;
  logic [7:0]  return_valid;
  logic [15:0] return_hart;
  logic [23:0] return_bank;

  // lane pipeline through the macro read and the return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 8'h00;
      read_hart <= 16'h0000;
      read_bank <= 24'h000000;
      return_valid <= 8'h00;
      return_hart <= 16'h0000;
      return_bank <= 24'h000000;
    end else begin
      read_valid <= grant_valid;
      read_hart <= grant_hart;
      read_bank <= grant_bank;
      return_valid <= read_valid;
      return_hart <= read_hart;
      return_bank <= read_bank;
    end
  end

  // east output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_load_valid <= 8'h00;
      east_load_hart <= 16'h0000;
      east_load_data <= 256'h0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        east_load_valid[lane] <= return_valid[lane];
        if (return_valid[lane]) begin
          east_load_hart[2*lane +: 2] <= return_hart[2*lane +: 2];
          east_load_data[32*lane +: 32] <= return_data[32*return_bank[3*lane +: 3] +: 32];
        end else begin
          east_load_hart[2*lane +: 2] <= 2'd0;
          east_load_data[32*lane +: 32] <= 32'h0;
        end
      end
    end
  end

endmodule
