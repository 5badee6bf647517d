`timescale 1ns/1ps

module vma_model #(
  parameter int QUEUE_ROWS = 3,
  parameter logic [3:0] RING_NODE = 4'd1,
  parameter string REVISION = "base"
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         west_req_valid,
  output logic         west_req_ready,
  input  logic [1:0]   west_req_hart,
  input  logic         west_req_store,
  input  logic [95:0]  west_req_addr,
  input  logic [255:0] west_req_data,
  input  logic [31:0]  west_req_strb,
  output logic [3:0]   west_credit,
  output logic [7:0]   east_grant_valid,
  output logic [15:0]  east_grant_hart,
  output logic [7:0]   east_load_valid,
  output logic [15:0]  east_load_hart,
  output logic [255:0] east_load_data,
  input  logic         north_tick,
  output logic [3:0]   north_overrun,
  output logic         north_error,
  input  logic         north_scan_mode,
  input  logic         north_scan_en,
  input  logic [8:0]   north_scan_in,
  output logic [8:0]   north_scan_out,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         south_ring_in_valid,
  input  logic [31:0]  south_ring_in_data,
  output logic         south_ring_out_valid,
  output logic [31:0]  south_ring_out_data,
  // model only: bits of east_load_data that the specification defines
  output logic [255:0] east_load_known
);

  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int WORDS = 512;

  assign north_scan_out = '0;

  // revision, from the parameter or +revision=base|eco
  string revision_name;
  logic  eco;

  initial begin
    revision_name = REVISION;
    void'($value$plusargs("revision=%s", revision_name));
    eco = revision_name == "eco";
  end

  // reset synchronizers
  logic core_meta, core_sync;
  logic ring_meta, ring_sync;
  logic core_reset_n, ring_reset_n;

  // the core reset is asserted through both stages as well, so it acts just after an edge
  always_ff @(posedge clk) begin
    core_meta <= rst_n;
    core_sync <= core_meta;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      ring_meta <= 1'b0;
      ring_sync <= 1'b0;
    end else begin
      ring_meta <= 1'b1;
      ring_sync <= ring_meta;
    end

  assign core_reset_n = north_scan_mode ? rst_n : core_sync;
  assign ring_reset_n = north_scan_mode ? ring_rst_n : ring_sync;

  // crossing signals, written with nonblocking assignments only
  logic        xfer_req;
  logic [1:0]  xfer_kind;
  logic [7:0]  xfer_address;
  logic [15:0] xfer_data;
  logic        xfer_ack;
  logic [1:0]  xfer_status;
  logic [15:0] xfer_read_data;

  // core domain state

  longint unsigned cycle;

  // ingress register
  logic        ingress_valid;
  logic [1:0]  ingress_hart;
  logic        ingress_store;
  logic [11:0] ingress_addr [LANES];
  logic [31:0] ingress_data [LANES];
  logic [3:0]  ingress_strb [LANES];
  longint unsigned ingress_arrival;

  // queues, index 0 is the oldest row of the hart
  int              queue_count   [4];
  logic            queue_store   [4][QUEUE_ROWS];
  logic [11:0]     queue_addr    [4][QUEUE_ROWS][LANES];
  logic [31:0]     queue_data    [4][QUEUE_ROWS][LANES];
  logic [3:0]      queue_strb    [4][QUEUE_ROWS][LANES];
  logic [7:0]      queue_pending [4][QUEUE_ROWS];
  logic [7:0]      queue_active  [4][QUEUE_ROWS];
  longint unsigned queue_arrival [4][QUEUE_ROWS];

  // frame, table and budgets
  logic [4:0] slot;
  logic       tick_last, tick_before;
  logic [2:0] active_entry [32];
  logic [2:0] shadow_entry [32];
  logic [5:0] active_budget [2];
  logic [5:0] shadow_budget [2];
  logic [5:0] budget_count [2];
  logic       commit_pending;
  logic [1:0] round_robin_first;

  // late change: retry mark per safety hart and bank, and counts for the bench
  logic [BANKS-1:0] retry_mark [2];
  int withheld_loads = 0;
  int kept_out_stores = 0;

  // credits and status
  int   credit_count [4];
  logic credit_error;

  // latency monitor
  logic       monitor_valid [4];
  logic [7:0] monitor_latency [4];
  logic [7:0] lat_last [4];
  logic [7:0] lat_max [4];
  logic [7:0] lat_limit [4];
  logic [3:0] overrun;

  // pipeline after the grant
  logic       load_granted_valid [LANES];
  logic [1:0] load_granted_hart  [LANES];
  logic [2:0] load_granted_bank  [LANES];
  logic [8:0] load_granted_row   [LANES];
  logic       store_granted_valid [BANKS];
  logic [8:0] store_granted_row   [BANKS];
  logic [31:0] store_granted_data [BANKS];
  logic [3:0] store_granted_strb  [BANKS];

  logic        read_valid [2][LANES];
  logic [1:0]  read_hart  [2][LANES];
  logic [31:0] read_data  [2][LANES];
  logic [31:0] read_known [2][LANES];

  // bank contents, with the bits that hold a defined value
  logic [31:0] memory       [BANKS][WORDS];
  logic [31:0] memory_known [BANKS][WORDS];

  // crossing, core side
  logic request_meta, request_sync;
  int   request_ignore;
  logic core_running;
  logic request_held;
  int   held_writes = 0;

  initial begin
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WORDS; w++) begin
        memory[b][w] = '0;
        memory_known[b][w] = '0;
      end
  end

  function automatic logic [2:0] default_entry(int s);
    return {1'b1, 2'(s % 4)};
  endfunction

  function automatic logic [7:0] saturate_latency(longint unsigned completed, longint unsigned arrival);
    longint unsigned latency;
    latency = completed - arrival + 4;
    return (latency > 255) ? 8'd255 : 8'(latency);
  endfunction

  function automatic logic [2:0] bank_of(logic [11:0] address);
    return address[2:0];
  endfunction

  function automatic logic [8:0] row_of(logic [11:0] address);
    return address[11:3];
  endfunction

  // a lane head may be granted when no older pending element of its hart uses its bank,
  // except that a load may pass an older load
  function automatic logic eligible(int hart, int row, int lane);
    logic [2:0] bank;
    bank = bank_of(queue_addr[hart][row][lane]);
    for (int element = 0; element < row * LANES + lane; element++) begin
      automatic int r = element / LANES;
      automatic int i = element % LANES;
      if (!queue_pending[hart][r][i] || bank_of(queue_addr[hart][r][i]) != bank)
        continue;
      if (queue_store[hart][row] || queue_store[hart][r])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int lane_head(int hart, int lane);
    for (int r = 0; r < queue_count[hart]; r++)
      if (queue_pending[hart][r][lane])
        return r;
    return -1;
  endfunction

  // register reads on the core side
  function automatic logic [15:0] register_read(logic [7:0] address);
    if (address < 8'h20)
      return 16'(shadow_entry[address[4:0]]);
    if (address < 8'h40)
      return 16'(active_entry[address[4:0]]);
    case (address)
      8'h40, 8'h41: return 16'(shadow_budget[address[0]]);
      8'h42, 8'h43: return 16'(active_budget[address[0]]);
      8'h49: return {14'd0, credit_error, commit_pending};
      8'h50, 8'h51, 8'h52, 8'h53: return 16'(lat_last[address[1:0]]);
      8'h54, 8'h55, 8'h56, 8'h57: return 16'(lat_max[address[1:0]]);
      8'h58, 8'h59, 8'h5A, 8'h5B: return 16'(lat_limit[address[1:0]]);
      8'h5C: return 16'(overrun);
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic shadow_address(logic [7:0] address);
    return address < 8'h20 || address == 8'h40 || address == 8'h41 || address == 8'h48;
  endfunction

  // Called just after the edge that ends the last cycle before the reset, so a store
  // granted at that edge is dropped and its word keeps the old value.
  task automatic core_reset_state();
    ingress_valid = 1'b0;
    for (int h = 0; h < 4; h++) begin
      queue_count[h] = 0;
      for (int r = 0; r < QUEUE_ROWS; r++) begin
        queue_pending[h][r] = '0;
        queue_active[h][r] = '0;
      end
      credit_count[h] = QUEUE_ROWS;
      monitor_valid[h] = 1'b0;
      monitor_latency[h] = '0;
      lat_last[h] = '0;
      lat_max[h] = '0;
      lat_limit[h] = 8'hFF;
    end
    overrun = '0;
    credit_error = 1'b0;

    slot = '0;
    tick_last = 1'b0;
    tick_before = 1'b0;
    for (int s = 0; s < 32; s++) begin
      active_entry[s] = default_entry(s);
      shadow_entry[s] = default_entry(s);
    end
    for (int h = 0; h < 2; h++) begin
      active_budget[h] = 6'd8;
      shadow_budget[h] = 6'd8;
      budget_count[h] = 6'd8;
    end
    commit_pending = 1'b0;
    round_robin_first = 2'd2;
    retry_mark[0] = '0;
    retry_mark[1] = '0;

    for (int l = 0; l < LANES; l++) begin
      load_granted_valid[l] = 1'b0;
      for (int k = 0; k < 2; k++) begin
        read_valid[k][l] = 1'b0;
        read_hart[k][l] = '0;
        read_data[k][l] = '0;
        read_known[k][l] = '0;
      end
    end
    for (int b = 0; b < BANKS; b++)
      store_granted_valid[b] = 1'b0;

    // the request synchronizer restarts at 1, and the core side leaves the crossing
    // alone for eight cycles so that a request cut by the reset is seen as stale
    request_meta = 1'b1;
    request_sync = 1'b1;
    request_ignore = 8;
    core_running = 1'b0;
    request_held = 1'b0;

    west_credit = '0;
    east_grant_valid = '0;
    east_grant_hart = '0;
    east_load_valid = '0;
    east_load_hart = '0;
    east_load_data = '0;
    east_load_known = '0;
    north_overrun = '0;
    north_error = 1'b0;
  endtask

  // registered, so it rises at the first edge after the reset synchronizer has released
  always @(posedge clk or negedge core_reset_n)
    if (!core_reset_n)
      west_req_ready <= 1'b0;
    else
      west_req_ready <= 1'b1;

  // core domain, one call per clk edge

  int   order [3];
  int   order_length;
  int   lane_claim [LANES];
  logic [7:0] granted [4][QUEUE_ROWS];
  logic hart_granted [4];
  logic pending_at_start;
  logic [7:0] limit_at_start [4];

  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_reset_state();
      xfer_ack <= 1'b0;
    end else begin
      pending_at_start = commit_pending;
      limit_at_start = lat_limit;

      // register access from the ring: reads see the values held in this cycle, and
      // writes go first so that a monitor update in the same cycle wins over a clear
      if (request_ignore != 0) begin
        request_ignore--;
      end else begin
        if (request_sync && !xfer_ack) begin
          if (!core_running) begin
            xfer_status <= 2'd1;
            xfer_read_data <= '0;
            xfer_ack <= 1'b1;
          end else if (xfer_kind == 2'd1 && shadow_address(xfer_address) && commit_pending) begin
            if (!request_held)
              held_writes++;
            request_held = 1'b1;
          end else begin
            request_held = 1'b0;
            xfer_status <= 2'd0;
            xfer_read_data <= (xfer_kind == 2'd0) ? register_read(xfer_address) : 16'd0;
            xfer_ack <= 1'b1;
            if (xfer_kind == 2'd1)
              register_write(xfer_address, xfer_data);
          end
        end else if (!request_sync && xfer_ack) begin
          xfer_ack <= 1'b0;
        end
        if (!request_sync)
          core_running = 1'b1;
      end
      request_sync = request_meta;
      request_meta = xfer_req;
    end
    // first cycle with west_req_ready high, the first of the credits after a reset
    if (core_reset_n && !west_req_ready)
      for (int h = 0; h < 4; h++) begin
        west_credit[h] = credit_count[h] > 0;
        if (credit_count[h] > 0)
          credit_count[h]--;
      end
    if (core_reset_n && west_req_ready) begin
      automatic int head [4][LANES];
      automatic logic head_eligible [4][LANES];
      automatic logic [7:0] pending_before [4][QUEUE_ROWS];
      automatic int count_before [4];
      automatic int retired [4];
      automatic logic completed_any [4];
      automatic logic [7:0] completed_latency [4];
      automatic logic frame_restart;
      automatic logic [2:0] entry;
      automatic int owner;
      automatic int leader;
      automatic logic [BANKS-1:0] leader_withheld;
      automatic logic [BANKS-1:0] leader_candidate;

      // east output register and return path
      for (int l = 0; l < LANES; l++) begin
        east_load_valid[l] = read_valid[1][l];
        east_load_hart[2*l +: 2] = read_valid[1][l] ? read_hart[1][l] : 2'd0;
        east_load_data[32*l +: 32] = read_valid[1][l] ? read_data[1][l] : 32'd0;
        east_load_known[32*l +: 32] = read_valid[1][l] ? read_known[1][l] : 32'hFFFF_FFFF;
        read_valid[1][l] = read_valid[0][l];
        read_hart[1][l] = read_hart[0][l];
        read_data[1][l] = read_data[0][l];
        read_known[1][l] = read_known[0][l];
      end

      // bank read and write, one cycle after the grant
      for (int l = 0; l < LANES; l++) begin
        read_valid[0][l] = load_granted_valid[l];
        read_hart[0][l] = load_granted_hart[l];
        read_data[0][l] = '0;
        read_known[0][l] = '0;
        if (load_granted_valid[l]) begin
          automatic int b = load_granted_bank[l];
          automatic int w = load_granted_row[l];
          read_data[0][l] = memory[b][w];
          read_known[0][l] = memory_known[b][w];
          // a store to the same word at the same edge leaves the read undefined
          if (store_granted_valid[b] && store_granted_row[b] == load_granted_row[l])
            read_known[0][l] = '0;
        end
      end
      for (int b = 0; b < BANKS; b++)
        if (store_granted_valid[b])
          for (int k = 0; k < 4; k++)
            if (store_granted_strb[b][k]) begin
              memory[b][store_granted_row[b]][8*k +: 8] = store_granted_data[b][8*k +: 8];
              memory_known[b][store_granted_row[b]][8*k +: 8] = 8'hFF;
            end

      // lane heads
      for (int h = 0; h < 4; h++) begin
        count_before[h] = queue_count[h];
        for (int r = 0; r < QUEUE_ROWS; r++) begin
          pending_before[h][r] = queue_pending[h][r];
          granted[h][r] = '0;
        end
        for (int l = 0; l < LANES; l++) begin
          head[h][l] = lane_head(h, l);
          head_eligible[h][l] = head[h][l] >= 0 && eligible(h, head[h][l], l);
        end
        hart_granted[h] = 1'b0;
      end

      // hart order
      entry = active_entry[slot];
      owner = entry[1:0];
      order_length = 0;
      if (entry[2] && (owner >= 2 || budget_count[owner] != 0)) begin
        order[0] = owner;
        order_length = 1;
      end
      for (int k = 0; k < 2; k++) begin
        automatic int hart = (k == 0) ? round_robin_first : 5 - round_robin_first;
        if (order_length == 0 || order[0] != hart) begin
          order[order_length] = hart;
          order_length++;
        end
      end
      leader = (order_length > 0 && order[0] < 2) ? order[0] : -1;
      leader_withheld = '0;
      leader_candidate = '0;

      // lane claims
      for (int l = 0; l < LANES; l++) begin
        lane_claim[l] = -1;
        for (int k = 0; k < order_length && lane_claim[l] < 0; k++) begin
          automatic int h = order[k];
          automatic int r = head[h][l];
          if (head_eligible[h][l] && !queue_store[h][r])
            lane_claim[l] = h;
        end
      end

      // store ports
      for (int b = 0; b < BANKS; b++) begin
        automatic logic done = 1'b0;
        store_granted_valid[b] = 1'b0;
        for (int k = 0; k < order_length && !done; k++) begin
          automatic int h = order[k];
          // a bank marked for the leading safety hart takes no best-effort store
          if (eco && leader >= 0 && h >= 2 && retry_mark[leader][b]) begin
            for (int l = 0; l < LANES; l++)
              if (head_eligible[h][l] && queue_store[h][head[h][l]] && bank_of(queue_addr[h][head[h][l]][l]) == b)
                kept_out_stores++;
            continue;
          end
          for (int l = 0; l < LANES && !done; l++) begin
            automatic int r = head[h][l];
            if (head_eligible[h][l] && queue_store[h][r] && bank_of(queue_addr[h][r][l]) == b) begin
              done = 1'b1;
              granted[h][r][l] = 1'b1;
              hart_granted[h] = 1'b1;
              store_granted_valid[b] = 1'b1;
              store_granted_row[b] = row_of(queue_addr[h][r][l]);
              store_granted_data[b] = queue_data[h][r][l];
              store_granted_strb[b] = queue_strb[h][r][l];
            end
          end
        end
      end

      // load ports, oldest candidate of the first hart
      for (int l = 0; l < LANES; l++)
        load_granted_valid[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        automatic logic done = 1'b0;
        for (int k = 0; k < order_length && !done; k++) begin
          automatic int h = order[k];
          automatic int best_row = QUEUE_ROWS;
          automatic int best_lane = LANES;
          for (int l = 0; l < LANES; l++) begin
            automatic int r = head[h][l];
            if (lane_claim[l] == h && bank_of(queue_addr[h][r][l]) == b)
              if (r < best_row || (r == best_row && l < best_lane)) begin
                best_row = r;
                best_lane = l;
              end
          end
          if (h == leader && best_row < QUEUE_ROWS)
            leader_candidate[b] = 1'b1;
          // Late change: a load that meets the bank's granted store on its row is withheld.
          // The port and the lane claim stay taken, so both are idle in this cycle.
          if (best_row < QUEUE_ROWS && eco && store_granted_valid[b]
              && store_granted_row[b] == row_of(queue_addr[h][best_row][best_lane])) begin
            done = 1'b1;
            withheld_loads++;
            if (h == leader)
              leader_withheld[b] = 1'b1;
          end else if (best_row < QUEUE_ROWS) begin
            done = 1'b1;
            granted[h][best_row][best_lane] = 1'b1;
            hart_granted[h] = 1'b1;
            load_granted_valid[best_lane] = 1'b1;
            load_granted_hart[best_lane] = 2'(h);
            load_granted_bank[best_lane] = 3'(b);
            load_granted_row[best_lane] = row_of(queue_addr[h][best_row][best_lane]);
          end
        end
      end

      // grant notice
      for (int l = 0; l < LANES; l++) begin
        east_grant_valid[l] = load_granted_valid[l];
        east_grant_hart[2*l +: 2] = load_granted_valid[l] ? load_granted_hart[l] : 2'd0;
      end

      // completion, latency and retirement
      for (int h = 0; h < 4; h++) begin
        automatic int r = 0;
        completed_any[h] = 1'b0;
        completed_latency[h] = '0;
        for (int q = 0; q < queue_count[h]; q++) begin
          queue_pending[h][q] = queue_pending[h][q] & ~granted[h][q];
          if (pending_before[h][q] != 0 && queue_pending[h][q] == 0) begin
            automatic logic [7:0] latency = saturate_latency(cycle, queue_arrival[h][q]);
            completed_any[h] = 1'b1;
            if (latency > completed_latency[h])
              completed_latency[h] = latency;
          end
        end
        retired[h] = 0;
        while (retired[h] < queue_count[h] && queue_pending[h][retired[h]] == 0)
          retired[h]++;
        for (int q = 0; q + retired[h] < queue_count[h]; q++) begin
          queue_store[h][q] = queue_store[h][q + retired[h]];
          queue_pending[h][q] = queue_pending[h][q + retired[h]];
          queue_active[h][q] = queue_active[h][q + retired[h]];
          queue_arrival[h][q] = queue_arrival[h][q + retired[h]];
          for (int l = 0; l < LANES; l++) begin
            queue_addr[h][q][l] = queue_addr[h][q + retired[h]][l];
            queue_data[h][q][l] = queue_data[h][q + retired[h]][l];
            queue_strb[h][q][l] = queue_strb[h][q + retired[h]][l];
          end
        end
        queue_count[h] -= retired[h];
      end

      // credits
      for (int h = 0; h < 4; h++) begin
        credit_count[h] += retired[h];
        west_credit[h] = credit_count[h] > 0;
        if (credit_count[h] > 0)
          credit_count[h]--;
      end

      // latency monitor, two cycles after completion
      for (int h = 0; h < 4; h++) begin
        if (monitor_valid[h]) begin
          lat_last[h] = monitor_latency[h];
          if (monitor_latency[h] > lat_max[h])
            lat_max[h] = monitor_latency[h];
          if (monitor_latency[h] > limit_at_start[h])
            overrun[h] = 1'b1;
        end
        monitor_valid[h] = completed_any[h];
        monitor_latency[h] = completed_latency[h];
      end

      // ingress register into a free row slot
      if (ingress_valid) begin
        automatic int h = ingress_hart;
        if (count_before[h] < QUEUE_ROWS) begin
          automatic int q = queue_count[h];
          queue_store[h][q] = ingress_store;
          queue_arrival[h][q] = ingress_arrival;
          for (int l = 0; l < LANES; l++) begin
            queue_addr[h][q][l] = ingress_addr[l];
            queue_data[h][q][l] = ingress_data[l];
            queue_strb[h][q][l] = ingress_strb[l];
            queue_active[h][q][l] = ingress_strb[l] != 0;
          end
          queue_pending[h][q] = queue_active[h][q];
          queue_count[h]++;
        end else begin
          credit_error = 1'b1;
        end
      end

      ingress_valid = west_req_valid && west_req_ready;
      ingress_hart = west_req_hart;
      ingress_store = west_req_store;
      ingress_arrival = cycle;
      for (int l = 0; l < LANES; l++) begin
        ingress_addr[l] = west_req_addr[12*l +: 12];
        ingress_data[l] = west_req_data[32*l +: 32];
        ingress_strb[l] = west_req_strb[4*l +: 4];
      end

      // budgets and round robin
      frame_restart = (slot == 5'd31) || (tick_last && !tick_before);
      if (frame_restart && pending_at_start) begin
        for (int s = 0; s < 32; s++)
          active_entry[s] = shadow_entry[s];
        active_budget[0] = shadow_budget[0];
        active_budget[1] = shadow_budget[1];
      end
      for (int h = 0; h < 2; h++)
        if (frame_restart)
          budget_count[h] = active_budget[h];
        else if (order_length > 0 && order[0] == h && hart_granted[h])
          budget_count[h]--;
      if (hart_granted[round_robin_first])
        round_robin_first = 5 - round_robin_first;
      // A mark stays set while its hart still has a load for the bank, because an older
      // load of that hart can take the port ahead of the withheld one.
      if (eco && leader >= 0)
        retry_mark[leader] = leader_withheld | (retry_mark[leader] & leader_candidate);

      if (frame_restart && pending_at_start)
        commit_pending = 1'b0;
      slot = frame_restart ? 5'd0 : slot + 5'd1;
      tick_before = tick_last;
      tick_last = north_tick;

      north_overrun = overrun;
      north_error = credit_error;
    end
    cycle++;
  end

  task automatic register_write(logic [7:0] address, logic [15:0] data);
    if (address < 8'h20)
      shadow_entry[address[4:0]] = data[2:0];
    else
      case (address)
        8'h40, 8'h41: shadow_budget[address[0]] = data[5:0];
        8'h48: commit_pending = 1'b1;
        8'h49: if (data[1]) credit_error = 1'b0;
        8'h54, 8'h55, 8'h56, 8'h57: lat_max[address[1:0]] = '0;
        8'h58, 8'h59, 8'h5A, 8'h5B: lat_limit[address[1:0]] = data[7:0];
        8'h5C: overrun = overrun & ~data[3:0];
        default: ;
      endcase
  endtask

  // ring domain

  logic        in_valid;
  logic [31:0] in_word;
  logic        running_meta, running_seen;
  logic        ack_meta, ack_sync;
  logic        unanswered;
  logic        start_waiting;
  logic        request_level;
  logic [31:0] request_word;
  logic        response_ready;
  logic [31:0] response_word;

  function automatic logic [31:0] response_of(logic [31:0] request, logic [1:0] status, logic [15:0] data);
    return {1'b1, request[30], status, request[27:16], request[30] ? request[15:0] : data};
  endfunction

  always @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      in_valid = 1'b0;
      south_ring_out_valid = 1'b0;
      south_ring_out_data = '0;
      running_meta = 1'b1;
      running_seen = 1'b1;
      ack_meta = 1'b1;
      ack_sync = 1'b1;
      unanswered = 1'b0;
      start_waiting = 1'b0;
      request_level = 1'b0;
      response_ready = 1'b0;
      xfer_req <= 1'b0;
    end else begin
      automatic logic accepted = 1'b0;

      // output word
      south_ring_out_valid = 1'b0;
      if (in_valid) begin
        south_ring_out_valid = 1'b1;
        if (in_word[31] || in_word[27:24] != RING_NODE)
          south_ring_out_data = in_word;
        else if (!running_seen)
          south_ring_out_data = response_of(in_word, 2'd1, 16'd0);
        else if (unanswered)
          south_ring_out_data = response_of(in_word, 2'd2, 16'd0);
        else begin
          south_ring_out_valid = 1'b0;
          accepted = 1'b1;
          unanswered = 1'b1;
          request_word = in_word;
        end
      end
      if (!south_ring_out_valid && response_ready) begin
        south_ring_out_valid = 1'b1;
        south_ring_out_data = response_word;
        response_ready = 1'b0;
        unanswered = 1'b0;
      end

      // four-phase handshake, the request rises only after the previous acknowledge fell
      if (request_level && ack_sync) begin
        response_word = response_of(request_word, xfer_status, xfer_read_data);
        response_ready = 1'b1;
        request_level = 1'b0;
      end else if ((accepted || start_waiting) && !ack_sync) begin
        request_level = 1'b1;
        start_waiting = 1'b0;
        xfer_kind <= request_word[31:30];
        xfer_address <= request_word[23:16];
        xfer_data <= request_word[15:0];
      end else if (accepted) begin
        start_waiting = 1'b1;
      end
      xfer_req <= request_level;

      ack_sync = ack_meta;
      ack_meta = xfer_ack;
      running_seen = running_meta;
      running_meta = core_running;

      in_valid = south_ring_in_valid;
      in_word = south_ring_in_data;
    end
  end

endmodule
