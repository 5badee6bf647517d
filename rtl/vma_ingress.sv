module vma_ingress #(
  parameter int QUEUE_ROWS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    west_req_valid,
  output logic                    west_req_ready,
  input  logic [1:0]              west_req_hart,
  input  logic                    west_req_store,
  input  logic [95:0]             west_req_addr,
  input  logic [255:0]            west_req_data,
  input  logic [31:0]             west_req_strb,
  output logic [3:0]              west_credit,
  output logic [3:0]              row_valid,
  output logic                    row_store,
  output logic [95:0]             row_addr,
  output logic [255:0]            row_data,
  output logic [31:0]             row_strb,
  input  logic [3:0]              queue_full,
  output logic                    credit_error_set,
  input  logic [4*QUEUE_ROWS-1:0] retire_rows,
  input  logic [3:0]              retire_any
);

  logic                    accept;
  logic [4*QUEUE_ROWS-1:0] retired;
  logic [15:0]             credit_base;
  logic [15:0]             credit_count;
  logic [3:0]              credit_next;

  // ready rises in the first cycle after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      west_req_ready <= 1'b0;
    else
      west_req_ready <= 1'b1;
  end

  assign accept = west_req_valid && west_req_ready;

  // input register, valid decoded per hart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_valid <= 4'h0;
    else
      row_valid <= {4{accept}} & (4'b0001 << west_req_hart);
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      row_store <= west_req_store;
      row_addr <= west_req_addr;
      row_data <= west_req_data;
      row_strb <= west_req_strb;
    end
  end

  // a row for a full queue has no credit and is dropped by its queue
  assign credit_error_set = |(row_valid & queue_full);

  // Credits owed per hart. The count seen in a cycle is the base register plus
  // the rows retired in the cycle before, less the pulse now on the pins, so
  // that no adder sits behind the retire decision. A retirement in the current
  // cycle only needs to raise the next pulse.
  always_comb begin
    for (int hart = 0; hart < 4; hart++) begin
      credit_count[4*hart +: 4] = credit_base[4*hart +: 4] - 4'(west_credit[hart]);
      for (int row = 0; row < QUEUE_ROWS; row++) begin
        credit_count[4*hart +: 4] = credit_count[4*hart +: 4] + 4'(retired[QUEUE_ROWS*hart + row]);
      end
      credit_next[hart] = (credit_count[4*hart +: 4] != 4'd0) || retire_any[hart];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_base <= {4{4'(QUEUE_ROWS)}};
      retired <= '0;
      west_credit <= 4'h0;
    end else begin
      credit_base <= credit_count;
      retired <= retire_rows;
      west_credit <= credit_next;
    end
  end

endmodule
