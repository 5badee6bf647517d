module vma_lat_mon (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       complete,
  input  logic [7:0] latency,
  input  logic [7:0] limit,
  input  logic       max_clear,
  input  logic       overrun_clear,
  output logic [7:0] lat_last,
  output logic [7:0] lat_max,
  output logic       overrun
);

  logic above_max;
  logic above_limit;

  assign above_max = latency > lat_max;
  assign above_limit = latency > limit;

  // an update wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_last <= 8'h00;
      lat_max <= 8'h00;
      overrun <= 1'b0;
    end else begin
      if (complete)
        lat_last <= latency;

      if (complete && (max_clear || above_max))
        lat_max <= latency;
      else if (max_clear)
        lat_max <= 8'h00;

      if (complete && above_limit)
        overrun <= 1'b1;
      else if (overrun_clear)
        overrun <= 1'b0;
    end
  end

endmodule
