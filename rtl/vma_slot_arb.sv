module vma_slot_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  input  logic         north_tick,
  input  logic [95:0]  slot_table,
  input  logic [11:0]  budget,
  output logic         frame_restart,
  input  logic [31:0]  load_lanes,
  input  logic [255:0] load_banks,
  input  logic [255:0] store_lanes,
  input  logic [255:0] lane_older,
  output logic [31:0]  lane_grant,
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

  logic        tick_sample;
  logic        tick_last;
  logic        tick_rise;
  logic [4:0]  slot;
  logic        frame_start;
  logic [4:0]  slot_ahead;
  logic [2:0]  entry_ahead;
  logic [2:0]  entry;
  logic [11:0] counter;
  logic [11:0] counter_base;
  logic [1:0]  counter_live;
  logic [1:0]  live_next;
  logic        round_robin;

  logic [1:0]  usable;
  logic        owner_eligible;
  logic [3:0]  lead;
  logic [3:0]  in_order;
  logic        late_first;
  logic [15:0] ahead;

  logic [31:0] claim;
  logic [31:0] store_candidate;
  logic [255:0] load_lane;
  logic [31:0] load_candidate;
  logic [31:0] load_offer;
  logic [7:0]  load_offered;

  logic [255:0] load_grant;
  logic [3:0]  hart_granted;
  logic [1:0]  charge;
  logic [63:0] lane_bank;
  logic [7:0]  notice_valid;
  logic [15:0] notice_hart;
  logic [23:0] notice_bank;

  // first hart in the order among those that want the resource
  function automatic logic [3:0] first_in_order(input logic [3:0] want, input logic [3:0] member, input logic [15:0] precedes);
    logic [3:0] taking;
    taking = want & member;
    for (int hart = 0; hart < 4; hart++) begin
      for (int other = 0; other < 4; other++) begin
        if (other != hart && taking[other] && precedes[4*other + hart])
          taking[hart] = 1'b0;
      end
    end
    return taking;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 5'd0;
      frame_start <= 1'b1;
    end else begin
      frame_start <= frame_restart || !running;
      if (frame_restart || !running)
        slot <= 5'd0;
      else
        slot <= slot + 5'd1;
    end
  end

  // The entry of the coming slot is registered a cycle ahead to keep the 32:1
  // selection out of the loop. Slot 0 reads entry 0 of the active table
  // directly, because a commit at the same edge replaces the table.
  assign slot_ahead = slot + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      entry_ahead <= 3'b000;
    else
      entry_ahead <= slot_table[3*slot_ahead +: 3];
  end

  assign entry = frame_start ? slot_table[2:0] : entry_ahead;

  // Slot 0 reads the active budget, which is what the counter loads at the
  // end of that cycle, so a commit at the frame edge applies at once. In other
  // slots a registered nonzero flag stands for the counter.
  always_comb begin
    for (int hart = 0; hart < 2; hart++) begin
      if (frame_start)
        usable[hart] = budget[6*hart +: 6] != 6'd0;
      else
        usable[hart] = counter_live[hart];
    end
  end

  // hart order of this cycle
  assign owner_eligible = entry[2] && (entry[1] || usable[entry[0]]);
  assign lead = owner_eligible ? (4'b0001 << entry[1:0]) : 4'b0000;
  assign in_order = {2'b11, lead[1:0]};
  assign late_first = lead[3] || (!lead[2] && round_robin);

  always_comb begin
    for (int hart = 0; hart < 4; hart++) begin
      for (int other = 0; other < 4; other++) begin
        ahead[4*hart + other] = lead[hart] && hart != other;
      end
    end
    ahead[4*2 + 3] = ahead[4*2 + 3] || (!lead[3] && !late_first);
    ahead[4*3 + 2] = ahead[4*3 + 2] || (!lead[2] && late_first);
  end

  // lane claims
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] want;
      logic [3:0] taking;
      for (int hart = 0; hart < 4; hart++) begin
        want[hart] = load_lanes[8*hart + lane];
      end
      taking = first_in_order(want, in_order, ahead);
      for (int hart = 0; hart < 4; hart++) begin
        claim[8*hart + lane] = taking[hart];
      end
    end
  end

  // candidates per hart and bank
  always_comb begin
    store_candidate = '0;
    load_candidate = '0;
    for (int hart = 0; hart < 4; hart++) begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int bank = 0; bank < 8; bank++) begin
          load_lane[64*hart + 8*lane + bank] = load_banks[64*hart + 8*lane + bank] && claim[8*hart + lane];
          store_candidate[8*hart + bank] = store_candidate[8*hart + bank] || store_lanes[64*hart + 8*lane + bank];
          load_candidate[8*hart + bank] = load_candidate[8*hart + bank] || load_lane[64*hart + 8*lane + bank];
        end
      end
    end
  end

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

  // bank port selection
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [3:0] store_want;
      logic [3:0] load_want;
      for (int hart = 0; hart < 4; hart++) begin
        store_want[hart] = store_candidate[8*hart + bank];
        load_want[hart] = load_candidate[8*hart + bank];
      end
      store_win[4*bank +: 4] = first_in_order(store_want, in_order, ahead);
      load_win[4*bank +: 4] = first_in_order(load_want, in_order, ahead);
      load_offer[4*bank +: 4] = load_want & in_order;
    end
  end

  // Load commit per bank, taken from the offers rather than the winners so
  // that it settles before the winners do. Every consumer of a load grant
  // reads this net. Each net is driven by a kit buffer, because the winners
  // already imply it and synthesis would otherwise drop it from every
  // consumer but the macro enable.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      store_commit[bank] = |store_win[4*bank +: 4];
      load_offered[bank] = |load_offer[4*bank +: 4];
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : commit
    sky130_fd_sc_hd__buf_4 load_commit_buffer (
      .A(load_offered[bank]),
      .X(load_commit[bank])
    );
  end

  // grants per lane
  always_comb begin
    lane_grant = '0;
    hart_granted = '0;
    for (int hart = 0; hart < 4; hart++) begin
      for (int bank = 0; bank < 8; bank++) begin
        hart_granted[hart] = hart_granted[hart] || store_win[4*bank + hart] || (load_win[4*bank + hart] && load_commit[bank]);
        for (int lane = 0; lane < 8; lane++) begin
          load_grant[64*hart + 8*lane + bank] = load_win[4*bank + hart] && load_pick[64*hart + 8*lane + bank] && load_commit[bank];
          if (load_grant[64*hart + 8*lane + bank] || (store_win[4*bank + hart] && store_lanes[64*hart + 8*lane + bank]))
            lane_grant[8*hart + lane] = 1'b1;
        end
      end
    end
  end

  // safety budgets and best-effort order
  assign charge = lead[1:0] & hart_granted[1:0];

  assign counter_base = frame_start ? budget : counter;

  // the charge only selects between two flags prepared from registers
  always_comb begin
    for (int hart = 0; hart < 2; hart++) begin
      if (charge[hart])
        live_next[hart] = |counter_base[6*hart + 1 +: 5];
      else
        live_next[hart] = |counter_base[6*hart +: 6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
      counter_live <= '0;
      round_robin <= 1'b0;
    end else begin
      counter_live <= live_next;
      for (int hart = 0; hart < 2; hart++) begin
        counter[6*hart +: 6] <= counter_base[6*hart +: 6] - 6'(charge[hart]);
      end
      if (hart_granted[round_robin ? 3 : 2])
        round_robin <= !round_robin;
    end
  end

  // grant notice
  always_comb begin
    lane_bank = '0;
    notice_valid = '0;
    notice_hart = '0;
    notice_bank = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int hart = 0; hart < 4; hart++) begin
        for (int bank = 0; bank < 8; bank++) begin
          if (load_grant[64*hart + 8*lane + bank]) begin
            lane_bank[8*lane + bank] = 1'b1;
            notice_valid[lane] = 1'b1;
            notice_hart[2*lane +: 2] = notice_hart[2*lane +: 2] | 2'(hart);
          end
        end
      end
      for (int bank = 0; bank < 8; bank++) begin
        if (lane_bank[8*lane + bank])
          notice_bank[3*lane +: 3] = notice_bank[3*lane +: 3] | 3'(bank);
      end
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
