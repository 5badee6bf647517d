module vma_slot_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  input  logic         north_tick,
  input  logic [95:0]  slot_table,
  input  logic [11:0]  budget,
  input  logic [2:0]   entry_zero_next,
  input  logic [11:0]  budget_next,
  output logic         frame_restart,
  input  logic [31:0]  load_lanes,
  input  logic [255:0] load_banks,
  input  logic [255:0] store_lanes,
  input  logic [255:0] lane_older,
  output logic [31:0]  store_grant,
  output logic [31:0]  load_ready,
  (* keep *)
  output logic [31:0]  store_win,
  output logic [31:0]  load_win,
  output logic [255:0] load_pick,
  output logic [7:0]   store_commit,
  (* keep *)
  output logic [7:0]   load_commit,
  output logic [7:0]   east_grant_valid,
  output logic [15:0]  east_grant_hart,
  output logic [23:0]  grant_bank
);

  localparam int COPIES = 10;

  logic        tick_sample;
  logic        tick_last;
  logic        tick_rise;
  logic [4:0]  slot;
  logic        frame_start;
  logic        frame_next;
  logic [4:0]  slot_ahead;
  logic [2:0]  entry_next;
  logic [11:0] counter;
  logic [11:0] counter_base;
  logic        round_robin;

  logic [3:0]  owner_next;
  logic [1:0]  lead_charged;
  logic [1:0]  lead_spared;
  logic        two_first_swapped;
  logic        two_first_kept;
  logic [2:0]  order_next;
  logic [3*COPIES-1:0] order;
  logic [1:0]  lead;

  logic [31:0] claim;
  logic [31:0] store_candidate;
  logic [255:0] load_lane;
  logic [31:0] load_claimed;
  logic [31:0] load_candidate;
  logic [31:0] store_first;
  logic [7:0]  load_offered;

  logic [3:0]  store_granted;
  logic [3:0]  load_granted;
  logic [3:0]  hart_granted;
  logic [1:0]  charge;
  logic        swap;
  logic [63:0] lane_ready;
  logic [7:0]  notice_valid;
  logic [15:0] notice_hart;
  logic [23:0] notice_bank;

  // First hart in the order among those that want the resource. The order is
  // {hart 2 ahead of hart 3, safety hart 1 leads, safety hart 0 leads}.
  function automatic logic [3:0] first_in_order(input logic [3:0] want, input logic [2:0] rank);
    logic [3:0] first;
    logic       safety;
    safety = |(want[1:0] & rank[1:0]);
    first[0] = want[0] && rank[0];
    first[1] = want[1] && rank[1];
    first[2] = want[2] && !safety && (rank[2] || !want[3]);
    first[3] = want[3] && !safety && (!rank[2] || !want[2]);
    return first;
  endfunction

  // tick edge and slot counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_sample <= 1'b0;
      tick_last <= 1'b0;
    end else begin
      tick_sample <= north_tick && running;
      tick_last <= tick_sample;
    end
  end

  assign tick_rise = tick_sample && !tick_last;
  assign frame_restart = running && (tick_rise || slot == 5'd31);
  assign frame_next = frame_restart || !running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'd0;
      frame_start <= 1'b1;
    end else begin
      frame_start <= frame_next;
      if (frame_next)
        slot <= 5'd0;
      else
        slot <= slot + 5'd1;
    end
  end

  // Table entry of the next slot. Slot 0 takes entry 0 as the active table
  // holds it after this edge, because a commit at the frame edge replaces
  // the table.
  assign slot_ahead = slot + 5'd1;
  assign entry_next = frame_next ? entry_zero_next : slot_table[3*slot_ahead +: 3];

  // Next hart order for each outcome of the charge and the swap. A safety
  // owner of the next slot stays in the order while its counter stays
  // nonzero, and in slot 0 that is the budget it reloads.
  assign counter_base = frame_start ? budget : counter;

  always_comb begin
    for (int hart = 0; hart < 4; hart++) begin
      owner_next[hart] = entry_next[2] && entry_next[1:0] == 2'(hart);
    end
    for (int hart = 0; hart < 2; hart++) begin
      if (frame_next) begin
        lead_charged[hart] = owner_next[hart] && budget_next[6*hart +: 6] != 6'd0;
        lead_spared[hart] = owner_next[hart] && budget_next[6*hart +: 6] != 6'd0;
      end else begin
        lead_charged[hart] = owner_next[hart] && (|counter_base[6*hart + 1 +: 5]);
        lead_spared[hart] = owner_next[hart] && (|counter_base[6*hart +: 6]);
      end
    end
  end

  assign two_first_swapped = owner_next[2] || (!owner_next[3] && round_robin);
  assign two_first_kept = owner_next[2] || (!owner_next[3] && !round_robin);

  // The order is registered and copied per lane, per group of four banks and
  // once for the charge, so that the loop starts at flops without a fan-out
  // tree. The keep stops synthesis from merging the copies. Only the charge
  // and the swap of this cycle select among the prepared values.
  always_comb begin
    for (int hart = 0; hart < 2; hart++) begin
      order_next[hart] = charge[hart] ? lead_charged[hart] : lead_spared[hart];
    end
    order_next[2] = swap ? two_first_swapped : two_first_kept;
  end

  // The queues are empty in the first cycle after reset, so the reset value
  // of the order is never used. Zero keeps these flops off the slower set type.
  for (genvar copy = 0; copy < COPIES; copy++) begin : order_copy
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        order[3*copy +: 3] <= 3'b000;
      else
        order[3*copy +: 3] <= order_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lead <= 2'b00;
    else
      lead <= order_next[1:0];
  end

  // lane claims, copies 0 to 7
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] want;
      logic [3:0] taking;
      for (int hart = 0; hart < 4; hart++) begin
        want[hart] = load_lanes[8*hart + lane];
      end
      taking = first_in_order(want, order[3*lane +: 3]);
      for (int hart = 0; hart < 4; hart++) begin
        claim[8*hart + lane] = taking[hart];
      end
    end
  end

  // candidates per hart and bank
  always_comb begin
    store_candidate = '0;
    load_claimed = '0;
    for (int hart = 0; hart < 4; hart++) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int bank = 0; bank < 8; bank++) begin
          load_lane[64*hart + 8*lane + bank] = load_banks[64*hart + 8*lane + bank] && claim[8*hart + lane];
          store_candidate[8*hart + bank] = store_candidate[8*hart + bank] || store_lanes[64*hart + 8*lane + bank];
          load_claimed[8*hart + bank] = load_claimed[8*hart + bank] || load_lane[64*hart + 8*lane + bank];
        end
      end
    end
  end

  // Each load candidate of a safety hart, bank b of hart h at [8*h + b], is
  // driven by a kit buffer that every consumer reads. The late change reads
  // these nets for its retry marks.
  for (genvar index = 0; index < 16; index++) begin : candidate_point
    sky130_fd_sc_hd__buf_2 load_candidate_buffer (
      .A(load_claimed[index]),
      .X(load_candidate[index])
    );
  end

  assign load_candidate[31:16] = load_claimed[31:16];

  // oldest claimed load of each hart per bank
  always_comb begin
    for (int hart = 0; hart < 4; hart++) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int bank = 0; bank < 8; bank++) begin
          load_pick[64*hart + 8*lane + bank] = load_lane[64*hart + 8*lane + bank];
          for (int other = 0; other < 8; other++) begin
            if (other != lane && load_lane[64*hart + 8*other + bank] && lane_older[64*hart + 8*lane + other])
              load_pick[64*hart + 8*lane + bank] = 1'b0;
          end
        end
      end
    end
  end

  // bank port selection, copies 8 and 9
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [3:0] store_want;
      logic [3:0] load_want;
      for (int hart = 0; hart < 4; hart++) begin
        store_want[hart] = store_candidate[8*hart + bank];
        load_want[hart] = load_candidate[8*hart + bank];
      end
      store_first[4*bank +: 4] = first_in_order(store_want, order[3*(8 + bank/4) +: 3]);
      load_win[4*bank +: 4] = first_in_order(load_want, order[3*(8 + bank/4) +: 3]);
    end
  end

  // Each store winner, bank b of hart h at [4*b + h], is driven by a kit
  // buffer that every consumer reads, the ports included. The late change
  // replaces the buffers of harts 2 and 3 with gates that bar the bank, and
  // buf_4 has the footprint of that gate, so the swap moves no cell.
  for (genvar index = 0; index < 32; index++) begin : store_point
    sky130_fd_sc_hd__buf_4 store_win_buffer (
      .A(store_first[index]),
      .X(store_win[index])
    );
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      store_commit[bank] = |store_win[4*bank +: 4];
    end
  end

  // Load commit per bank, taken from the candidates rather than the winners
  // so that it settles first. A claim already implies a place in the order.
  // Every consumer of a load grant reads this net. Each net is driven by a
  // kit buffer, because the winners already imply it and synthesis would
  // otherwise drop it from every consumer but the macro enable.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      load_offered[bank] = 1'b0;
      for (int hart = 0; hart < 4; hart++) begin
        load_offered[bank] = load_offered[bank] || load_candidate[8*hart + bank];
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : commit
    sky130_fd_sc_hd__buf_4 load_commit_buffer (
      .A(load_offered[bank]),
      .X(load_commit[bank])
    );
  end

  // Grants per lane. A store grant is final here. A load only wins the bank
  // of its lane head here, and the queue completes the grant with the load
  // commit of that bank.
  always_comb begin
    lane_ready = '0;
    for (int hart = 0; hart < 4; hart++) begin
      for (int lane = 0; lane < 8; lane++) begin
        store_grant[8*hart + lane] = 1'b0;
        load_ready[8*hart + lane] = 1'b0;
        for (int bank = 0; bank < 8; bank++) begin
          if (store_win[4*bank + hart] && store_lanes[64*hart + 8*lane + bank])
            store_grant[8*hart + lane] = 1'b1;
          if (load_win[4*bank + hart] && load_pick[64*hart + 8*lane + bank]) begin
            load_ready[8*hart + lane] = 1'b1;
            lane_ready[8*lane + bank] = 1'b1;
          end
        end
      end
    end
  end

  // granted harts
  always_comb begin
    for (int hart = 0; hart < 4; hart++) begin
      store_granted[hart] = 1'b0;
      load_granted[hart] = 1'b0;
      for (int bank = 0; bank < 8; bank++) begin
        store_granted[hart] = store_granted[hart] || store_win[4*bank + hart];
        load_granted[hart] = load_granted[hart] || (load_win[4*bank + hart] && load_commit[bank]);
      end
      hart_granted[hart] = store_granted[hart] || load_granted[hart];
    end
  end

  // safety budgets and best-effort order
  assign charge = lead & hart_granted[1:0];
  assign swap = round_robin ? hart_granted[3] : hart_granted[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
      round_robin <= 1'b0;
    end else begin
      for (int hart = 0; hart < 2; hart++) begin
        if (charge[hart])
          counter[6*hart +: 6] <= counter_base[6*hart +: 6] - 6'd1;
        else
          counter[6*hart +: 6] <= counter_base[6*hart +: 6];
      end
      if (swap)
        round_robin <= !round_robin;
    end
  end

  // Grant notice. Only the hart that claimed a lane can be granted a load on
  // it, and its lane head names one bank, so the notice needs the commit of
  // that bank only.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0] bank_index;
      bank_index = '0;
      for (int bank = 0; bank < 8; bank++) begin
        if (lane_ready[8*lane + bank])
          bank_index = bank_index | 3'(bank);
      end
      notice_valid[lane] = |(lane_ready[8*lane +: 8] & load_commit);
      notice_hart[2*lane] = notice_valid[lane] && (claim[8*1 + lane] || claim[8*3 + lane]);
      notice_hart[2*lane + 1] = notice_valid[lane] && (claim[8*2 + lane] || claim[8*3 + lane]);
      notice_bank[3*lane +: 3] = {3{notice_valid[lane]}} & bank_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_grant_valid <= '0;
      east_grant_hart <= '0;
      grant_bank <= '0;
    end else begin
      east_grant_valid <= notice_valid;
      east_grant_hart <= notice_hart;
      grant_bank <= notice_bank;
    end
  end

endmodule
