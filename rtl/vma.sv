module vma #(
  parameter int QUEUE_ROWS = 3,
  parameter int RING_NODE = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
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
  input  logic         south_ring_in_valid,
  input  logic [31:0]  south_ring_in_data,
  output logic         south_ring_out_valid,
  output logic [31:0]  south_ring_out_data
);

  logic                    core_rst_n;
  logic                    ring_sync_rst_n;

  logic [3:0]              row_valid;
  logic                    row_store;
  logic [95:0]             row_addr;
  logic [255:0]            row_data;
  logic [31:0]             row_strb;
  logic [3:0]              queue_full;
  logic                    credit_error_set;
  logic [4*QUEUE_ROWS-1:0] retire_rows;
  logic [3:0]              retire_any;

  logic [31:0]             load_lanes;
  logic [255:0]            load_banks;
  logic [255:0]            store_lanes;
  logic [255:0]            lane_older;
  logic [287:0]            lane_row;
  logic [1151:0]           lane_data;
  logic [31:0]             store_grant;
  logic [31:0]             load_ready;
  logic [3:0]              complete;
  logic [31:0]             latency;

  logic                    frame_restart;
  logic [95:0]             slot_table;
  logic [11:0]             budget;
  logic [2:0]              entry_zero_next;
  logic [11:0]             budget_next;
  logic                    commit_pending;
  logic [31:0]             store_win;
  logic [31:0]             load_win;
  logic [255:0]            load_pick;
  logic [7:0]              store_commit;
  logic [7:0]              load_commit;
  logic [23:0]             grant_bank;

  logic [71:0]             store_row;
  logic [71:0]             load_row;
  logic [255:0]            store_data;
  logic [31:0]             store_mask;
  logic [255:0]            return_data;

  logic [31:0]             lat_last;
  logic [31:0]             lat_max;
  logic [31:0]             lat_limit;
  logic [3:0]              lat_max_clear;
  logic [3:0]              overrun_clear;

  // The core reset is asserted through the synchronizer too, so a store in
  // its write cycle never sees its select and data registers clear apart.
  vma_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(north_scan_mode),
    .rst_sync_n(core_rst_n)
  );

  // the ring domain has no macro behind it, so its reset still clears at once
  vma_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(north_scan_mode),
    .rst_sync_n(ring_sync_rst_n)
  );

  // chains are stitched in the netlist
  assign north_scan_out = 9'h000;

  vma_ingress #(
    .QUEUE_ROWS(QUEUE_ROWS)
  ) ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .west_req_valid(west_req_valid),
    .west_req_ready(west_req_ready),
    .west_req_hart(west_req_hart),
    .west_req_store(west_req_store),
    .west_req_addr(west_req_addr),
    .west_req_data(west_req_data),
    .west_req_strb(west_req_strb),
    .west_credit(west_credit),
    .row_valid(row_valid),
    .row_store(row_store),
    .row_addr(row_addr),
    .row_data(row_data),
    .row_strb(row_strb),
    .queue_full(queue_full),
    .credit_error_set(credit_error_set),
    .retire_rows(retire_rows),
    .retire_any(retire_any)
  );

  for (genvar hart = 0; hart < 4; hart++) begin : queue
    vma_lsq #(
      .QUEUE_ROWS(QUEUE_ROWS)
    ) lsq (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(north_scan_en),
      .row_write(row_valid[hart]),
      .row_store(row_store),
      .row_addr(row_addr),
      .row_data(row_data),
      .row_strb(row_strb),
      .full(queue_full[hart]),
      .load_lanes(load_lanes[8*hart +: 8]),
      .load_banks(load_banks[64*hart +: 64]),
      .store_lanes(store_lanes[64*hart +: 64]),
      .lane_older(lane_older[64*hart +: 64]),
      .lane_row(lane_row[72*hart +: 72]),
      .store_grant(store_grant[8*hart +: 8]),
      .load_ready(load_ready[8*hart +: 8]),
      .load_commit(load_commit),
      .retire_rows(retire_rows[QUEUE_ROWS*hart +: QUEUE_ROWS]),
      .retire_any(retire_any[hart]),
      .complete(complete[hart]),
      .latency(latency[8*hart +: 8]),
      .lane_data(lane_data[288*hart +: 288])
    );

    vma_lat_mon lat_mon (
      .clk(clk),
      .rst_n(core_rst_n),
      .complete(complete[hart]),
      .latency(latency[8*hart +: 8]),
      .limit(lat_limit[8*hart +: 8]),
      .max_clear(lat_max_clear[hart]),
      .overrun_clear(overrun_clear[hart]),
      .lat_last(lat_last[8*hart +: 8]),
      .lat_max(lat_max[8*hart +: 8]),
      .overrun(north_overrun[hart])
    );
  end

  vma_slot_arb slot_arb (
    .clk(clk),
    .rst_n(core_rst_n),
    .running(west_req_ready),
    .north_tick(north_tick),
    .slot_table(slot_table),
    .budget(budget),
    .entry_zero_next(entry_zero_next),
    .budget_next(budget_next),
    .frame_restart(frame_restart),
    .load_lanes(load_lanes),
    .load_banks(load_banks),
    .store_lanes(store_lanes),
    .lane_older(lane_older),
    .store_grant(store_grant),
    .load_ready(load_ready),
    .store_win(store_win),
    .load_win(load_win),
    .load_pick(load_pick),
    .store_commit(store_commit),
    .load_commit(load_commit),
    .east_grant_valid(east_grant_valid),
    .east_grant_hart(east_grant_hart),
    .grant_bank(grant_bank)
  );

  vma_req_xbar req_xbar (
    .clk(clk),
    .lane_row(lane_row),
    .store_lanes(store_lanes),
    .store_win(store_win),
    .load_pick(load_pick),
    .load_win(load_win),
    .lane_data(lane_data),
    .store_row(store_row),
    .load_row(load_row),
    .store_data(store_data),
    .store_mask(store_mask)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : memory
    vma_bank bank_unit (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(north_scan_en),
      .store_enable(store_commit[bank]),
      .store_row(store_row[9*bank +: 9]),
      .load_enable(load_commit[bank]),
      .load_row(load_row[9*bank +: 9]),
      .store_data(store_data[32*bank +: 32]),
      .store_mask(store_mask[4*bank +: 4]),
      .load_data(return_data[32*bank +: 32])
    );
  end

  vma_ret_xbar ret_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .grant_valid(east_grant_valid),
    .grant_hart(east_grant_hart),
    .grant_bank(grant_bank),
    .return_data(return_data),
    .east_load_valid(east_load_valid),
    .east_load_hart(east_load_hart),
    .east_load_data(east_load_data)
  );

  vma_ring #(
    .RING_NODE(RING_NODE)
  ) ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .south_ring_in_valid(south_ring_in_valid),
    .south_ring_in_data(south_ring_in_data),
    .south_ring_out_valid(south_ring_out_valid),
    .south_ring_out_data(south_ring_out_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .frame_restart(frame_restart),
    .slot_table(slot_table),
    .budget(budget),
    .entry_zero_next(entry_zero_next),
    .budget_next(budget_next),
    .commit_pending(commit_pending),
    .lat_last(lat_last),
    .lat_max(lat_max),
    .overrun(north_overrun),
    .lat_limit(lat_limit),
    .lat_max_clear(lat_max_clear),
    .overrun_clear(overrun_clear),
    .credit_error_set(credit_error_set),
    .credit_error(north_error)
  );

endmodule
