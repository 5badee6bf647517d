module vma_ring #(
  parameter int RING_NODE = 1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        south_ring_in_valid,
  input  logic [31:0] south_ring_in_data,
  output logic        south_ring_out_valid,
  output logic [31:0] south_ring_out_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_restart,
  output logic [95:0] slot_table,
  output logic [11:0] budget,
  output logic [2:0]  entry_zero_next,
  output logic [11:0] budget_next,
  output logic        commit_pending,
  input  logic [31:0] lat_last,
  input  logic [31:0] lat_max,
  input  logic [3:0]  overrun,
  output logic [31:0] lat_limit,
  output logic [3:0]  lat_max_clear,
  output logic [3:0]  overrun_clear,
  input  logic        credit_error_set,
  output logic        credit_error
);

  localparam logic [3:0] NODE = 4'(RING_NODE);
  localparam logic [95:0] DEFAULT_TABLE = {8{12'hFAC}};
  localparam logic [11:0] DEFAULT_BUDGET = {6'd8, 6'd8};

  logic        word_valid;
  logic [31:0] word;
  logic        word_here;
  logic        request_here;
  logic        pass;
  logic        refuse;
  logic        accept;
  logic        send;
  logic        capture;
  logic        waiting;
  logic        core_in_reset;
  logic [1:0]  refuse_status;
  logic [15:0] refuse_data;

  logic        pending;
  logic        request;
  logic        answered;
  logic        acknowledge_sync;
  logic        core_ready_sync;

  logic        bundle_write;
  logic [7:0]  bundle_address;
  logic [15:0] bundle_data;
  logic        bundle_core_reset;

  logic        held_write;
  logic [7:0]  held_address;
  logic [7:0]  held_data;

  logic        request_sync;
  logic        acknowledge;
  logic        core_ready;
  logic [3:0]  settle;
  logic        settled;
  logic        shadow_write;
  logic        hold;
  logic        start;
  logic        write_enable;
  logic        response_core_reset;
  logic [15:0] response_data;
  logic [15:0] read_data;

  logic        select_slot_shadow;
  logic        select_slot_active;
  logic        select_budget_shadow;
  logic        select_budget_active;
  logic        select_commit;
  logic        select_status;
  logic        select_lat_last;
  logic        select_lat_max;
  logic        select_lat_limit;
  logic        select_overrun;
  logic        commit;
  logic [4:0]  slot_index;
  logic        budget_index;
  logic [1:0]  hart_index;

  logic [95:0] slot_shadow;
  logic [11:0] budget_shadow;

  // ring input register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= south_ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    word <= south_ring_in_data;
  end

  // ring word decode
  assign word_here = !word[31] && (word[27:24] == NODE);
  assign request_here = word_valid && word_here;
  assign pass = word_valid && !word_here;
  assign core_in_reset = !core_ready_sync;
  assign refuse = request_here && (core_in_reset || pending);
  assign accept = request_here && !refuse;
  assign send = answered && !word_valid;
  assign capture = request && acknowledge_sync;
  assign waiting = pending && !request && !answered;
  assign refuse_status = core_in_reset ? 2'd1 : 2'd2;
  assign refuse_data = word[30] ? word[15:0] : 16'h0000;

  // ring output register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      south_ring_out_valid <= 1'b0;
    else
      south_ring_out_valid <= pass || refuse || send;
  end

  always_ff @(posedge ring_clk) begin
    if (send)
      south_ring_out_data <= {1'b1, bundle_write, 1'b0, bundle_core_reset, NODE, bundle_address, bundle_data};
    else if (refuse)
      south_ring_out_data <= {1'b1, word[30], refuse_status, word[27:16], refuse_data};
    else
      south_ring_out_data <= word;
  end

  // ring side of the handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (accept)
        pending <= 1'b1;
      else if (send)
        pending <= 1'b0;

      if (capture)
        request <= 1'b0;
      else if ((accept || waiting) && !acknowledge_sync)
        request <= 1'b1;

      if (capture)
        answered <= 1'b1;
      else if (send)
        answered <= 1'b0;
    end
  end

  // read data is captured into the data field, which a read does not use
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      bundle_write <= word[30];
      bundle_address <= word[23:16];
    end

    if (accept)
      bundle_data <= word[15:0];
    else if (capture && !bundle_write)
      bundle_data <= response_data;

    if (capture)
      bundle_core_reset <= response_core_reset;
  end

  // Both synchronizers reset to 1 after a ring reset. The node then waits for
  // an acknowledge left over from a transfer cut short by the reset to fall,
  // and takes the core side as running until it learns otherwise.
  vma_sync #(
    .RESET_VALUE(1'b1)
  ) acknowledge_synchronizer (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  vma_sync #(
    .RESET_VALUE(1'b1)
  ) core_ready_synchronizer (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_ready),
    .q(core_ready_sync)
  );

  // The request synchronizer resets to 1, so a request still high after a
  // core reset is answered as stale. After the reset the core side leaves the
  // crossing alone for eight cycles, longer than the ring side takes to flush
  // an acknowledge from before the reset; an earlier answer could change the
  // response bundle while the ring side captures it.
  vma_sync #(
    .RESET_VALUE(1'b1)
  ) request_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // The core side reads the ring bundle through a copy taken on its own clock.
  // The bundle is stable for at least one core period before the synchronized
  // request rises, so the copy is whole; it keeps the decode inside one domain.
  always_ff @(posedge clk) begin
    if (!acknowledge) begin
      held_write <= bundle_write;
      held_address <= bundle_address;
      held_data <= bundle_data[7:0];
    end
  end

  // register address decode
  assign select_slot_shadow = held_address[7:5] == 3'b000;
  assign select_slot_active = held_address[7:5] == 3'b001;
  assign select_budget_shadow = held_address[7:1] == 7'b0100_000;
  assign select_budget_active = held_address[7:1] == 7'b0100_001;
  assign select_commit = held_address == 8'h48;
  assign select_status = held_address == 8'h49;
  assign select_lat_last = held_address[7:2] == 6'b0101_00;
  assign select_lat_max = held_address[7:2] == 6'b0101_01;
  assign select_lat_limit = held_address[7:2] == 6'b0101_10;
  assign select_overrun = held_address == 8'h5C;
  assign slot_index = held_address[4:0];
  assign budget_index = held_address[0];
  assign hart_index = held_address[1:0];

  // core side of the handshake
  assign settled = settle[3];
  assign shadow_write = held_write && (select_slot_shadow || select_budget_shadow || select_commit);
  assign hold = core_ready && shadow_write && commit_pending;
  assign start = request_sync && !acknowledge && settled && !hold;
  assign write_enable = start && core_ready && held_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
      acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (!settled)
        settle <= settle + 4'd1;

      if (start)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;

      if (settled && !request_sync)
        core_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      response_core_reset <= !core_ready;
      response_data <= core_ready ? read_data : 16'h0000;
    end
  end

  // register read
  always_comb begin
    read_data = 16'h0000;
    if (select_slot_shadow)
      read_data[2:0] = slot_shadow[3*slot_index +: 3];
    if (select_slot_active)
      read_data[2:0] = slot_table[3*slot_index +: 3];
    if (select_budget_shadow)
      read_data[5:0] = budget_shadow[6*budget_index +: 6];
    if (select_budget_active)
      read_data[5:0] = budget[6*budget_index +: 6];
    if (select_status)
      read_data[1:0] = {credit_error, commit_pending};
    if (select_lat_last)
      read_data[7:0] = lat_last[8*hart_index +: 8];
    if (select_lat_max)
      read_data[7:0] = lat_max[8*hart_index +: 8];
    if (select_lat_limit)
      read_data[7:0] = lat_limit[8*hart_index +: 8];
    if (select_overrun)
      read_data[3:0] = overrun;
  end

  // shadows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_shadow <= DEFAULT_TABLE;
      budget_shadow <= DEFAULT_BUDGET;
    end else if (write_enable) begin
      for (int slot = 0; slot < 32; slot++) begin
        if (select_slot_shadow && slot_index == 5'(slot))
          slot_shadow[3*slot +: 3] <= held_data[2:0];
      end
      for (int hart = 0; hart < 2; hart++) begin
        if (select_budget_shadow && budget_index == 1'(hart))
          budget_shadow[6*hart +: 6] <= held_data[5:0];
      end
    end
  end

  // commit at the end of the cycle before slot 0
  assign commit = frame_restart && commit_pending;

  // what the active table holds after this edge, for the arbiter's next order
  assign entry_zero_next = commit ? slot_shadow[2:0] : slot_table[2:0];
  assign budget_next = commit ? budget_shadow : budget;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_table <= DEFAULT_TABLE;
      budget <= DEFAULT_BUDGET;
    end else if (commit) begin
      slot_table <= slot_shadow;
      budget <= budget_shadow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_pending <= 1'b0;
    else if (commit)
      commit_pending <= 1'b0;
    else if (write_enable && select_commit)
      commit_pending <= 1'b1;
  end

  // status, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit_error <= 1'b0;
    else if (credit_error_set)
      credit_error <= 1'b1;
    else if (write_enable && select_status && held_data[1])
      credit_error <= 1'b0;
  end

  // latency monitor controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lat_limit <= 32'hFFFF_FFFF;
    else if (write_enable && select_lat_limit) begin
      for (int hart = 0; hart < 4; hart++) begin
        if (hart_index == 2'(hart))
          lat_limit[8*hart +: 8] <= held_data[7:0];
      end
    end
  end

  assign lat_max_clear = {4{write_enable && select_lat_max}} & (4'b0001 << hart_index);
  assign overrun_clear = {4{write_enable && select_overrun}} & held_data[3:0];

endmodule
