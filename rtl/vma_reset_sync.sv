module vma_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic sync_meta;
  logic sync_q;

  // With SYNC_ASSERT the reset also falls through both stages, so the clears
  // it drives change only just after a clock edge. Logic in front of macro
  // pins then never sees its registers clear between edges.
  if (SYNC_ASSERT) begin : sync_assert
    always_ff @(posedge clk) begin
      sync_meta <= rst_n;
      sync_q <= sync_meta;
    end
  end else begin : async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_meta <= 1'b0;
        sync_q <= 1'b0;
      end else begin
        sync_meta <= 1'b1;
        sync_q <= sync_meta;
      end
    end
  end

  // scan mode hands the reset port straight to the flops
  assign rst_sync_n = scan_mode ? rst_n : sync_q;

endmodule
