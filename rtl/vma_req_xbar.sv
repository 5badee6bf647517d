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
  logic [255:0] source_select;
  (* keep *) logic [2303:0] lane_sum;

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

  // granted store source, one select per bank, hart and lane
  // The select registers have no reset because the macro ignores din0 and
  // wmask0 whenever its store chip select is inactive.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int hart = 0; hart < 4; hart++) begin
        for (int lane = 0; lane < 8; lane++) begin
          source_select[32*bank + 8*hart + lane] <= store_win[4*bank + hart] && store_lanes[64*hart + 8*lane + bank];
        end
      end
    end
  end

  // Store data are merged per lane first and then across lanes, so that each
  // lane's heads feed one local group of gates and only 36 bits per bank run
  // along the street; the kept partial sums stop synthesis from regrouping them.
  always_comb begin
    lane_sum = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int hart = 0; hart < 4; hart++) begin
          if (source_select[32*bank + 8*hart + lane])
            lane_sum[288*lane + 36*bank +: 36] = lane_sum[288*lane + 36*bank +: 36] | lane_data[288*hart + 36*lane +: 36];
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      store_mask[4*bank +: 4] = 4'h0;
      store_data[32*bank +: 32] = 32'h0;
      for (int lane = 0; lane < 8; lane++) begin
        store_mask[4*bank +: 4] = store_mask[4*bank +: 4] | lane_sum[288*lane + 36*bank + 32 +: 4];
        store_data[32*bank +: 32] = store_data[32*bank +: 32] | lane_sum[288*lane + 36*bank +: 32];
      end
    end
  end

endmodule
