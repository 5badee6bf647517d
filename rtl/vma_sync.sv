module vma_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_meta;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_q <= RESET_VALUE;
    end else begin
      sync_meta <= d;
      sync_q <= sync_meta;
    end
  end

  assign q = sync_q;

endmodule
