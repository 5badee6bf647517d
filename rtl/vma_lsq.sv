module vma_lsq #(
  parameter int QUEUE_ROWS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  row_write,
  input  logic                  row_store,
  input  logic [95:0]           row_addr,
  input  logic [255:0]          row_data,
  input  logic [31:0]           row_strb,
  output logic                  full,
  output logic [7:0]            load_lanes,
  output logic [63:0]           load_banks,
  output logic [63:0]           store_lanes,
  output logic [63:0]           lane_older,
  output logic [71:0]           lane_row,
  input  logic [7:0]            store_grant,
  input  logic [7:0]            load_ready,
  input  logic [7:0]            load_commit,
  output logic [QUEUE_ROWS-1:0] retire_rows,
  output logic                  retire_any,
  output logic                  complete,
  output logic [7:0]            latency,
  output logic [287:0]          lane_data
);

  localparam int ROWS = QUEUE_ROWS;

  logic [ROWS-1:0]      valid;
  logic [8*ROWS-1:0]    pending;
  logic [8*ROWS-1:0]    head;
  logic [ROWS*ROWS-1:0] older;
  logic [8*ROWS-1:0]    age;
  logic [ROWS-1:0]      completed;
  logic [8*ROWS-1:0]    lane_pointer;

  logic [ROWS-1:0]      slot_store;
  logic [64*ROWS-1:0]   slot_bank;
  logic [72*ROWS-1:0]   slot_row;
  logic [288*ROWS-1:0]  slot_data;

  logic [63:0]          write_bank;
  logic [71:0]          write_row;
  logic [287:0]         write_data;
  logic [7:0]           write_active;
  logic [63:0]          write_lower;
  logic [ROWS-1:0]      write_slot;
  logic                 writing;

  logic [8*ROWS-1:0]    waiting;
  logic [8*ROWS-1:0]    second;
  logic [7:0]           head_valid;
  logic [7:0]           second_valid;
  logic [63:0]          head_bank;
  logic [63:0]          second_bank;
  logic [7:0]           head_store;
  logic [7:0]           second_store;
  logic [8*ROWS-1:0]    head_before_row;
  logic [63:0]          second_older;

  logic [8*ROWS-1:0]    waiting_banks;
  logic [8*ROWS-1:0]    queued_any;
  logic [8*ROWS-1:0]    queued_store;
  logic [64*ROWS-1:0]   queued_lower;
  logic [8*ROWS-1:0]    queued_block;
  logic [7:0]           waiting_any;
  logic [7:0]           waiting_store;

  logic [63:0]          head_block;
  logic [63:0]          second_block;
  logic [63:0]          new_block;
  logic [7:0]           head_queued;
  logic [7:0]           second_queued;
  logic [7:0]           new_queued;

  logic [7:0]           lane_grant;
  logic [7:0]           head_commit;
  logic [7:0]           head_eligible;
  logic [7:0]           second_eligible;
  logic [7:0]           new_eligible;
  logic [7:0]           keep_head;
  logic [7:0]           take_second;
  logic [7:0]           take_new;
  logic [63:0]          store_lanes_next;
  logic [63:0]          load_banks_next;
  logic [7:0]           load_lanes_next;
  logic [8*ROWS-1:0]    head_next;

  logic [ROWS-1:0]      only_heads;
  logic [ROWS-1:0]      finished;
  logic [ROWS-1:0]      retire_ready;
  logic [8*ROWS-1:0]    retire_lanes;
  logic [ROWS-1:0]      retire;
  logic [ROWS-1:0]      oldest;
  logic [ROWS-1:0]      completing;
  logic [ROWS-1:0]      oldest_completed;

  // bank fields decoded at write time
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_bank[8*lane +: 8] = 8'b0000_0001 << row_addr[12*lane +: 3];
      write_row[9*lane +: 9] = row_addr[12*lane + 3 +: 9];
      write_data[36*lane +: 36] = {row_strb[4*lane +: 4], row_data[32*lane +: 32]};
      write_active[lane] = |row_strb[4*lane +: 4];
    end
  end

  // lowest free row slot
  assign full = &valid;
  assign writing = row_write && !full;

  always_comb begin
    write_slot = '0;
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (!valid[row])
        write_slot = ROWS'(1) << row;
    end
    if (!writing)
      write_slot = '0;
  end

  // row slot storage, clock-gated per slot and without reset
  for (genvar row = 0; row < ROWS; row++) begin : slot
    logic         gated_clk;
    logic         store_q;
    logic [63:0]  bank_q;
    logic [71:0]  row_q;
    logic [287:0] data_q;

    vma_clock_gate clock_gate (
      .clk(clk),
      .enable(write_slot[row]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      store_q <= row_store;
      bank_q <= write_bank;
      row_q <= write_row;
      data_q <= write_data;
    end

    assign slot_store[row] = store_q;
    assign slot_bank[64*row +: 64] = bank_q;
    assign slot_row[72*row +: 72] = row_q;
    assign slot_data[288*row +: 288] = data_q;
  end

  // The lane heads and their eligibility are registers. Each cycle the next
  // values are prepared from registered state for three cases per lane (the
  // head stays, the second element moves up, the new row's element becomes
  // head), and the lane grants only pick among them at the end. This keeps
  // the head search and the bank checks out of the grant loop.

  // pending elements behind the lane heads
  assign waiting = pending & ~head;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        second[8*row + lane] = waiting[8*row + lane];
        for (int other = 0; other < ROWS; other++) begin
          if (other != row && older[ROWS*other + row] && waiting[8*other + lane])
            second[8*row + lane] = 1'b0;
        end
      end
    end
  end

  // lane head and second element fields
  always_comb begin
    head_valid = '0;
    second_valid = '0;
    head_bank = '0;
    second_bank = '0;
    head_store = '0;
    second_store = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (head[8*row + lane]) begin
          head_valid[lane] = 1'b1;
          head_bank[8*lane +: 8] = head_bank[8*lane +: 8] | slot_bank[64*row + 8*lane +: 8];
          head_store[lane] = head_store[lane] || slot_store[row];
        end
        if (second[8*row + lane]) begin
          second_valid[lane] = 1'b1;
          second_bank[8*lane +: 8] = second_bank[8*lane +: 8] | slot_bank[64*row + 8*lane +: 8];
          second_store[lane] = second_store[lane] || slot_store[row];
        end
      end
    end
  end

  // head_before_row[ROWS*lane + row] is set when the head of lane sits in a row older than row
  always_comb begin
    head_before_row = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        for (int other = 0; other < ROWS; other++) begin
          if (other != row && head[8*other + lane] && older[ROWS*other + row])
            head_before_row[ROWS*lane + row] = 1'b1;
        end
      end
    end
  end

  // lane_older[8*lane + other] is set when the head of lane other is older than the head of lane
  always_comb begin
    lane_older = '0;
    second_older = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        for (int row = 0; row < ROWS; row++) begin
          if (other != lane && (head_before_row[ROWS*other + row] || (other < lane && head[8*row + other]))) begin
            if (head[8*row + lane])
              lane_older[8*lane + other] = 1'b1;
            if (second[8*row + lane])
              second_older[8*lane + other] = 1'b1;
          end
        end
      end
    end
  end

  // waiting elements per row and bank, and what they block in younger rows
  always_comb begin
    waiting_banks = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (waiting[8*row + lane])
          waiting_banks[8*row +: 8] = waiting_banks[8*row +: 8] | slot_bank[64*row + 8*lane +: 8];
      end
    end
  end

  always_comb begin
    queued_any = '0;
    queued_store = '0;
    waiting_any = '0;
    waiting_store = '0;
    for (int row = 0; row < ROWS; row++) begin
      waiting_any = waiting_any | waiting_banks[8*row +: 8];
      if (slot_store[row])
        waiting_store = waiting_store | waiting_banks[8*row +: 8];
      for (int other = 0; other < ROWS; other++) begin
        if (other != row && older[ROWS*other + row]) begin
          queued_any[8*row +: 8] = queued_any[8*row +: 8] | waiting_banks[8*other +: 8];
          if (slot_store[other])
            queued_store[8*row +: 8] = queued_store[8*row +: 8] | waiting_banks[8*other +: 8];
        end
      end
    end
  end

  // waiting elements in lower lanes of the same row
  always_comb begin
    queued_lower = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 1; lane < 8; lane++) begin
        queued_lower[64*row + 8*lane +: 8] = queued_lower[64*row + 8*(lane - 1) +: 8];
        if (waiting[8*row + lane - 1])
          queued_lower[64*row + 8*lane +: 8] = queued_lower[64*row + 8*lane +: 8] | slot_bank[64*row + 8*(lane - 1) +: 8];
      end
    end
  end

  // per element, blocked by a waiting element that no grant of this cycle can clear
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (slot_store[row])
          queued_block[8*row + lane] = |(slot_bank[64*row + 8*lane +: 8] & (queued_any[8*row +: 8] | queued_lower[64*row + 8*lane +: 8]));
        else
          queued_block[8*row + lane] = |(slot_bank[64*row + 8*lane +: 8] & queued_store[8*row +: 8]);
      end
    end
  end

  always_comb begin
    head_queued = '0;
    second_queued = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (head[8*row + lane] && queued_block[8*row + lane])
          head_queued[lane] = 1'b1;
        if (second[8*row + lane] && queued_block[8*row + lane])
          second_queued[lane] = 1'b1;
      end
    end
  end

  // the new row is younger than every pending element
  always_comb begin
    write_lower = '0;
    for (int lane = 1; lane < 8; lane++) begin
      write_lower[8*lane +: 8] = write_lower[8*(lane - 1) +: 8];
      if (write_active[lane - 1])
        write_lower[8*lane +: 8] = write_lower[8*lane +: 8] | write_bank[8*(lane - 1) +: 8];
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (row_store)
        new_queued[lane] = |(write_bank[8*lane +: 8] & (waiting_any | write_lower[8*lane +: 8]));
      else
        new_queued[lane] = |(write_bank[8*lane +: 8] & waiting_store);
    end
  end

  // blocking by other lane heads, cleared when that head is granted
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        head_block[8*lane + other] = lane_older[8*lane + other] && (head_store[lane] || head_store[other]) && (|(head_bank[8*lane +: 8] & head_bank[8*other +: 8]));
        second_block[8*lane + other] = second_older[8*lane + other] && (second_store[lane] || head_store[other]) && (|(second_bank[8*lane +: 8] & head_bank[8*other +: 8]));
        new_block[8*lane + other] = head_valid[other] && (row_store || head_store[other]) && (|(write_bank[8*lane +: 8] & head_bank[8*other +: 8]));
      end
    end
  end

  // Lane grants. A store grant arrives final, and a load grant needs the
  // commit of its bank, which comes late.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_commit[lane] = |(head_bank[8*lane +: 8] & load_commit);
      lane_grant[lane] = store_grant[lane] || (load_ready[lane] && head_commit[lane]);
    end
  end

  // A head that blocks an element sits in the element's bank, so of all the
  // commits only that bank's can still turn it into a grant. Each element
  // checks its blockers against the lane grants as that one bit makes them,
  // which leaves a short path from the commit.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_eligible[lane] = !head_queued[lane] && ((head_block[8*lane +: 8] & ~(store_grant | (load_ready & {8{head_commit[lane]}}))) == 8'h00);
      second_eligible[lane] = !second_queued[lane] && ((second_block[8*lane +: 8] & ~(store_grant | (load_ready & {8{|(second_bank[8*lane +: 8] & load_commit)}}))) == 8'h00);
      new_eligible[lane] = !new_queued[lane] && ((new_block[8*lane +: 8] & ~(store_grant | (load_ready & {8{|(write_bank[8*lane +: 8] & load_commit)}}))) == 8'h00);
      keep_head[lane] = head_valid[lane] && !lane_grant[lane];
      take_second[lane] = second_valid[lane] && lane_grant[lane];
      take_new[lane] = writing && write_active[lane] && !keep_head[lane] && !take_second[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      store_lanes_next[8*lane +: 8] = ({8{keep_head[lane] && head_store[lane] && head_eligible[lane]}} & head_bank[8*lane +: 8])
                                    | ({8{take_second[lane] && second_store[lane] && second_eligible[lane]}} & second_bank[8*lane +: 8])
                                    | ({8{take_new[lane] && row_store && new_eligible[lane]}} & write_bank[8*lane +: 8]);
      load_banks_next[8*lane +: 8] = ({8{keep_head[lane] && !head_store[lane] && head_eligible[lane]}} & head_bank[8*lane +: 8])
                                   | ({8{take_second[lane] && !second_store[lane] && second_eligible[lane]}} & second_bank[8*lane +: 8])
                                   | ({8{take_new[lane] && !row_store && new_eligible[lane]}} & write_bank[8*lane +: 8]);
      load_lanes_next[lane] = (keep_head[lane] && !head_store[lane] && head_eligible[lane])
                            || (take_second[lane] && !second_store[lane] && second_eligible[lane])
                            || (take_new[lane] && !row_store && new_eligible[lane]);
      for (int row = 0; row < ROWS; row++) begin
        head_next[8*row + lane] = (keep_head[lane] && head[8*row + lane]) || (take_second[lane] && second[8*row + lane]) || (take_new[lane] && write_slot[row]);
      end
    end
  end

  // lane head row addresses
  always_comb begin
    lane_row = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (head[8*row + lane])
          lane_row[9*lane +: 9] = lane_row[9*lane +: 9] | slot_row[72*row + 9*lane +: 9];
      end
    end
  end

  // A row finishes in this cycle when every pending element is a lane head
  // and is granted. A row retires when it and every older valid row finish,
  // which is one check of the lane grants against the pending lanes of all
  // those rows. Only that check follows the grant.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      only_heads[row] = (waiting[8*row +: 8] == 8'h00);
      finished[row] = valid[row] && only_heads[row] && ((pending[8*row +: 8] & ~lane_grant) == 8'h00);
      completing[row] = finished[row] && (|pending[8*row +: 8]);
      retire_ready[row] = valid[row] && only_heads[row];
      retire_lanes[8*row +: 8] = pending[8*row +: 8];
      for (int other = 0; other < ROWS; other++) begin
        if (other != row && older[ROWS*other + row] && valid[other]) begin
          retire_ready[row] = retire_ready[row] && only_heads[other];
          retire_lanes[8*row +: 8] = retire_lanes[8*row +: 8] | pending[8*other +: 8];
        end
      end
      retire[row] = retire_ready[row] && ((retire_lanes[8*row +: 8] & ~lane_grant) == 8'h00);
    end
  end

  assign retire_rows = retire;

  // something retires exactly when the oldest row finishes
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      oldest[row] = valid[row];
      for (int other = 0; other < ROWS; other++) begin
        if (other != row && older[ROWS*other + row] && valid[other])
          oldest[row] = 1'b0;
      end
    end
  end

  assign retire_any = |(oldest & finished);

  // row state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      older <= '0;
      head <= '0;
      store_lanes <= '0;
      load_banks <= '0;
      load_lanes <= '0;
    end else begin
      head <= head_next;
      store_lanes <= store_lanes_next;
      load_banks <= load_banks_next;
      load_lanes <= load_lanes_next;
      for (int row = 0; row < ROWS; row++) begin
        if (write_slot[row]) begin
          valid[row] <= 1'b1;
          pending[8*row +: 8] <= write_active;
        end else begin
          if (retire[row])
            valid[row] <= 1'b0;
          pending[8*row +: 8] <= pending[8*row +: 8] & ~(head[8*row +: 8] & lane_grant);
        end
        for (int other = 0; other < ROWS; other++) begin
          if (other != row && write_slot[row]) begin
            older[ROWS*other + row] <= valid[other];
            older[ROWS*row + other] <= 1'b0;
          end
        end
      end
    end
  end

  // issue pointer of each lane for the data read in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_pointer <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        for (int row = 0; row < ROWS; row++) begin
          lane_pointer[ROWS*lane + row] <= head[8*row + lane];
        end
      end
    end
  end

  always_comb begin
    lane_data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (lane_pointer[ROWS*lane + row])
          lane_data[36*lane +: 36] = lane_data[36*lane +: 36] | slot_data[288*row + 36*lane +: 36];
      end
    end
  end

  // Row age is written as 5 so that, one cycle after a row completes, it
  // equals the row's latency (completion cycle plus 4). The monitor report is
  // then built from registers only and stays off the grant loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
      completed <= '0;
    end else begin
      completed <= completing;
      for (int row = 0; row < ROWS; row++) begin
        if (write_slot[row])
          age[8*row +: 8] <= 8'd5;
        else if (valid[row] && age[8*row +: 8] != 8'hFF)
          age[8*row +: 8] <= age[8*row +: 8] + 8'd1;
      end
    end
  end

  // the oldest row that completed has the largest latency
  always_comb begin
    latency = 8'h00;
    for (int row = 0; row < ROWS; row++) begin
      oldest_completed[row] = completed[row];
      for (int other = 0; other < ROWS; other++) begin
        if (other != row && older[ROWS*other + row] && completed[other])
          oldest_completed[row] = 1'b0;
      end
      if (oldest_completed[row])
        latency = latency | age[8*row +: 8];
    end
  end

  assign complete = |completed;

endmodule
