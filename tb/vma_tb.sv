`timescale 1ns/1ps

module vma_tb;

  // must equal the default of the design
  localparam int QUEUE_ROWS = 3;
  localparam logic [3:0] RING_NODE = 4'd1;
  localparam int RING_WAIT_CYCLES = 400;
  localparam int PER_HART_ROWS = (QUEUE_ROWS < 4) ? QUEUE_ROWS : 4;

  real   period_ns = 12.5;
  real   ring_period_ns = 40.0;
  real   ring_phase_ns = 3.0;
  string test_name = "workload";
  int    seed = 1;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // stimulus
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         west_req_valid = 1'b0;
  logic [1:0]   west_req_hart = '0;
  logic         west_req_store = 1'b0;
  logic [95:0]  west_req_addr = '0;
  logic [255:0] west_req_data = '0;
  logic [31:0]  west_req_strb = '0;
  logic         north_tick = 1'b0;
  logic         north_scan_mode = 1'b0;
  logic         north_scan_en = 1'b0;
  logic [8:0]   north_scan_in = '0;
  logic         south_ring_in_valid = 1'b0;
  logic [31:0]  south_ring_in_data = '0;

  // design outputs
  logic         dut_west_req_ready;
  logic [3:0]   dut_west_credit;
  logic [7:0]   dut_east_grant_valid;
  logic [15:0]  dut_east_grant_hart;
  logic [7:0]   dut_east_load_valid;
  logic [15:0]  dut_east_load_hart;
  logic [255:0] dut_east_load_data;
  logic [3:0]   dut_north_overrun;
  logic         dut_north_error;
  logic [8:0]   dut_north_scan_out;
  logic         dut_south_ring_out_valid;
  logic [31:0]  dut_south_ring_out_data;

  // model outputs
  logic         ref_west_req_ready;
  logic [3:0]   ref_west_credit;
  logic [7:0]   ref_east_grant_valid;
  logic [15:0]  ref_east_grant_hart;
  logic [7:0]   ref_east_load_valid;
  logic [15:0]  ref_east_load_hart;
  logic [255:0] ref_east_load_data;
  logic [255:0] ref_east_load_known;
  logic [3:0]   ref_north_overrun;
  logic         ref_north_error;
  logic [8:0]   ref_north_scan_out;
  logic         ref_south_ring_out_valid;
  logic [31:0]  ref_south_ring_out_data;

  vma dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .west_req_valid       (west_req_valid),
    .west_req_ready       (dut_west_req_ready),
    .west_req_hart        (west_req_hart),
    .west_req_store       (west_req_store),
    .west_req_addr        (west_req_addr),
    .west_req_data        (west_req_data),
    .west_req_strb        (west_req_strb),
    .west_credit          (dut_west_credit),
    .east_grant_valid     (dut_east_grant_valid),
    .east_grant_hart      (dut_east_grant_hart),
    .east_load_valid      (dut_east_load_valid),
    .east_load_hart       (dut_east_load_hart),
    .east_load_data       (dut_east_load_data),
    .north_tick           (north_tick),
    .north_overrun        (dut_north_overrun),
    .north_error          (dut_north_error),
    .north_scan_mode      (north_scan_mode),
    .north_scan_en        (north_scan_en),
    .north_scan_in        (north_scan_in),
    .north_scan_out       (dut_north_scan_out),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .south_ring_in_valid  (south_ring_in_valid),
    .south_ring_in_data   (south_ring_in_data),
    .south_ring_out_valid (dut_south_ring_out_valid),
    .south_ring_out_data  (dut_south_ring_out_data)
  );

  vma_model #(
    .QUEUE_ROWS (QUEUE_ROWS),
    .RING_NODE  (RING_NODE)
  ) model (
    .clk                  (clk),
    .rst_n                (rst_n),
    .west_req_valid       (west_req_valid),
    .west_req_ready       (ref_west_req_ready),
    .west_req_hart        (west_req_hart),
    .west_req_store       (west_req_store),
    .west_req_addr        (west_req_addr),
    .west_req_data        (west_req_data),
    .west_req_strb        (west_req_strb),
    .west_credit          (ref_west_credit),
    .east_grant_valid     (ref_east_grant_valid),
    .east_grant_hart      (ref_east_grant_hart),
    .east_load_valid      (ref_east_load_valid),
    .east_load_hart       (ref_east_load_hart),
    .east_load_data       (ref_east_load_data),
    .north_tick           (north_tick),
    .north_overrun        (ref_north_overrun),
    .north_error          (ref_north_error),
    .north_scan_mode      (north_scan_mode),
    .north_scan_en        (north_scan_en),
    .north_scan_in        (north_scan_in),
    .north_scan_out       (ref_north_scan_out),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .south_ring_in_valid  (south_ring_in_valid),
    .south_ring_in_data   (south_ring_in_data),
    .south_ring_out_valid (ref_south_ring_out_valid),
    .south_ring_out_data  (ref_south_ring_out_data),
    .east_load_known      (ref_east_load_known)
  );

  // bookkeeping

  longint cycle = 0;
  longint ring_cycle = 0;
  longint comparisons = 0;
  int     mismatches = 0;
  int     failures = 0;
  bit     checking = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  // the core side's acknowledge is not on the ports, so the model's tells which
  // reset delays of a sweep landed right after it
  longint model_ack_rise = -1;
  logic   model_ack_last = 1'b0;

  always @(negedge clk) begin
    if (model.xfer_ack && !model_ack_last)
      model_ack_rise = cycle;
    model_ack_last = model.xfer_ack;
  end
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  function automatic void mismatch(string what, logic [255:0] expected, logic [255:0] seen);
    mismatches++;
    if (mismatches <= 40)
      $display("MISMATCH cycle %0d %s expected %0h seen %0h", cycle, what, expected, seen);
  endfunction

  function automatic void compare(string what, logic [255:0] expected, logic [255:0] seen,
                                  logic [255:0] care = {256{1'b1}});
    comparisons++;
    if (((expected ^ seen) & care) != 0)
      mismatch(what, expected & care, seen & care);
  endfunction

  // port logs, taken from the design's pins

  typedef struct {
    longint      cycle;
    int          lane;
    int          hart;
    logic [31:0] data;
  } lane_event_t;

  localparam int LANES_HISTORY = 4;

  lane_event_t grant_log [$];
  lane_event_t load_log [$];
  longint      credit_log [4][$];
  logic [1:0]  notice_hart [LANES_HISTORY][8];
  logic        notice_seen [LANES_HISTORY][8];
  int          slot_log [longint];

  // address generator

  class Row;
    bit          no_credit;
    int          hart;
    bit          store;
    logic [95:0] addr;
    logic [255:0] data;
    logic [31:0] strb;

    function new(int hart, bit store);
      this.hart = hart;
      this.store = store;
      addr = '0;
      data = '0;
      strb = '0;
    endfunction

    function void set(int lane, logic [11:0] address, logic [31:0] value = 32'd0, logic [3:0] mask = 4'hF);
      addr[12*lane +: 12] = address;
      data[32*lane +: 32] = value;
      strb[4*lane +: 4] = mask;
    endfunction

    static function Row unit(int hart, bit store, logic [11:0] base, logic [31:0] salt);
      Row r = new(hart, store);
      for (int l = 0; l < 8; l++)
        r.set(l, base + 12'(l), salt ^ {base, 4'(l), 16'(hart * 8 + l)} ^ (salt << l));
      return r;
    endfunction

    // all eight elements in one bank
    static function Row conflict(int hart, bit store, int bank, logic [8:0] first_row, logic [31:0] salt);
      Row r = new(hart, store);
      for (int l = 0; l < 8; l++)
        r.set(l, {first_row + 9'(l), 3'(bank)}, salt + 32'h0101_0101 * l + 32'h1000 * bank);
      return r;
    endfunction
  endclass

  Row   row_queue [4][$];
  int     credits [4];
  int     last_hart = 3;
  bit     safety_first = 1'b0;
  longint sent_log [4][$];
  longint transfers = 0;

  // frame position as the bench expects it, for directed checks
  int     frame_slot = 0;
  int     next_slot = 0;
  logic   tick_last = 1'b0;
  logic   tick_before = 1'b0;

  bit bench_idle = 1'b0;

  // ring master

  typedef struct {
    longint      cycle;
    logic [31:0] word;
  } ring_event_t;

  typedef struct {
    bit          valid;
    logic [31:0] word;
  } ring_slot_t;

  logic [31:0] ring_tx [$];
  ring_event_t ring_rx [$];
  ring_event_t design_ring_rx [$];

  // one entry per ring cycle, empty ones included, ahead of ring_tx
  ring_slot_t  ring_script [$];
  // the design's words by ring cycle
  ring_event_t design_ring_log [$];

  logic [31:0] ring_requests [$];
  logic [31:0] ring_responses [$];

  // pin requests from the program
  logic rst_request = 1'b1;
  logic rst_quarter_request = 1'b0;
  logic ring_rst_request = 1'b1;
  logic tick_request = 1'b0;
  logic scan_mode_request = 1'b0;

  // test program
  class Bench;
    // flags for forked processes, which would otherwise work on copies
    bit ring_busy;
    bit ring_done;
    logic [31:0] ring_expected [longint];
    bit ticking;
    longint reset_cycle;

    task step(int count = 1);
      repeat (count) @(posedge clk);
      #0.01;
    endtask

    task ring_step(int count = 1);
      repeat (count) @(posedge ring_clk);
      #0.01;
    endtask

    function void fail(string message);
      failures++;
      if (failures <= 40)
        $display("CHECK FAILED cycle %0d: %s", cycle, message);
    endfunction

    function void expect_equal(string what, longint expected, longint seen);
      if (expected != seen)
        fail($sformatf("%s expected %0d seen %0d", what, expected, seen));
    endfunction

    function longint notice_cycle(int hart, int lane, longint after);
      foreach (grant_log[k])
        if (grant_log[k].hart == hart && grant_log[k].lane == lane && grant_log[k].cycle > after)
          return grant_log[k].cycle;
      return -1;
    endfunction

    function int load_index(int hart, int lane, longint after);
      foreach (load_log[k])
        if (load_log[k].hart == hart && load_log[k].lane == lane && load_log[k].cycle > after)
          return k;
      return -1;
    endfunction

    function int notices_between(int hart, longint first, longint last);
      int count = 0;
      foreach (grant_log[k])
        if (grant_log[k].hart == hart && grant_log[k].cycle >= first && grant_log[k].cycle <= last)
          count++;
      return count;
    endfunction

    function int notice_cycles_between(int hart, longint first, longint last);
      int count = 0;
      longint previous = -1;
      foreach (grant_log[k])
        if (grant_log[k].hart == hart && grant_log[k].cycle >= first && grant_log[k].cycle <= last
            && grant_log[k].cycle != previous) begin
          count++;
          previous = grant_log[k].cycle;
        end
      return count;
    endfunction

    function int credits_between(int hart, longint first, longint last);
      int count = 0;
      foreach (credit_log[hart][k])
        if (credit_log[hart][k] >= first && credit_log[hart][k] <= last)
          count++;
      return count;
    endfunction

    // slot of the current cycle, valid between the rising edge and the falling edge
    function int current_slot();
      return next_slot;
    endfunction

    function Row make_row(int hart, bit store);
      Row r = new(hart, store);
      return r;
    endfunction

    function Row unit_row(int hart, bit store, logic [11:0] base, logic [31:0] salt = 0);
      return Row::unit(hart, store, base, salt);
    endfunction

    function Row conflict_row(int hart, bit store, int bank, logic [8:0] first_row,
                                        logic [31:0] salt = 0);
      return Row::conflict(hart, store, bank, first_row, salt);
    endfunction

    function void push_row(Row r);
      row_queue[r.hart].push_back(r);
    endfunction

    function bit rows_waiting();
      for (int h = 0; h < 4; h++)
        if (row_queue[h].size() != 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // sends one row and returns the cycle in which it was on the west pins
    task send_row(Row r, output longint sent_cycle);
      int already_sent = sent_log[r.hart].size();
      push_row(r);
      while (sent_log[r.hart].size() == already_sent)
        step();
      sent_cycle = sent_log[r.hart][already_sent];
    endtask

    // a row sent before its credit has arrived, into a slot that is already free; the
    // address generator then spends the credit when it comes
    task send_early(Row r, output longint sent_cycle);
      r.no_credit = 1'b1;
      send_row(r, sent_cycle);
      credits[r.hart] = credits[r.hart] - 1;
    endtask

    task wait_idle(int limit = 20000);
      int waited = 0;
      // the idle flag is refreshed at the falling edge, so let one pass first
      @(negedge clk);
      step();
      while (!bench_idle && waited < limit) begin
        step();
        waited++;
      end
      if (waited >= limit)
        fail("traffic did not drain");
      step(8);
    endtask

    function logic [31:0] ring_word(int kind, int node, logic [7:0] address, logic [15:0] data);
      return {2'(kind), 2'd0, 4'(node), address, data};
    endfunction

    // a response as the node must send it, with the kind, node and address of the request,
    // and the request's own data for a write
    function logic [31:0] response_to(logic [31:0] request, int status, logic [15:0] read_data = 16'd0);
      return {1'b1, request[30], 2'(status), request[27:16], request[30] ? request[15:0] : read_data};
    endfunction

    function ring_slot_t slot_of(logic [31:0] word);
      ring_slot_t entry;
      entry.valid = 1'b1;
      entry.word = word;
      return entry;
    endfunction

    function ring_slot_t empty_slot();
      ring_slot_t entry;
      entry.valid = 1'b0;
      entry.word = '0;
      return entry;
    endfunction

    // Plays one entry per ring cycle from the next falling edge of ring_clk and returns
    // the ring cycle of the first, so a word that passes leaves in its ring cycle plus 2.
    // Call right after ring_step.
    task ring_play(ring_slot_t slots [$], output longint first);
      if (ring_tx.size() != 0 || ring_script.size() != 0 || ring_requests.size() != 0)
        fail("ring words played over other traffic");
      first = ring_cycle;
      foreach (slots[k])
        ring_script.push_back(slots[k]);
    endtask

    // plays the entries from the falling edge after the design's response is seen, and
    // returns the ring cycle of the first entry
    task ring_play_after(logic [31:0] response, ring_slot_t slots [$], output longint first);
      first = -1;
      for (int waited = 0; waited < RING_WAIT_CYCLES; waited++) begin
        @(negedge ring_clk);
        #0.01;
        foreach (design_ring_log[k])
          if (design_ring_log[k].word == response) begin
            first = ring_cycle + 1;
            foreach (slots[j])
              ring_script.push_back(slots[j]);
            return;
          end
      end
      fail($sformatf("no response %08h to play behind", response));
    endtask

    // Every word that the design sent in the window is expected in its ring cycle. The
    // model's words of the window are dropped, so that no later request takes one of
    // them for its own response.
    function void check_ring_outputs(longint first, longint last, string what);
      logic [31:0] seen [longint];
      ring_rx.delete();
      foreach (design_ring_log[k])
        if (design_ring_log[k].cycle >= first && design_ring_log[k].cycle <= last)
          seen[design_ring_log[k].cycle] = design_ring_log[k].word;
      foreach (ring_expected[c])
        if (!seen.exists(c))
          fail($sformatf("%s: ring cycle %0d lost %08h", what, c - first, ring_expected[c]));
        else if (seen[c] != ring_expected[c])
          fail($sformatf("%s: ring cycle %0d carries %08h, expected %08h", what, c - first, seen[c], ring_expected[c]));
      foreach (seen[c])
        if (!ring_expected.exists(c))
          fail($sformatf("%s: ring cycle %0d carries %08h, expected nothing", what, c - first, seen[c]));
    endfunction

    // the cycle of the one response in the window that is not yet expected elsewhere
    function longint find_response(longint first, longint last, logic [31:0] response, string what);
      longint found = -1;
      int count = 0;
      foreach (design_ring_log[k])
        if (design_ring_log[k].cycle >= first && design_ring_log[k].cycle <= last
            && !ring_expected.exists(design_ring_log[k].cycle) && design_ring_log[k].word == response) begin
          found = design_ring_log[k].cycle;
          count++;
        end
      if (count != 1) begin
        fail($sformatf("%s: response %08h sent %0d times", what, response, count));
        return -1;
      end
      ring_expected[found] = response;
      return found;
    endfunction

    // waits for the response to one request of this node
    task ring_wait_response(logic [31:0] request, output logic [31:0] response);
      int waited = 0;
      response = '0;
      while (waited < RING_WAIT_CYCLES) begin
        foreach (ring_rx[k])
          if (ring_rx[k].word[31] && ring_rx[k].word[30] == request[30]
              && ring_rx[k].word[27:16] == request[27:16]) begin
            response = ring_rx[k].word;
            ring_rx.delete(k);
            return;
          end
        ring_step();
        waited++;
      end
      fail($sformatf("no response to ring request %08h", request));
    endtask

    task ring_access(int kind, logic [7:0] address, logic [15:0] data,
                               output logic [31:0] response);
      ring_requests.push_back(ring_word(kind, RING_NODE, address, data));
      while (ring_responses.size() == 0)
        ring_step();
      response = ring_responses.pop_front();
    endtask

    task ring_read(logic [7:0] address, output logic [15:0] data, input int status = 0);
      logic [31:0] response;
      ring_access(0, address, 16'd0, response);
      if (response[29:28] != 2'(status))
        fail($sformatf("read %02h status %0d, expected %0d", address, response[29:28], status));
      data = response[15:0];
    endtask

    task ring_write(logic [7:0] address, logic [15:0] data, input int status = 0);
      logic [31:0] response;
      ring_access(1, address, data, response);
      if (response[29:28] != 2'(status))
        fail($sformatf("write %02h status %0d, expected %0d", address, response[29:28], status));
      if (response[15:0] != data)
        fail($sformatf("write %02h response data %04h", address, response[15:0]));
    endtask

    // checks the model's response and the design's own word
    task ring_expect(logic [7:0] address, logic [15:0] expected);
      logic [15:0] data;
      int seen;
      ring_read(address, data);
      if (data != expected)
        fail($sformatf("register %02h reads %04h, expected %04h", address, data, expected));
      seen = -1;
      for (int k = design_ring_rx.size() - 1; k >= 0 && seen < 0; k--)
        if (design_ring_rx[k].word[31:30] == 2'd2 && design_ring_rx[k].word[23:16] == address)
          seen = k;
      if (seen < 0)
        fail($sformatf("design did not answer the read of register %02h", address));
      else if (design_ring_rx[seen].word[15:0] != expected)
        fail($sformatf("design: register %02h reads %04h, expected %04h", address,
                       design_ring_rx[seen].word[15:0], expected));
      design_ring_rx.delete();
    endtask

    // the commit takes effect at the next slot 0
    task commit_and_wait();
      logic [15:0] status;
      ring_write(8'h48, 16'd1);
      for (int k = 0; k < 20; k++) begin
        ring_read(8'h49, status);
        if (!status[0])
          return;
      end
      fail("commit still pending");
    endtask

    // rst_n low for `cycles` samples, and reset_cycle the first cycle in reset
    task core_reset(int cycles);
      step();
      rst_request = 1'b0;
      reset_cycle = cycle + 2;
      for (int h = 0; h < 4; h++)
        row_queue[h].delete();
      step(cycles);
      #(period_ns / 4.0);
      rst_request = 1'b1;
    endtask

    // the core reset acts at the second edge that samples rst_n low, and nothing is
    // judged before it has
    task start();
      #1;
      rst_request = 1'b0;
      ring_rst_request = 1'b0;
      step(4);
      checking = 1'b1;
      step(3);
      ring_step(2);
      rst_request = 1'b1;
      ring_rst_request = 1'b1;
      while (!ref_west_req_ready)
        step();
      ring_step(4);
      step();
    endtask

    task check_row_latency(int hart, longint sent, int expected, string what);
      for (int l = 0; l < 8; l++) begin
        automatic int k = load_index(hart, l, sent);
        if (k < 0)
          fail($sformatf("%s lane %0d returned nothing", what, l));
        else
          expect_equal($sformatf("%s lane %0d latency", what, l), expected, load_log[k].cycle - sent);
      end
    endtask

    task run_workload();
      longint sent;
      longint window_start, window_end;
      longint returned = 0;
      int store_rows = 0;
      int latency = 0;
      real bits;

      // one uncontended load row of known data
      send_row(unit_row(2, 1'b1, 12'h010, 32'h5A5A_0000), sent);
      wait_idle();
      send_row(unit_row(2, 1'b0, 12'h010), sent);
      wait_idle();
      for (int l = 0; l < 8; l++) begin
        automatic int k = load_index(2, l, sent);
        if (k < 0)
          fail($sformatf("lane %0d of the latency row returned nothing", l));
        else if (load_log[k].cycle - sent > latency)
          latency = int'(load_log[k].cycle - sent);
      end
      $display("FIGURE load_latency_cycles %0d", latency);
      expect_equal("uncontended load latency", 6, latency);
      if (latency > 7)
        fail("load latency above the requirement of 7 cycles");

      // hart 2 reads what hart 3 wrote 32 rows earlier, one row on the west edge per cycle
      for (int n = 0; n < 1600; n++) begin
        push_row(unit_row(3, 1'b1, 12'h800 + 12'(8 * (n % 64)), 32'(n) * 32'h9E37_79B9));
        push_row(unit_row(2, 1'b0, 12'h800 + 12'(8 * ((n + 32) % 64))));
      end
      step(200);
      window_start = cycle;
      step(2400);
      window_end = cycle - 1;
      foreach (load_log[k])
        if (load_log[k].cycle >= window_start && load_log[k].cycle <= window_end)
          returned++;
      store_rows = credits_between(3, window_start, window_end);
      bits = 32.0 * real'(returned + 8 * store_rows) / real'(window_end - window_start + 1);
      $display("workload window %0d cycles, %0d loads returned, %0d store rows retired",
               window_end - window_start + 1, returned, store_rows);
      $display("FIGURE sustained_bits_per_cycle %0.1f", bits);
      if (bits < 256.0)
        fail($sformatf("sustained %0.1f bits per cycle, below 256", bits));
      wait_idle();
    endtask

    task run_single_hart();
      longint sent;
      longint window_start, window_end;
      int accepted = 0;
      int window;
      int expected_rows;
      real rate;

      for (int n = 0; n < 400; n++)
        push_row(unit_row(2, n % 3 == 0, 12'h200 + 12'(8 * (n % 16)), 32'(n)));
      step(40);
      window_start = cycle;
      step(300);
      window_end = cycle - 1;
      foreach (sent_log[2][k])
        if (sent_log[2][k] >= window_start && sent_log[2][k] <= window_end)
          accepted++;
      rate = real'(accepted) / real'(window_end - window_start + 1);
      $display("single hart: %0d rows in %0d cycles, %0.3f rows per cycle", accepted,
               window_end - window_start + 1, rate);
      window = int'(window_end - window_start + 1);
      expected_rows = window * PER_HART_ROWS / 4;
      if (accepted != expected_rows)
        fail($sformatf("single hart sent %0d rows in %0d cycles, expected %0d", accepted, window, expected_rows));
      wait_idle();

      // every load row of the stream came back after exactly six cycles
      foreach (sent_log[2][k])
        if (k % 3 != 0 && k < 400) begin
          automatic int index = load_index(2, 7, sent_log[2][k] + 5);
          if (index < 0 || load_log[index].cycle - sent_log[2][k] != 6)
            fail($sformatf("stream row %0d did not return after six cycles", k));
        end
    endtask

    task run_conflict();
      longint sent;
      longint credit_at;
      int k;

      // load row in bank 0: one lane per cycle, in lane order
      send_row(conflict_row(2, 1'b1, 0, 9'h010, 32'hC0DE_0000), sent);
      wait_idle();
      send_row(conflict_row(2, 1'b0, 0, 9'h010), sent);
      wait_idle();
      for (int l = 0; l < 8; l++) begin
        expect_equal($sformatf("conflicted lane %0d notice", l), sent + 3 + l, notice_cycle(2, l, sent));
        k = load_index(2, l, sent);
        if (k < 0)
          fail($sformatf("conflicted lane %0d returned nothing", l));
        else begin
          expect_equal($sformatf("conflicted lane %0d data cycle", l), sent + 6 + l, load_log[k].cycle);
          expect_equal($sformatf("conflicted lane %0d data", l), 32'hC0DE_0000 + 32'h0101_0101 * l, load_log[k].data);
        end
      end
      $display("conflicted load row: grants over %0d cycles, latency %0d",
               notice_cycle(2, 7, sent) - notice_cycle(2, 0, sent) + 1, notice_cycle(2, 7, sent) + 3 - sent);

      // store row in bank 5 returns its credit after eight grant cycles
      send_row(conflict_row(3, 1'b1, 5, 9'h020, 32'h5700_0000), sent);
      wait_idle();
      credit_at = -1;
      foreach (credit_log[3][j])
        if (credit_log[3][j] > sent && credit_at < 0)
          credit_at = credit_log[3][j];
      expect_equal("conflicted store row credit", sent + 10, credit_at);

      // the same bank from a safety hart, in its own slots
      send_row(conflict_row(1, 1'b0, 5, 9'h020), sent);
      wait_idle();
      for (int l = 0; l < 8; l++) begin
        k = load_index(1, l, sent);
        if (k < 0 || load_log[k].data != 32'h5700_0000 + 32'h0101_0101 * l + 32'h5000)
          fail($sformatf("safety lane %0d data", l));
        else if (slot_log[load_log[k].cycle - 4] % 4 != 1)
          fail($sformatf("safety lane %0d granted in slot %0d", l, slot_log[load_log[k].cycle - 4]));
      end
    endtask

    task run_ordering();
      longint waiting_since;
      longint sent_store, sent_load, sent_a, sent_b;
      logic [15:0] latency;
      Row r;

      // loads wait for every older store of their hart to the bank
      push_row(conflict_row(2, 1'b1, 1, 9'h030, 32'hAB00_0000));
      push_row(conflict_row(2, 1'b0, 1, 9'h030));
      step(40);
      sent_store = sent_log[2][0];
      sent_load = sent_log[2][1];
      expect_equal("load row follows store row", sent_store + 1, sent_load);
      for (int l = 0; l < 8; l++) begin
        automatic int k = load_index(2, l, sent_load);
        expect_equal($sformatf("load behind store lane %0d notice", l), sent_store + 11 + l,
                     notice_cycle(2, l, sent_load));
        if (k < 0 || load_log[k].data != 32'hAB00_0000 + 32'h0101_0101 * l + 32'h1000)
          fail($sformatf("load behind store lane %0d data", l));
      end
      wait_idle();

      // loads pass older loads to other banks
      push_row(conflict_row(2, 1'b0, 0, 9'h040));
      push_row(unit_row(2, 1'b0, 12'h400));
      step(40);
      sent_a = sent_log[2][2];
      sent_b = sent_log[2][3];
      expect_equal("second load row follows", sent_a + 1, sent_b);
      for (int l = 0; l < 8; l++)
        expect_equal($sformatf("older conflicted load lane %0d notice", l), sent_a + 3 + l,
                     notice_cycle(2, l, sent_a));
      for (int l = 1; l < 8; l++)
        expect_equal($sformatf("passing load lane %0d notice", l), sent_a + 4 + l,
                     notice_cycle(2, l, sent_a + 3 + l));
      expect_equal("passing load lane 0 notice", sent_a + 11, notice_cycle(2, 0, sent_a + 3));
      wait_idle();

      // a store waits for an older load to its bank, which returns the old data
      push_row(conflict_row(3, 1'b0, 1, 9'h030));
      push_row(conflict_row(3, 1'b1, 1, 9'h030, 32'h7700_0000));
      push_row(conflict_row(3, 1'b0, 1, 9'h030));
      step(60);
      sent_a = sent_log[3][0];
      for (int l = 0; l < 8; l++) begin
        automatic int old_load = load_index(3, l, sent_a);
        automatic int new_load = load_index(3, l, load_log[old_load].cycle);
        if (load_log[old_load].data != 32'hAB00_0000 + 32'h0101_0101 * l + 32'h1000)
          fail($sformatf("older load lane %0d saw the younger store", l));
        if (new_load < 0 || load_log[new_load].data != 32'h7700_0000 + 32'h0101_0101 * l + 32'h1000)
          fail($sformatf("younger load lane %0d missed the store", l));
      end
      wait_idle();

      // two store elements of one row to one word: the higher lane stays
      r = make_row(3, 1'b1);
      r.set(2, 12'h0C0, 32'h1111_1111, 4'hF);
      r.set(6, 12'h0C0, 32'h2222_2222, 4'h6);
      r.set(4, 12'h0C8, 32'h3333_3333, 4'h9);
      r.set(5, 12'h0C8, 32'h4444_4444, 4'hF);
      send_row(r, sent_a);
      r = make_row(3, 1'b0);
      r.set(0, 12'h0C0);
      r.set(1, 12'h0C8);
      send_row(r, sent_b);
      wait_idle();
      if (load_index(3, 0, sent_b) < 0 || load_log[load_index(3, 0, sent_b)].data != 32'h1122_2211)
        fail("same-word stores, lane 6 data did not stay");
      if (load_index(3, 1, sent_b) < 0 || load_log[load_index(3, 1, sent_b)].data != 32'h4444_4444)
        fail("same-word stores, lane 5 data did not stay");

      // a store that is not yet at its lane head still holds back a younger load of its
      // bank, first with all harts at once and then with each hart alone
      for (int pass = 0; pass < 5; pass++)
        for (int bank = 0; bank < 8; bank++) begin
          for (int h = 0; h < 4; h++) begin
            if (pass != 0 && h != pass - 1)
              continue;
            // alone, a safety hart starts where its first grant falls in a slot that it owns
            if (pass != 0 && h < 2)
              while (current_slot() % 4 != (h + 2) % 4)
                step();
            push_row(conflict_row(h, 1'b0, (bank + 1) % 8, 9'h100 + 9'(16 * h)));
            r = make_row(h, 1'b1);
            r.set(7, {9'h180 + 9'(8 * h + bank), 3'(bank)}, 32'hD000_0000 + 32'(256 * h + bank + 16 * pass));
            push_row(r);
            r = make_row(h, 1'b0);
            r.set(0, {9'h180 + 9'(8 * h + bank), 3'(bank)});
            push_row(r);
          end
          wait_idle();
          for (int h = 0; h < 4; h++) begin
            automatic int last = -1;
            if (pass != 0 && h != pass - 1)
              continue;
            foreach (load_log[k])
              if (load_log[k].hart == h && load_log[k].lane == 0)
                last = k;
            if (last < 0 || load_log[last].data != 32'hD000_0000 + 32'(256 * h + bank + 16 * pass))
              fail($sformatf("hart %0d bank %0d load passed an older store", h, bank));
            if (pass == 0)
              ring_read(8'h50 + 8'(h), latency);
          end
        end

      // two rows of one hart complete together, and the larger latency counts; in the
      // second pass a short row ahead of them puts the younger one in the lower row slot,
      // and in the third a short row between them puts the younger one two slots higher
      for (int pass = 0; pass < 3; pass++)
        for (int h = 0; h < 4; h++) begin
          automatic int reach = (h < 2) ? 2 : (pass == 2) ? 4 : 3;
          automatic Row first = make_row(h, 1'b0);
          automatic Row second = make_row(h, 1'b0);
          automatic Row short_row = make_row(h, 1'b0);
          for (int l = 0; l < reach; l++)
            first.set(l, {9'h020 + 9'(l), 3'd0});
          for (int l = 0; l < 2; l++)
            second.set(4 + l, {9'h030 + 9'(l), 3'd1});
          short_row.set(7, {9'h040, 3'd7});
          // a safety hart starts where its first grant falls in a slot that it owns
          if (h < 2)
            while (current_slot() % 4 != ((pass == 2) ? h : (h + 3 - pass) % 4))
              step();
          if (pass == 1)
            send_row(short_row, sent_b);
          send_row(first, sent_a);
          if (pass == 2)
            push_row(short_row);
          // a safety hart's second row comes a cycle later, so that the two latencies
          // differ in more than their lowest bit
          else if (h < 2)
            step();
          push_row(second);
          wait_idle();
          ring_expect(8'h50 + 8'(h), (pass == 2) ? ((h < 2) ? 16'd12 : 16'd9) : (h < 2) ? 16'd13 : 16'd8);
        end

      // Two rows of a safety hart complete together with latencies 10 and 9, which
      // differ in two bits. In the second pass a short row ahead of them holds the
      // lowest row slot, so that they sit in the two higher ones.
      for (int pass = 0; pass < 2; pass++)
        for (int h = 0; h < 2; h++) begin
          automatic Row first = make_row(h, 1'b0);
          automatic Row second = make_row(h, 1'b0);
          automatic Row short_row = make_row(h, 1'b0);
          first.set(0, {9'h020, 3'd0});
          first.set(1, {9'h021, 3'd0});
          second.set(4, {9'h030, 3'd1});
          short_row.set(7, {9'h040, 3'd7});
          while (current_slot() % 4 != (h + 2 - pass) % 4)
            step();
          if (pass == 1)
            send_row(short_row, sent_b);
          send_row(first, sent_a);
          send_row(second, sent_b);
          wait_idle();
          ring_expect(8'h50 + 8'(h), 16'd10);
        end

      // a row without active elements is not measured, alone or behind a slow row
      for (int h = 0; h < 4; h++) begin
        push_row(conflict_row(h, 1'b0, 6, 9'h060));
        push_row(make_row(h, 1'b0));
        wait_idle();
        push_row(make_row(h, 1'b0));
        wait_idle();
        ring_read(8'h50 + 8'(h), latency);
        if (h >= 2)
          expect_equal("latency after rows without elements", 13, latency);
      end

      // Nor is it measured while it waits behind rows in the lower row slots. Hart 0 owns
      // every slot and claims every lane with a stream of loads to bank 6, so the load
      // rows of the best-effort harts wait at their lane heads until the stream ends.
      for (int s = 0; s < 32; s++)
        ring_write(8'(s), 16'd4);
      ring_write(8'h40, 16'd32);
      commit_and_wait();
      for (int depth = 1; depth < QUEUE_ROWS; depth++) begin
        logic [15:0] previous [4];
        for (int h = 2; h < 4; h++)
          ring_read(8'h50 + 8'(h), previous[h]);
        for (int n = 0; n < 16; n++)
          push_row(conflict_row(0, 1'b0, 6, 9'h080 + 9'(8 * (n % 4))));
        step(8);
        waiting_since = cycle;
        for (int h = 2; h < 4; h++) begin
          for (int d = 0; d < depth; d++)
            push_row(unit_row(h, 1'b0, 12'h500 + 12'(8 * d)));
          push_row(make_row(h, 1'b0));
        end
        step(12);
        for (int h = 2; h < 4; h++)
          ring_expect(8'h50 + 8'(h), previous[h]);
        if (row_queue[2].size() + row_queue[3].size() != 0
            || notices_between(2, waiting_since, cycle) + notices_between(3, waiting_since, cycle) != 0)
          fail($sformatf("best-effort rows did not wait behind the stream of hart 0 at depth %0d", depth));
        wait_idle();
      end
      for (int s = 0; s < 32; s++)
        ring_write(8'(s), 16'(4 + s % 4));
      ring_write(8'h40, 16'd8);
      commit_and_wait();
    endtask

    // grant and credit cycles of the safety harts, relative to slot 0
    task isolation_segment(int load_pattern, output longint events [$]);
      longint frame_start;
      events.delete();
      step();
      tick_request = 1'b1;
      step();
      tick_request = 1'b0;
      frame_start = cycle + 1;
      safety_first = 1'b1;
      push_row(conflict_row(0, 1'b0, 0, 9'h100));
      push_row(unit_row(0, 1'b0, 12'h900));
      push_row(conflict_row(1, 1'b0, 3, 9'h110));
      push_row(conflict_row(0, 1'b1, 3, 9'h120, 32'h0A0A_0000));
      push_row(unit_row(1, 1'b0, 12'h940));
      push_row(conflict_row(0, 1'b0, 3, 9'h120));
      push_row(unit_row(1, 1'b1, 12'h980, 32'h0B0B_0000));
      push_row(conflict_row(1, 1'b0, 0, 9'h130));
      for (int n = 0; n < load_pattern * 30; n++) begin
        push_row(conflict_row(2, n % 2, (load_pattern == 1) ? n % 4 : 0, 9'h140 + 9'(8 * (n % 8)), 32'(n)));
        push_row(unit_row(3, n % 3 == 0, 12'hA00 + 12'(8 * (n % 8)), 32'(n)));
      end
      wait_idle();
      safety_first = 1'b0;
      foreach (grant_log[k])
        if (grant_log[k].cycle >= frame_start && grant_log[k].hart < 2)
          events.push_back((grant_log[k].cycle - frame_start) * 16 + grant_log[k].hart * 8 + grant_log[k].lane);
      foreach (load_log[k])
        if (load_log[k].cycle >= frame_start && load_log[k].hart < 2)
          events.push_back(64'h1_0000_0000 + (load_log[k].cycle - frame_start) * 16 + load_log[k].hart * 8 + load_log[k].lane);
      for (int h = 0; h < 2; h++)
        foreach (credit_log[h][k])
          if (credit_log[h][k] >= frame_start)
            events.push_back(64'h2_0000_0000 + (credit_log[h][k] - frame_start) * 2 + h);
    endtask

    function void compare_segments(longint quiet [$], longint busy [$], string what);
      if (quiet.size() == 0)
        fail("isolation segment recorded nothing");
      if (quiet.size() != busy.size())
        fail($sformatf("%0d safety events alone, %0d under %s", quiet.size(), busy.size(), what));
      else
        foreach (quiet[k])
          if (quiet[k] != busy[k])
            fail($sformatf("safety event %0d moved from %0h to %0h under %s", k, quiet[k], busy[k], what));
    endfunction

    task run_slots();
      longint sent;
      longint quiet_events [$];
      longint busy_events [$];
      longint frame_start;
      int owner_grants, other_grants;

      // the default table: hart 0 is granted only in its own slots
      send_row(conflict_row(0, 1'b0, 6, 9'h000), sent);
      wait_idle();
      foreach (grant_log[k])
        if (grant_log[k].hart == 0 && grant_log[k].cycle > sent)
          if (slot_log[grant_log[k].cycle - 1] % 4 != 0)
            fail($sformatf("hart 0 granted in slot %0d", slot_log[grant_log[k].cycle - 1]));
      expect_equal("hart 0 notices", 8, notices_between(0, sent, cycle));

      // budgets of 2 and 1 for hart 0, and hart 2 takes the owned slots that it leaves
      for (int budget = 2; budget > 0; budget--) begin
        ring_write(8'h40, 16'(budget));
        commit_and_wait();
        ring_expect(8'h42, 16'(budget));
        ring_expect(8'h43, 16'd8);
        for (int n = 0; n < 2 * budget; n++)
          push_row(conflict_row(0, 1'b0, 0, 9'h040 + 9'(8 * n)));
        for (int n = 0; n < 24; n++)
          push_row(conflict_row(2, 1'b0, 0, 9'h080 + 9'(8 * (n % 4))));
        while (current_slot() != 0)
          step();
        step(32);
        frame_start = cycle;
        step(66);
        owner_grants = notice_cycles_between(0, frame_start + 1, frame_start + 64);
        other_grants = notice_cycles_between(2, frame_start + 1, frame_start + 64);
        $display("two frames at budget %0d: hart 0 granted in %0d cycles, hart 2 in %0d", budget, owner_grants, other_grants);
        expect_equal("hart 0 grant cycles in two frames", 2 * budget, owner_grants);
        expect_equal("hart 2 grant cycles in two frames", 64 - 2 * budget, other_grants);
        for (int k = 0; k < 2; k++) begin
          expect_equal("hart 0 granted in slot 0", 1, notices_between(0, frame_start + 32 * k + 1, frame_start + 32 * k + 1));
          expect_equal("hart 0 granted in slot 4", budget - 1, notices_between(0, frame_start + 32 * k + 5, frame_start + 32 * k + 5));
          expect_equal("hart 2 granted in slot 4", 2 - budget, notices_between(2, frame_start + 32 * k + 5, frame_start + 32 * k + 5));
        end
        wait_idle();
      end

      // a budget of 1 stretches two conflicted rows over sixteen frames, past the latency range
      ring_write(8'h40, 16'd1);
      commit_and_wait();
      send_row(conflict_row(0, 1'b0, 7, 9'h000), sent);
      push_row(conflict_row(0, 1'b0, 7, 9'h040));
      wait_idle();
      ring_expect(8'h50, 16'd255);
      ring_expect(8'h54, 16'd255);
      expect_equal("no overrun at the saturated latency", 0, dut_north_overrun);
      ring_write(8'h40, 16'd8);
      commit_and_wait();

      // safety grants do not move with best-effort traffic
      isolation_segment(0, quiet_events);
      isolation_segment(1, busy_events);
      compare_segments(quiet_events, busy_events, "mixed best-effort load");
      isolation_segment(2, busy_events);
      compare_segments(quiet_events, busy_events, "best-effort load on the safety banks");
      $display("isolation: %0d safety events identical under two best-effort loads", quiet_events.size());
    endtask

    task run_lanes();
      longint sent_a, sent_b;
      Row r;

      // slots 0 to 15 unused, 16 to 23 hart 2, 24 to 31 hart 1
      for (int s = 0; s < 32; s++)
        ring_write(8'(s), (s < 16) ? 16'd0 : (s < 24) ? 16'd6 : 16'd5);
      commit_and_wait();
      ring_expect(8'h2F, 16'd0);
      ring_expect(8'h31, 16'd6);
      ring_expect(8'h3C, 16'd5);

      // round robin alone, hart 2 first: hart 2 claims every lane ahead of hart 3
      while (current_slot() != 0)
        step();
      send_row(conflict_row(3, 1'b0, 0, 9'h050), sent_a);
      push_row(unit_row(2, 1'b0, 12'h300));
      step(20);
      sent_b = sent_log[2][0];
      expect_equal("rows back to back", sent_a + 1, sent_b);
      expect_equal("hart 3 lane 0", sent_a + 3, notice_cycle(3, 0, sent_a));
      expect_equal("hart 3 lane 1", sent_a + 5, notice_cycle(3, 1, sent_a));
      for (int l = 2; l < 8; l++)
        expect_equal($sformatf("hart 3 lane %0d", l), sent_a + 4 + l, notice_cycle(3, l, sent_a));
      for (int l = 0; l < 8; l++)
        expect_equal($sformatf("hart 2 lane %0d", l), sent_a + 4, notice_cycle(2, l, sent_a));
      wait_idle();

      // The owner's head on one lane is granted in slot 24, and the load behind it on
      // that lane moves up while an older store of its bank on another lane still
      // waits, until slot 25 in the first case and for a lower lane in the second.
      // The load is granted only after that store.
      for (int k = 0; k < 2; k++) begin
        automatic int lane = (k == 0) ? 0 : 5;
        automatic int other = (k == 0) ? 1 : 2;
        while (current_slot() != 17)
          step();
        r = make_row(1, 1'b1);
        r.set(lane, {9'h0E0, (k == 0) ? 3'd2 : 3'd6}, 32'h1234_5678);
        r.set(other, {9'h0E1, 3'd2}, 32'hCAFE_0001 + 32'(k));
        if (k == 1)
          r.set(0, {9'h0E2, 3'd2}, 32'h0BAD_0000);
        send_row(r, sent_a);
        r = make_row(1, 1'b0);
        r.set(lane, {9'h0E1, 3'd2});
        send_row(r, sent_b);
        wait_idle();
        begin
          automatic longint notice = notice_cycle(1, lane, sent_b);
          automatic int index = load_index(1, lane, sent_b);
          expect_equal("slot of the load behind a store on another lane", 26, (notice < 0) ? -1 : slot_log[notice - 1]);
          if (index < 0 || load_log[index].data != 32'hCAFE_0001 + 32'(k))
            fail($sformatf("lane %0d load moved past an older store of its bank on lane %0d", lane, other));
        end
      end

      // the slot owner keeps lanes that it cannot use in this cycle
      for (int k = 0; k < 2; k++) begin
        automatic int first = (k == 0) ? 2 : 1;
        automatic int second = (k == 0) ? 3 : 2;
        while (current_slot() != ((k == 0) ? 14 : 22))
          step();
        r = make_row(first, 1'b0);
        for (int l = 0; l < 4; l++)
          r.set(l, {9'h060 + 9'(l), 3'd5});
        send_row(r, sent_a);
        r = make_row(second, 1'b0);
        r.set(0, {9'h070, 3'd6});
        r.set(1, {9'h070, 3'd7});
        r.set(2, {9'h070, 3'd4});
        r.set(3, {9'h070, 3'd3});
        send_row(r, sent_b);
        expect_equal("rows back to back", sent_a + 1, sent_b);
        step(12);
        for (int l = 0; l < 4; l++) begin
          expect_equal($sformatf("owner %0d lane %0d", first, l), sent_a + 3 + l, notice_cycle(first, l, sent_a));
          expect_equal($sformatf("hart %0d lane %0d", second, l), sent_a + 4 + l, notice_cycle(second, l, sent_a));
        end
        wait_idle();
      end
    endtask

    // hart 0 keeps bank 0 busy, so its grants mark its own slots
    task run_tick();
      longint tick_cycle;
      longint ticks [$];
      longint grants [$];
      int per_frame;

      for (int n = 0; n < 4; n++)
        push_row(conflict_row(0, 1'b0, 0, 9'h000 + 9'(8 * n)));
      while (current_slot() != 13)
        step();
      step(32);
      tick_request = 1'b1;
      tick_cycle = cycle;
      step(3);
      tick_request = 1'b0;
      step(40);
      foreach (grant_log[k])
        if (grant_log[k].hart == 0 && grant_log[k].cycle > tick_cycle && grant_log[k].cycle <= tick_cycle + 31)
          grants.push_back(grant_log[k].cycle - 1);
      expect_equal("grants in the frame after the tick", 8, grants.size());
      foreach (grants[k])
        expect_equal($sformatf("grant %0d after the tick", k), tick_cycle + 2 + 4 * k, grants[k]);
      wait_idle();

      // ticks every 20 cycles, so a commit can only take effect at a tick
      ticking = 1'b1;
      fork
        while (ticking) begin
          tick_request = 1'b1;
          ticks.push_back(cycle);
          step(1 + ticks.size() % 3);
          tick_request = 1'b0;
          step(19 - ticks.size() % 3);
        end
      join_none
      for (int n = 0; n < 12; n++)
        push_row(conflict_row(0, 1'b0, 0, 9'h000 + 9'(8 * (n % 4))));
      step(60);
      ring_write(8'h40, 16'd3);
      ring_write(8'h48, 16'd1);
      step(40);
      ring_expect(8'h42, 16'd3);
      step(40);
      ticking = 1'b0;
      step(30);
      if (ticks[ticks.size() - 1] < cycle - 60)
        fail("ticker stopped early");
      step(40);
      if (ticks[ticks.size() - 1] > cycle - 40)
        fail("ticker did not stop");
      for (int t = 1; t + 1 < ticks.size(); t++) begin
        automatic longint frame_start = ticks[t] + 2;
        automatic longint frame_end = ticks[t + 1] + 1;
        grants.delete();
        foreach (grant_log[k])
          if (grant_log[k].hart == 0 && grant_log[k].cycle - 1 >= frame_start && grant_log[k].cycle - 1 <= frame_end)
            grants.push_back(grant_log[k].cycle - 1);
        if (grants.size() != 0)
          per_frame = grants.size();
        foreach (grants[k])
          expect_equal($sformatf("grant %0d of the frame at %0d", k, frame_start), frame_start + 4 * k, grants[k]);
        if (grants.size() != 0 && grants.size() != 5 && grants.size() != 3)
          fail($sformatf("%0d grants in a 20-cycle frame", grants.size()));
      end
      expect_equal("grants per frame at budget 3", 3, per_frame);
      wait_idle();
    endtask

    task run_ring();
      int held_offset;
      logic [15:0] data;
      logic [31:0] response;
      logic [31:0] words [$];
      longint sent;
      int found;
      int held;
      logic [15:0] shadow;

      // words for other nodes and responses pass unchanged
      words.push_back(ring_word(0, 5, 8'h12, 16'hBEEF));
      words.push_back(ring_word(3, 3, 8'h40, 16'h0007));
      words.push_back(ring_word(1, 15, 8'h00, 16'h1234));
      words.push_back(ring_word(2, 1, 8'h99, 16'h4321));
      foreach (words[k]) begin
        ring_tx.push_back(words[k]);
        ring_step(2);
      end
      ring_step(6);
      foreach (words[k]) begin
        found = 0;
        foreach (ring_rx[j])
          if (ring_rx[j].word == words[k])
            found++;
        expect_equal($sformatf("passing word %08h seen", words[k]), 1, found);
      end
      ring_rx.delete();

      // reads of the reset values
      ring_expect(8'h05, 16'd5);
      ring_expect(8'h1E, 16'd6);
      ring_expect(8'h25, 16'd5);
      ring_expect(8'h40, 16'd8);
      ring_expect(8'h43, 16'd8);
      ring_expect(8'h49, 16'd0);
      ring_expect(8'h52, 16'd0);
      ring_expect(8'h59, 16'hFF);
      ring_expect(8'h5C, 16'd0);
      ring_expect(8'h77, 16'd0);

      // shadow writes and a commit
      ring_write(8'h03, 16'd0);
      ring_write(8'h41, 16'd4);
      ring_write(8'h25, 16'd0);
      ring_expect(8'h25, 16'd5);
      ring_expect(8'h03, 16'd0);
      ring_expect(8'h23, 16'd7);
      commit_and_wait();
      ring_expect(8'h23, 16'd0);
      ring_expect(8'h43, 16'd4);

      // the pending bit reads back while the commit waits
      found = 0;
      for (int offset = 0; offset < 32 && found == 0; offset += 3) begin
        while (current_slot() != offset)
          step();
        ring_write(8'h48, 16'd0);
        ring_read(8'h49, data);
        found = data[0];
        commit_and_wait();
      end
      expect_equal("pending bit seen", 1, found);

      // a shadow write right behind a commit is held until the commit has taken effect
      held = 0;
      shadow = 16'd7;
      for (int offset = 0; offset < 32 && held == 0; offset += 3) begin
        automatic int held_before = model.held_writes;
        automatic logic [15:0] value = 16'(4 + offset % 4);
        automatic longint committed;
        automatic longint answered = -1;
        while (current_slot() != offset)
          step();
        ring_write(8'h48, 16'd0);
        committed = cycle;
        design_ring_rx.delete();
        ring_write(8'h07, value);
        foreach (design_ring_rx[k])
          if (design_ring_rx[k].word[31:30] == 2'd3 && design_ring_rx[k].word[23:16] == 8'h07)
            answered = design_ring_rx[k].cycle;
        ring_expect(8'h49, 16'd0);
        ring_expect(8'h07, value);
        if (model.held_writes != held_before) begin
          automatic longint frame_edge = committed;
          held = 1;
          while (frame_edge < answered && slot_log[frame_edge] != 0)
            frame_edge++;
          // applied in slot 0, and its acknowledge then passes two ring_clk stages
          if (frame_edge >= answered || answered - frame_edge < 6)
            fail($sformatf("held shadow write answered in cycle %0d, slot 0 in cycle %0d", answered, frame_edge));
          $display("shadow write after COMMIT at slot %0d answered %0d cycles after slot 0",
                   offset, answered - frame_edge);
          ring_expect(8'h27, shadow);
        end
        shadow = value;
      end
      expect_equal("a shadow write was held", 1, held);
      commit_and_wait();
      ring_read(8'h07, data);
      ring_expect(8'h27, data);

      // a second request while one is outstanding is answered busy
      ring_write(8'h48, 16'd0);
      ring_tx.push_back(ring_word(1, RING_NODE, 8'h06, 16'd4));
      ring_step(3);
      ring_tx.push_back(ring_word(0, RING_NODE, 8'h49, 16'd0));
      ring_wait_response(ring_word(0, RING_NODE, 8'h49, 16'd0), response);
      expect_equal("request while outstanding", 2, response[29:28]);
      ring_wait_response(ring_word(1, RING_NODE, 8'h06, 16'd4), response);
      expect_equal("write answered", 0, response[29:28]);
      ring_expect(8'h06, 16'd4);

      // a response waits for a free output cycle while words pass
      ring_tx.push_back(ring_word(0, RING_NODE, 8'h41, 16'd0));
      for (int k = 0; k < 12; k++)
        ring_tx.push_back(ring_word(0, 9, 8'(k), 16'(k)));
      ring_wait_response(ring_word(0, RING_NODE, 8'h41, 16'd0), response);
      expect_equal("response between passing words", 0, response[29:28]);
      expect_equal("budget shadow read", 4, response[15:0]);
      found = 0;
      foreach (ring_rx[j])
        if (ring_rx[j].word[27:24] == 9)
          found++;
      expect_equal("passing words ahead of the response", 12, found);
      ring_rx.delete();

      // latency monitor through the ring
      ring_write(8'h5A, 16'd10);
      ring_expect(8'h5A, 16'd10);
      send_row(conflict_row(2, 1'b0, 4, 9'h000), sent);
      wait_idle();
      ring_expect(8'h52, 16'd13);
      ring_expect(8'h56, 16'd13);
      ring_expect(8'h5C, 16'd4);
      expect_equal("north_overrun after a slow row", 4, dut_north_overrun);
      send_row(unit_row(2, 1'b0, 12'h000), sent);
      wait_idle();
      ring_expect(8'h52, 16'd6);
      ring_expect(8'h56, 16'd13);
      ring_write(8'h5C, 16'd4);
      ring_expect(8'h5C, 16'd0);
      expect_equal("north_overrun cleared", 0, dut_north_overrun);
      ring_write(8'h56, 16'd0);
      ring_expect(8'h56, 16'd0);
      ring_write(8'h22, 16'd1);
      ring_expect(8'h22, 16'd6);

      ring_writes_behind_commit(held_offset);
      ring_response_in_traffic();
      ring_held_write_in_traffic(held_offset);
    endtask

    // Two shadow writes in consecutive ring cycles behind a COMMIT, first with the COMMIT
    // already answered and then with all three back to back. Only the first request of
    // each group is taken, and the others are refused busy in their own place.
    task writes_behind_commit(bit together, int offset, output bit held);
      logic [15:0] old_first, old_second;
      logic [31:0] commit, first, second;
      ring_slot_t slots [$];
      longint start;
      longint behind;
      int held_before;
      string what;

      what = $sformatf("%s at slot %0d", together ? "COMMIT and two writes" : "two writes behind COMMIT", offset);
      ring_read(8'h0A, old_first);
      ring_read(8'h0B, old_second);
      commit = ring_word(1, RING_NODE, 8'h48, 16'd0);
      first = ring_word(1, RING_NODE, 8'h0A, old_first ^ 16'd3);
      second = ring_word(1, RING_NODE, 8'h0B, old_second ^ 16'd5);
      while (current_slot() != offset)
        step();
      held_before = model.held_writes;
      ring_step();
      design_ring_log.delete();
      ring_expected.delete();
      slots.push_back(slot_of(commit));
      if (together) begin
        // words for other nodes follow without a gap, so the response to the COMMIT
        // waits for the first empty cycle
        slots.push_back(slot_of(first));
        slots.push_back(slot_of(second));
        for (int j = 3; j < 17; j++)
          slots.push_back(slot_of(passing_word(j + offset)));
        ring_play(slots, start);
        ring_step(70);
        foreach (slots[j])
          if (j > 0)
            ring_expected[start + j + 2] = (j < 3) ? response_to(slots[j].word, 2) : slots[j].word;
        ring_expected[start + 19] = response_to(commit, 0);
      end else begin
        ring_play(slots, start);
        slots.delete();
        slots.push_back(slot_of(first));
        slots.push_back(slot_of(second));
        ring_play_after(response_to(commit, 0), slots, behind);
        ring_step(60);
        void'(find_response(start, start + 69, response_to(commit, 0), what));
        ring_expected[behind + 3] = response_to(second, 2);
        void'(find_response(start, start + 69, response_to(first, 0), what));
      end
      check_ring_outputs(start, start + 69, what);
      held = !together && model.held_writes != held_before;

      ring_expect(8'h0A, together ? old_first : old_first ^ 16'd3);
      ring_expect(8'h0B, old_second);
      commit_and_wait();
    endtask

    // returns the first slot at which the write was held
    task ring_writes_behind_commit(output int held_offset);
      int count = 0;
      bit held;
      held_offset = -1;
      for (int offset = 0; offset < 32; offset++) begin
        writes_behind_commit(1'b0, offset, held);
        count += int'(held);
        if (held && held_offset < 0)
          held_offset = offset;
      end
      for (int offset = 0; offset < 32; offset += 5)
        writes_behind_commit(1'b1, offset, held);
      $display("two writes behind COMMIT: %0d of 32 first writes held until slot 0", count);
      if (count == 0)
        fail("no shadow write was held behind the COMMIT");
      ring_write(8'h0A, 16'd6);
      ring_write(8'h0B, 16'd7);
      commit_and_wait();
    endtask

    // a word for another node or a response, different in every cycle
    function logic [31:0] passing_word(int index);
      automatic int kind = index % 4;
      automatic logic [3:0] node = (kind < 2) ? 4'(RING_NODE + 1 + index % 15) : 4'(index % 16);
      automatic logic [1:0] status = (kind < 2) ? 2'd0 : 2'(index % 3);
      return {2'(kind), status, node, 8'(index), 16'hA500 + 16'(index)};
    endfunction

    // A read response that becomes ready while passing words arrive back to back goes
    // into the first free output cycle, and no passing word is lost or changed. The
    // response time is first measured on an idle ring at the same phase of ring_clk
    // against clk, which repeats every five ring cycles.
    task ring_response_in_traffic();
      logic [15:0] limit;
      logic [31:0] request;
      logic [31:0] answer;

      ring_read(8'h59, limit);
      request = ring_word(0, RING_NODE, 8'h59, 16'd0);
      answer = response_to(request, 0, limit);
      for (int phase = 0; phase < 5; phase++) begin
        automatic ring_slot_t slots [$];
        automatic longint start, idle;
        automatic int delay;
        automatic string what = $sformatf("response among passing words, phase %0d", phase);

        ring_step();
        while (ring_cycle % 5 != phase)
          ring_step();
        design_ring_log.delete();
        ring_expected.delete();
        slots.push_back(slot_of(request));
        ring_play(slots, start);
        ring_step(30);
        idle = find_response(start, start + 29, answer, "response on an idle ring");
        check_ring_outputs(start, start + 29, "response on an idle ring");
        // the response takes the output cycle of input cycle 4 or 5 after its request
        delay = int'(idle - start);
        if (idle < 0 || delay < 6 || delay > 7) begin
          fail($sformatf("%s: idle response after %0d ring cycles", what, delay));
          continue;
        end

        // every cycle busy around the point where the response is ready, two requests
        // for the node refused on the way, then two free cycles
        ring_step();
        while (ring_cycle % 5 != phase)
          ring_step();
        design_ring_log.delete();
        ring_expected.delete();
        slots.delete();
        slots.push_back(slot_of(request));
        for (int j = 1; j <= delay + 6; j++) begin
          automatic logic [31:0] word = passing_word(16 * phase + j);
          if (j == 1 || j == delay + 4 || j == delay + 5) begin
            slots.push_back(empty_slot());
            continue;
          end
          if (j == 2)
            word = ring_word(0, RING_NODE, 8'h58, 16'd0);
          else if (j == delay - 1)
            word = ring_word(1, RING_NODE, 8'h5B, 16'h0042);
          slots.push_back(slot_of(word));
        end
        ring_play(slots, start);
        ring_step(delay + 14);
        foreach (slots[j])
          if (j > 0 && slots[j].valid)
            ring_expected[start + j + 2] = (j == 2 || j == delay - 1) ? response_to(slots[j].word, 2) : slots[j].word;
        ring_expected[start + delay + 6] = answer;
        check_ring_outputs(start, start + delay + 13, what);
      end
      ring_expect(8'h5B, 16'hFF);
    endtask

    // A shadow write held by a pending commit is answered in a free cycle between passing
    // words, and two requests for the node while it waits are refused busy in their own
    // place. The
    // frame is ten ring cycles long, so the slot at which a write behind a COMMIT was held
    // holds it again.
    task ring_held_write_in_traffic(int offset);
      logic [15:0] old_value;
      logic [31:0] commit;
      logic [31:0] write;
      ring_slot_t alone [$];
      ring_slot_t slots [$];
      longint first;
      longint start;
      int held_before;

      if (offset < 0)
        return;
      ring_read(8'h0C, old_value);
      commit = ring_word(1, RING_NODE, 8'h48, 16'd0);
      write = ring_word(1, RING_NODE, 8'h0C, old_value ^ 16'd6);
      alone.push_back(slot_of(commit));
      slots.push_back(slot_of(write));
      for (int j = 1; j < 60; j++)
        if (j % 4 == 0)
          slots.push_back(empty_slot());
        else if (j == 2 || j == 5)
          slots.push_back(slot_of(ring_word(0, RING_NODE, 8'h40 + 8'(j % 4), 16'd0)));
        else
          slots.push_back(slot_of(passing_word(j)));
      while (current_slot() != offset)
        step();
      held_before = model.held_writes;
      ring_step();
      design_ring_log.delete();
      ring_expected.delete();
      ring_play(alone, first);
      ring_play_after(response_to(commit, 0), slots, start);
      ring_step(66);
      void'(find_response(first, start + 65, response_to(commit, 0), "held write among passing words"));
      foreach (slots[j])
        if (j > 0 && slots[j].valid)
          ring_expected[start + j + 2] = (j == 2 || j == 5) ? response_to(slots[j].word, 2) : slots[j].word;
      void'(find_response(first, start + 65, response_to(write, 0), "held write among passing words"));
      check_ring_outputs(first, start + 65, "held write among passing words");
      if (model.held_writes == held_before)
        fail($sformatf("write among passing words at slot %0d was not held", offset));
      ring_expect(8'h0C, old_value ^ 16'd6);
      ring_write(8'h0C, old_value);
      commit_and_wait();
    endtask

    // Words played while ring_rst_n is low, and in the last ring cycle of the reset, are
    // not captured: nothing leaves the node for them and nothing is applied. A request in
    // the first ring cycle after the reset ends is answered normally.
    task ring_reset_boundary();
      logic [15:0] limit;
      logic [15:0] other_limit;
      logic [31:0] request;
      longint start;
      longint answered;

      ring_read(8'h58, limit);
      ring_read(8'h5B, other_limit);
      ring_step();
      design_ring_log.delete();
      ring_expected.delete();
      start = ring_cycle;
      ring_rst_request = 1'b0;
      for (int k = 0; k < 5; k++) begin
        case (k % 4)
          0: ring_script.push_back(slot_of(ring_word(1, RING_NODE, 8'h5B, other_limit ^ 16'h0011)));
          1: ring_script.push_back(slot_of(ring_word(0, RING_NODE, 8'h58, 16'd0)));
          2: ring_script.push_back(slot_of(passing_word(k)));
          default: ring_script.push_back(slot_of(passing_word(k + 2)));
        endcase
        ring_step();
      end
      ring_rst_request = 1'b1;
      ring_script.push_back(slot_of(ring_word(1, RING_NODE, 8'h5B, other_limit ^ 16'h0022)));
      ring_step();
      if (!ring_rst_n)
        fail("ring_rst_n still low one ring edge after its release");
      // sampled by the second edge at which ring_rst_n is high, which ends the reset
      ring_script.push_back(slot_of(passing_word(9)));
      ring_step();
      request = ring_word(0, RING_NODE, 8'h58, 16'd0);
      ring_script.push_back(slot_of(request));
      ring_step(30);
      answered = find_response(start, ring_cycle - 1, response_to(request, 0, limit), "request right after a ring reset");
      check_ring_outputs(start, ring_cycle - 1, "words across a ring reset");
      if (answered >= 0)
        $display("request in the first ring cycle after the ring reset answered %0d ring cycles later",
                 answered - (start + 7));
      ring_expect(8'h5B, other_limit);
      ring_expect(8'h58, limit);
    endtask

    task stream_all_harts(int rows);
      for (int n = 0; n < rows; n++)
        for (int h = 0; h < 4; h++)
          push_row((n + h) % 3 == 0 ? conflict_row(h, n % 2, (n + h) % 8, 9'h100 + 9'(8 * (n % 4)), 32'(n))
                                    : unit_row(h, n % 2, 12'hC00 + 12'(64 * h + 8 * (n % 8)), 32'(n)));
    endtask

    // A ring request is taken by the node, and a core reset follows after each delay
    // of the sweep, at each of the five phases of ring_clk against clk. Every request
    // gets exactly one response, and a write that the core applied before the reset is
    // never applied again after it.
    task reset_after_acknowledge(bit write, logic [7:0] address, logic [15:0] value,
                                 logic [15:0] reset_value, int length, string what);
      logic [31:0] request;
      logic [31:0] response;
      int answered [4];
      int hits [$];
      int outcomes [$];
      logic [31:0] answers [$];

      answered = '{0, 0, 0, 0};
      for (int phase = 0; phase < 5; phase++)
        for (int delay = 1; delay < 13; delay++) begin
          automatic longint issued;
          if (!write)
            ring_write(address, value);
          request = ring_word(write, RING_NODE, address, write ? value : 16'd0);
          ring_step();
          while (ring_cycle % 5 != phase)
            ring_step();
          ring_rx.delete();
          design_ring_rx.delete();
          ring_tx.push_back(request);
          ring_step();
          issued = cycle;
          step(delay);
          core_reset(length);
          if (model_ack_rise >= issued && reset_cycle - model_ack_rise >= 1 && reset_cycle - model_ack_rise <= 3)
            hits.push_back(10 * phase + delay);

          ring_wait_response(request, response);
          ring_step(24);

          // the design's own words
          answers.delete();
          foreach (design_ring_rx[k])
            if (design_ring_rx[k].word[31] && design_ring_rx[k].word[27:16] == request[27:16])
              answers.push_back(design_ring_rx[k].word);
          design_ring_rx.delete();
          if (answers.size() != 1)
            fail($sformatf("%s phase %0d delay %0d answered %0d times", what, phase, delay, answers.size()));
          else begin
            answered[answers[0][29:28]]++;
            outcomes.push_back(int'(answers[0][29:28]));
            if (answers[0][29:28] > 2'd1)
              fail($sformatf("%s phase %0d delay %0d answered with status %0d", what, phase, delay, answers[0][29:28]));
            else if (answers[0][15:0] != ((write || answers[0][29:28] == 2'd0) ? value : 16'd0))
              fail($sformatf("%s phase %0d delay %0d response %08h", what, phase, delay, answers[0]));
          end

          ring_expect(address, reset_value);
        end
      begin
        string line = "";
        foreach (outcomes[k])
          line = {line, (k % 10 == 0) ? " " : "", $sformatf("%0d", outcomes[k])};
        $display("%s: statuses by phase and delay%s, %0d resets 1 to 3 cycles after the acknowledge",
                 what, line, hits.size());
      end
      if (hits.size() < 5)
        fail($sformatf("%s: the reset fell right after the acknowledge only %0d times", what, hits.size()));
      if (answered[0] == 0 || answered[1] == 0)
        fail($sformatf("%s: the sweep did not reach both outcomes", what));
    endtask

    // Two unit-stride store rows in consecutive cycles, of hart 3 in cycle 0 and of hart 2
    // in cycle 1, each granted in its own cycle 2 with its data on din0 in its cycle 3.
    // rst_n falls a quarter period into cycle `fall` of the first row, and both rows are
    // read back. An outcome of 0 takes the old or the new word, 1 only the new, 2 only the
    // old, and never a mix of the two.
    task store_under_reset(int fall, int first_outcome, int second_outcome, string what);
      longint sent;
      longint pushed;
      Row old_rows [2];
      Row new_rows [2];
      int outcome [2];

      // every byte of a new word differs from the old one, so a mix shows
      for (int r = 0; r < 2; r++) begin
        old_rows[r] = unit_row(3 - r, 1'b1, r ? 12'hE80 : 12'hE00, 32'h0123_4567 * (r + 1) + 32'(fall));
        new_rows[r] = make_row(3 - r, 1'b1);
        for (int l = 0; l < 8; l++)
          new_rows[r].set(l, old_rows[r].addr[12*l +: 12], ~old_rows[r].data[32*l +: 32]);
      end
      outcome[0] = first_outcome;
      outcome[1] = second_outcome;
      send_row(old_rows[0], sent);
      send_row(old_rows[1], sent);
      wait_idle();

      // with the queues empty and every credit back, a row is on the pins in the cycle
      // in which it is pushed
      pushed = cycle;
      for (int k = 0; k < 3; k++) begin
        if (k < 2)
          push_row(new_rows[k]);
        if (k == fall - 1) begin
          rst_request = 1'b0;
          rst_quarter_request = 1'b1;
        end
        step();
      end
      if (sent_log[3][sent_log[3].size() - 1] != pushed || sent_log[2][sent_log[2].size() - 1] != pushed + 1)
        fail($sformatf("%s: store rows not sent in the cycles they were pushed", what));
      if (fall == 3 && (!model.store_granted_valid[0] || !model.store_granted_valid[7]))
        fail($sformatf("%s: first store row not in its write cycle", what));
      step(3);
      #(period_ns / 4.0);
      rst_request = 1'b1;
      while (!ref_west_req_ready)
        step();
      step(QUEUE_ROWS + 1);

      for (int r = 0; r < 2; r++) begin
        send_row(unit_row(3 - r, 1'b0, r ? 12'hE80 : 12'hE00), sent);
        wait_idle();
        for (int l = 0; l < 8; l++) begin
          automatic int k = load_index(3 - r, l, sent);
          automatic logic [31:0] old_word = old_rows[r].data[32*l +: 32];
          automatic logic [31:0] new_word = new_rows[r].data[32*l +: 32];
          if (k < 0)
            fail($sformatf("%s: row %0d lane %0d returned nothing", what, r, l));
          else if (!(outcome[r] != 2 && load_log[k].data == new_word) && !(outcome[r] != 1 && load_log[k].data == old_word))
            fail($sformatf("%s: row %0d lane %0d holds %08h, old %08h, new %08h", what, r, l,
                           load_log[k].data, old_word, new_word));
        end
      end
    endtask

    task run_core_reset();
      logic [31:0] response;
      logic [15:0] data;
      longint sent;
      Row r;

      ring_write(8'h01, 16'd0);
      ring_write(8'h40, 16'd3);
      commit_and_wait();
      ring_write(8'h5B, 16'd20);
      stream_all_harts(20);
      step(37);

      // reset in mid-traffic, and ring requests while it is held
      rst_request = 1'b0;
      for (int h = 0; h < 4; h++)
        row_queue[h].delete();
      ring_step(4);
      ring_access(0, 8'h42, 16'd0, response);
      expect_equal("ring read during core reset", 1, response[29:28]);
      ring_access(1, 8'h5B, 16'd30, response);
      expect_equal("ring write during core reset", 1, response[29:28]);
      step(3);
      if (dut_west_req_ready || dut_east_grant_valid != 0 || dut_east_load_valid != 0
          || dut_east_load_data != 0 || dut_north_error || dut_north_overrun != 0)
        fail("outputs active during core reset");
      #(period_ns / 4.0);
      rst_request = 1'b1;

      // a row in the first cycle with west_req_ready high, on the credit of that cycle
      r = unit_row(2, 1'b0, 12'hC80);
      r.no_credit = 1'b1;
      push_row(r);
      // two edges for the synchronizer, and the register behind it
      step(2);
      if (dut_west_req_ready)
        fail("west_req_ready high two edges after the release");
      step();
      if (!dut_west_req_ready)
        fail("west_req_ready low three edges after the release");
      sent = cycle;
      for (int k = 0; k < QUEUE_ROWS; k++) begin
        expect_equal("credits after core reset", 15, dut_west_credit);
        step();
        if (k == 0)
          credits[2] = credits[2] - 1;
      end
      expect_equal("credit of the first row", 4, dut_west_credit);
      expect_equal("row in the first cycle", sent, sent_log[2][sent_log[2].size() - 1]);
      step(8);
      check_row_latency(2, sent, 6, "first row after core reset");
      ring_expect(8'h01, 16'd5);
      ring_expect(8'h21, 16'd5);
      ring_expect(8'h42, 16'd8);
      ring_expect(8'h5B, 16'hFF);
      ring_expect(8'h49, 16'd0);
      stream_all_harts(6);
      wait_idle();

      // a core reset while a ring write is on its way
      ring_tx.push_back(ring_word(1, RING_NODE, 8'h5A, 16'd40));
      ring_step(2);
      core_reset(4);
      ring_wait_response(ring_word(1, RING_NODE, 8'h5A, 16'd40), response);
      $display("write across a core reset answered with status %0d", response[29:28]);
      ring_expect(8'h5A, 16'hFF);
      stream_all_harts(4);
      wait_idle();

      // write applied twice across a core reset, and response captured while it changes
      reset_after_acknowledge(1'b1, 8'h01, 16'd0, 16'd5, 4, "shadow write, rst_n low for 4 cycles");
      reset_after_acknowledge(1'b0, 8'h58, 16'h0035, 16'hFF, 3, "limit read, rst_n low for 3 cycles");
      reset_after_acknowledge(1'b1, 8'h5B, 16'h0021, 16'hFF, 3, "limit write, rst_n low for 3 cycles");
      stream_all_harts(4);
      wait_idle();

      // test mode: both reset pins reach the flops without their synchronizers
      scan_mode_request = 1'b1;
      step(2);
      rst_request = 1'b0;
      step(3);
      rst_request = 1'b1;
      r = unit_row(2, 1'b0, 12'hC80);
      r.no_credit = 1'b1;
      push_row(r);
      if (dut_west_req_ready)
        fail("west_req_ready high in the cycle of a bypassed release");
      step(2);
      credits[2] = credits[2] - 1;
      sent = sent_log[2][sent_log[2].size() - 1];
      expect_equal("row right after a bypassed reset", cycle - 1, sent);
      step(8);
      check_row_latency(2, sent, 6, "first row after a bypassed core reset");
      ring_rst_request = 1'b0;
      ring_step(2);
      ring_rst_request = 1'b1;
      ring_expect(8'h42, 16'd8);
      stream_all_harts(4);
      wait_idle();
      scan_mode_request = 1'b0;
      step(4);
      stream_all_harts(2);
      ring_expect(8'h21, 16'd5);
      wait_idle();

      // rst_n falls in the first row's write cycle, its grant cycle and the cycle before
      store_under_reset(3, 0, 0, "rst_n low in the write cycle of a store");
      store_under_reset(2, 1, 2, "rst_n low in the grant cycle of a store");
      store_under_reset(1, 2, 2, "rst_n low in the cycle before the grant of a store");
    endtask

    task run_ring_reset();
      logic [31:0] response;
      logic [15:0] data;

      ring_write(8'h03, 16'd0);
      commit_and_wait();
      ring_write(8'h58, 16'd50);
      stream_all_harts(30);
      step(30);

      // reset while a write is in the crossing, and words arrive during it
      ring_tx.push_back(ring_word(1, RING_NODE, 8'h59, 16'd60));
      ring_step(3);
      ring_rst_request = 1'b0;
      ring_rx.delete();
      ring_tx.push_back(ring_word(0, RING_NODE, 8'h58, 16'd0));
      ring_step();
      ring_tx.push_back(ring_word(0, 7, 8'h58, 16'd0));
      ring_step(2);
      #(ring_period_ns / 4.0);
      ring_rst_request = 1'b1;
      ring_step(2);
      ring_tx.push_back(ring_word(0, RING_NODE, 8'h58, 16'd0));
      ring_wait_response(ring_word(0, RING_NODE, 8'h58, 16'd0), response);
      $display("first ring request after the ring reset answered with status %0d", response[29:28]);
      if (response[29:28] == 2'd0)
        expect_equal("limit read after ring reset", 50, response[15:0]);
      foreach (ring_rx[k])
        if (ring_rx[k].word[27:24] == 7)
          fail("word sent during the ring reset came out");
      ring_step(20);
      ring_expect(8'h58, 16'd50);
      ring_read(8'h59, data);
      if (data != 16'hFF && data != 16'd60)
        fail("write across a ring reset left a third value");
      ring_expect(8'h23, 16'd0);
      wait_idle();

      // the core kept its table through the ring reset
      ring_expect(8'h42, 16'd8);

      ring_reset_boundary();
    endtask

    task run_no_credit();
      longint sent, slow_sent, second;
      Row extra;
      Row r;
      int notices_before;

      // hart 0 fills its queue with slow rows, then a fifth row arrives without credit
      for (int n = 0; n < QUEUE_ROWS; n++)
        push_row(conflict_row(0, 1'b0, 2, 9'h000 + 9'(8 * n)));
      step(12);
      extra = unit_row(0, 1'b0, 12'h100);
      extra.no_credit = 1'b1;
      send_row(extra, sent);
      if (dut_north_error)
        fail("north_error before cycle 2");
      step(1);
      expect_equal("north_error in cycle 2", 1, dut_north_error);
      wait_idle();
      expect_equal("hart 0 credits", QUEUE_ROWS, credits_between(0, sent - 12, cycle));
      expect_equal("hart 0 notices", 8 * QUEUE_ROWS, notices_between(0, sent - 12, cycle));
      expect_equal("north_error stays", 1, dut_north_error);
      ring_expect(8'h49, 16'd2);
      ring_write(8'h49, 16'd1);
      ring_expect(8'h49, 16'd2);
      ring_write(8'h49, 16'd2);
      ring_expect(8'h49, 16'd0);
      expect_equal("north_error cleared", 0, dut_north_error);

      // a row sent while its credit is still on the way back finds a free slot
      notices_before = notices_between(2, 0, cycle);
      send_row(conflict_row(2, 1'b0, 0, 9'h010), slow_sent);
      for (int n = 1; n < QUEUE_ROWS; n++)
        push_row(conflict_row(2, 1'b0, 0, 9'h020 + 9'(8 * n)));
      while (cycle < slow_sent + 9)
        step();
      if (credits[2] != 0)
        fail("address generator still holds a credit");
      send_early(unit_row(2, 1'b0, 12'h300), sent);
      expect_equal("early row cycle", slow_sent + 9, sent);
      step(2);
      expect_equal("no error for an early row", 0, dut_north_error);
      wait_idle();
      expect_equal("early row granted", notices_before + 8 * (QUEUE_ROWS + 1), notices_between(2, 0, cycle));

      // two rows of one hart retire together in the second row's cycle 2, and their
      // credits follow one per cycle
      r = make_row(3, 1'b0);
      r.set(0, {9'h050, 3'd0});
      r.set(1, {9'h051, 3'd0});
      send_row(r, sent);
      r = make_row(3, 1'b0);
      r.set(2, {9'h052, 3'd1});
      send_row(r, second);
      expect_equal("rows back to back", sent + 1, second);
      wait_idle();
      expect_equal("credit in cycle 2", 0, credits_between(3, second + 2, second + 2));
      expect_equal("credit in cycle 3", 1, credits_between(3, second + 3, second + 3));
      expect_equal("credit in cycle 4", 1, credits_between(3, second + 4, second + 4));
      expect_equal("credits of two rows", 2, credits_between(3, sent, cycle));

      // the last store of a row is granted in cycle 9, and a row sent early is written
      // into the freed slot in cycle 10, while the store data are still on their way
      send_row(conflict_row(3, 1'b1, 5, 9'h0A0, 32'h6600_0000), sent);
      push_row(conflict_row(3, 1'b0, 6, 9'h0B0));
      push_row(conflict_row(3, 1'b0, 6, 9'h0C0));
      while (cycle < sent + 9)
        step();
      r = make_row(3, 1'b1);
      for (int l = 0; l < 8; l++)
        r.set(l, {9'h0D0 + 9'(l), 3'd4}, 32'h9900_0000 + 32'(l));
      send_early(r, second);
      expect_equal("row into the freed slot", sent + 9, second);
      step(2);
      expect_equal("no error for the row into the freed slot", 0, dut_north_error);
      wait_idle();
      expect_equal("store row credit", 1, credits_between(3, sent + 10, sent + 10));
      send_row(conflict_row(3, 1'b0, 5, 9'h0A0), sent);
      wait_idle();
      for (int l = 0; l < 8; l++) begin
        automatic int k = load_index(3, l, sent);
        if (k < 0 || load_log[k].data != 32'h6600_0000 + 32'h0101_0101 * l + 32'h5000)
          fail($sformatf("store data after retirement, lane %0d", l));
      end
    endtask

    task run_random();
      logic [11:0] pool [24];
      logic [15:0] data;
      logic [15:0] budget;
      int rows = 4000;

      void'($value$plusargs("rows=%d", rows));
      ring_done = 1'b0;

      for (int k = 0; k < 24; k++)
        pool[k] = 12'($urandom_range(0, 4095));
      for (int k = 0; k < 6; k++)
        pool[k] = {pool[0][11:3] + 9'(k), 3'd2};

      // runs of slots for each safety hart, so that it is granted in consecutive cycles,
      // and a random second half
      for (int s = 0; s < 32; s++)
        ring_write(8'(s), (s < 8) ? 16'd4 : (s < 16) ? 16'd5 : 16'($urandom_range(0, 7)));
      budget = 16'($urandom_range(4, 32));
      ring_write(8'h40, 16'($urandom_range(4, 32)));
      ring_write(8'h41, budget);
      for (int h = 0; h < 4; h++)
        ring_write(8'h58 + 8'(h), 16'($urandom_range(8, 40)));
      ring_write(8'h48, 16'd0);

      // register traffic alongside the rows: table and budget changes, commits, reads
      ring_busy = 1'b1;
      fork
        begin
          logic [7:0] readable [$] = '{8'h00, 8'h05, 8'h1F, 8'h20, 8'h2A, 8'h3F, 8'h40, 8'h41, 8'h42,
                                       8'h43, 8'h49, 8'h4A, 8'h50, 8'h53, 8'h55, 8'h56, 8'h59, 8'h5C, 8'h9C};
          while (ring_busy) begin
            case ($urandom_range(0, 5))
              0: ring_write(8'($urandom_range(16, 31)), 16'($urandom_range(0, 7)));
              1: ring_write(8'h40 + 8'($urandom_range(0, 1)), 16'($urandom_range(4, 32)));
              2: ring_write(8'h48, 16'd0);
              default: ring_read(readable[$urandom_range(0, readable.size() - 1)], data);
            endcase
            ring_step($urandom_range(0, 8));
          end
          ring_done = 1'b1;
        end
      join_none

      // all harts over the whole pool, then deep queues of one hart at a time on a few
      // banks, then both best-effort harts, then all harts again
      for (int n = 0; n < rows; n++) begin
        automatic int phase = 4 * n / rows;
        automatic int words = (phase == 1) ? 8 : (phase == 2) ? 12 : 24;
        automatic int hart = (phase == 1) ? (16 * n / rows) % 4 : (phase == 2) ? $urandom_range(2, 3) : $urandom_range(0, 3);
        if ($urandom_range(0, 2) != 0 || phase == 1) begin
          automatic Row r = make_row(hart, 1'($urandom_range(0, 1)));
          for (int l = 0; l < 8; l++) begin
            automatic int kind = $urandom_range(0, 9) - ((phase == 1) ? 3 : 0);
            automatic logic [3:0] strb = (kind < 2) ? 4'h0 : (kind < 6) ? 4'hF : 4'($urandom_range(1, 15));
            r.set(l, pool[$urandom_range(0, words - 1)], $urandom(), strb);
          end
          if ($urandom_range(0, 40) == 0)
            r.strb = '0;
          if (row_queue[r.hart].size() < 3)
            push_row(r);
        end
        if ($urandom_range(0, 150) == 0)
          tick_request = 1'b1;
        else if ($urandom_range(0, 2) == 0)
          tick_request = 1'b0;
        step();
      end
      ring_busy = 1'b0;
      while (!ring_done)
        ring_step();
      tick_request = 1'b0;
      wait_idle();
      ring_read(8'h54, data);
      ring_read(8'h5C, data);
      ring_write(8'h5C, 16'hF);
      ring_expect(8'h5C, 16'd0);
    endtask

  endclass

  Bench bench = new;

  // the program sets requests, and pins change only here: Verilator does not wake
  // processes on writes that a class method makes to module variables
  always @(posedge clk or negedge clk) begin
    #0.015;
    if (!rst_quarter_request)
      rst_n = rst_request;
    ring_rst_n = ring_rst_request;
    north_tick = tick_request;
    north_scan_mode = scan_mode_request;
  end

  // rst_n falls a quarter period into the cycle that starts at the next rising edge
  always @(posedge clk)
    if (rst_quarter_request) begin
      #(period_ns / 4.0);
      rst_n = 1'b0;
      rst_quarter_request = 1'b0;
    end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  always @(negedge clk) begin
    automatic int avail [4];
    automatic int pick = -1;

    // frame position
    if (!ref_west_req_ready || !checking) begin
      frame_slot = 0;
      next_slot = 0;
      tick_last = 1'b0;
      tick_before = 1'b0;
    end else begin
      frame_slot = next_slot;
      next_slot = (frame_slot == 31 || (tick_last && !tick_before)) ? 0 : frame_slot + 1;
      tick_before = tick_last;
      tick_last = north_tick;
    end
    slot_log[cycle] = frame_slot;

    // design pins
    if (checking) begin
      compare("west_req_ready", 256'(ref_west_req_ready), 256'(dut_west_req_ready));
      compare("west_credit", 256'(ref_west_credit), 256'(dut_west_credit));
      compare("east_grant_valid", 256'(ref_east_grant_valid), 256'(dut_east_grant_valid));
      compare("east_grant_hart", 256'(ref_east_grant_hart), 256'(dut_east_grant_hart));
      compare("east_load_valid", 256'(ref_east_load_valid), 256'(dut_east_load_valid));
      compare("east_load_hart", 256'(ref_east_load_hart), 256'(dut_east_load_hart));
      compare("east_load_data", ref_east_load_data, dut_east_load_data, ref_east_load_known);
      compare("north_overrun", 256'(ref_north_overrun), 256'(dut_north_overrun));
      compare("north_error", 256'(ref_north_error), 256'(dut_north_error));

      for (int l = 0; l < 8; l++) begin
        if (dut_east_grant_valid[l])
          grant_log.push_back('{cycle, l, int'(dut_east_grant_hart[2*l +: 2]), 32'd0});
        if (dut_east_load_valid[l]) begin
          load_log.push_back('{cycle, l, int'(dut_east_load_hart[2*l +: 2]), dut_east_load_data[32*l +: 32]});
          // every data transfer follows its own notice three cycles earlier
          if (!notice_seen[(cycle - 3) % LANES_HISTORY][l]
              || notice_hart[(cycle - 3) % LANES_HISTORY][l] != dut_east_load_hart[2*l +: 2])
            bench.fail($sformatf("lane %0d data without a notice three cycles earlier", l));
        end
        notice_seen[cycle % LANES_HISTORY][l] = dut_east_grant_valid[l];
        notice_hart[cycle % LANES_HISTORY][l] = dut_east_grant_hart[2*l +: 2];
      end
      if (dut_west_req_ready)
        for (int h = 0; h < 4; h++)
          if (dut_west_credit[h])
            credit_log[h].push_back(cycle);
    end

    // credits, counted from the reference so that stimulus never depends on the design
    west_req_valid = 1'b0;
    west_req_hart = '0;
    west_req_store = 1'b0;
    west_req_addr = '0;
    west_req_data = '0;
    west_req_strb = '0;
    if (!ref_west_req_ready || !checking) begin
      for (int h = 0; h < 4; h++)
        credits[h] = 0;
    end else begin
      for (int h = 0; h < 4; h++)
        avail[h] = credits[h];
      for (int k = 0; k < 4 && pick < 0; k++) begin
        automatic int h = safety_first ? k : (last_hart + 1 + k) % 4;
        if (row_queue[h].size() != 0 && (avail[h] > 0 || row_queue[h][0].no_credit))
          pick = h;
      end
      if (pick >= 0) begin
        automatic Row r = row_queue[pick].pop_front();
        west_req_valid = 1'b1;
        west_req_hart = 2'(r.hart);
        west_req_store = r.store;
        west_req_addr = r.addr;
        west_req_data = r.data;
        west_req_strb = r.strb;
        if (!r.no_credit)
          avail[pick]--;
        last_hart = pick;
        sent_log[pick].push_back(cycle);
        transfers++;
      end
      // a pulse counts from the next cycle, which makes the credit loop four cycles long
      for (int h = 0; h < 4; h++) begin
        credits[h] = avail[h] + int'(ref_west_credit[h]);
        if (credits[h] > QUEUE_ROWS)
          bench.fail($sformatf("hart %0d holds %0d credits", h, credits[h]));
      end
    end
    bench_idle = ref_west_req_ready && !bench.rows_waiting();
    for (int h = 0; h < 4; h++)
      if (credits[h] != QUEUE_ROWS)
        bench_idle = 1'b0;
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      compare("south_ring_out_valid", 256'(ref_south_ring_out_valid), 256'(dut_south_ring_out_valid));
      if (ref_south_ring_out_valid)
        compare("south_ring_out_data", 256'(ref_south_ring_out_data), 256'(dut_south_ring_out_data));
      if (ref_south_ring_out_valid)
        ring_rx.push_back('{ring_cycle, ref_south_ring_out_data});
      if (dut_south_ring_out_valid) begin
        design_ring_rx.push_back('{cycle, dut_south_ring_out_data});
        design_ring_log.push_back('{ring_cycle, dut_south_ring_out_data});
      end
    end
    south_ring_in_valid = 1'b0;
    south_ring_in_data = '0;
    if (ring_script.size() != 0) begin
      automatic ring_slot_t next = ring_script.pop_front();
      south_ring_in_valid = next.valid;
      south_ring_in_data = next.valid ? next.word : 32'd0;
    end else if (ring_tx.size() != 0) begin
      south_ring_in_valid = 1'b1;
      south_ring_in_data = ring_tx.pop_front();
    end
  end

  // one request at a time, so that every response finds room on the ring
  initial begin
    logic [31:0] request;
    logic [31:0] response;
    forever begin
      bench.ring_step();
      if (ring_requests.size() != 0) begin
        request = ring_requests.pop_front();
        ring_tx.push_back(request);
        bench.ring_wait_response(request, response);
        ring_responses.push_back(response);
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d clk %0.2f ns ring_clk %0.2f ns", test_name, seed, period_ns, ring_period_ns);
  end

  initial begin
    #(period_ns * 40000.0);
    $display("watchdog: run %s hung at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #0.1;
    bench.start();
    case (test_name)
      "workload":    bench.run_workload();
      "single_hart": bench.run_single_hart();
      "conflict":    bench.run_conflict();
      "ordering":    bench.run_ordering();
      "slots":       bench.run_slots();
      "lanes":       bench.run_lanes();
      "tick":        bench.run_tick();
      "ring":        bench.run_ring();
      "core_reset":  bench.run_core_reset();
      "ring_reset":  bench.run_ring_reset();
      "no_credit":   bench.run_no_credit();
      "random":      bench.run_random();
      default:       bench.fail($sformatf("unknown test %s", test_name));
    endcase
    bench.step(20);
    bench.ring_step(4);
    $display("run %s: %0d comparisons, %0d mismatches, %0d failed checks, %0d rows, %0d cycles",
             test_name, comparisons, mismatches, failures, transfers, cycle);
    if (mismatches == 0 && failures == 0 && comparisons > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
