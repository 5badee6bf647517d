module vma_req_xbar (
  input  logic          clk,
  input  logic [287:0]  lane_row,
  input  logic [255:0]  store_lanes,
  input  logic [31:0]   store_win,
  input  logic [255:0]  load_pick,
  input  logic [31:0]   load_win,
  input  logic [1151:0] lane_data,
  output logic [71:0]   store_row,
  output logic [71:0]   load_row,
  output logic [255:0]  store_data,
  output logic [31:0]   store_mask
);

  logic [287:0] store_candidate_row;
  logic [287:0] load_candidate_row;
  logic [63:0]  store_lane;
  logic [15:0]  store_hart;
  logic [23:0]  store_lane_index;
  logic [15:0]  source_hart;
  logic [23:0]  source_lane;
  logic [1151:0] hart_data;

  // per-hart candidate row addresses, bank b of hart h at [72*h + 9*b]
  always_comb begin
    store_candidate_row = '0;
    load_candidate_row = '0;
    for (int hart = 0; hart < 4; hart++) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (store_lanes[64*hart + 8*lane + bank])
            store_candidate_row[72*hart + 9*bank +: 9] = store_candidate_row[72*hart + 9*bank +: 9] | lane_row[72*hart + 9*lane +: 9];
          if (load_pick[64*hart + 8*lane + bank])
            load_candidate_row[72*hart + 9*bank +: 9] = load_candidate_row[72*hart + 9*bank +: 9] | lane_row[72*hart + 9*lane +: 9];
        end
      end
    end
  end

  // granted row addresses
  always_comb begin
    store_row = '0;
    load_row = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int hart = 0; hart < 4; hart++) begin
        if (store_win[4*bank + hart])
          store_row[9*bank +: 9] = store_row[9*bank +: 9] | store_candidate_row[72*hart + 9*bank +: 9];
        if (load_win[4*bank + hart])
          load_row[9*bank +: 9] = load_row[9*bank +: 9] | load_candidate_row[72*hart + 9*bank +: 9];
      end
    end
  end

  // granted store source, encoded per bank
  always_comb begin
    store_lane = '0;
    store_hart = '0;
    store_lane_index = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int hart = 0; hart < 4; hart++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (store_win[4*bank + hart] && store_lanes[64*hart + 8*lane + bank])
            store_lane[8*bank + lane] = 1'b1;
        end
      end
      store_hart[2*bank] = store_win[4*bank + 1] || store_win[4*bank + 3];
      store_hart[2*bank + 1] = store_win[4*bank + 2] || store_win[4*bank + 3];
      for (int lane = 0; lane < 8; lane++) begin
        if (store_lane[8*bank + lane])
          store_lane_index[3*bank +: 3] = store_lane_index[3*bank +: 3] | 3'(lane);
      end
    end
  end

  // The source registers have no reset because the macro ignores din0 and
  // wmask0 whenever its store chip select is inactive.
  always_ff @(posedge clk) begin
    source_hart <= store_hart;
    source_lane <= store_lane_index;
  end

  // store data from the row slots, selected per hart next to its queue and then merged
  always_comb begin
    hart_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int hart = 0; hart < 4; hart++) begin
        if (source_hart[2*bank +: 2] == 2'(hart))
          hart_data[144*bank + 36*hart +: 36] = lane_data[288*hart + 36*source_lane[3*bank +: 3] +: 36];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      store_mask[4*bank +: 4] = 4'h0;
      store_data[32*bank +: 32] = 32'h0;
      for (int hart = 0; hart < 4; hart++) begin
        store_mask[4*bank +: 4] = store_mask[4*bank +: 4] | hart_data[144*bank + 36*hart + 32 +: 4];
        store_data[32*bank +: 32] = store_data[32*bank +: 32] | hart_data[144*bank + 36*hart +: 32];
      end
    end
  end

endmodule
