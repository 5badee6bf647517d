`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real RING_PERIOD = 40.0;
  localparam real POWER_UP_TIME = 100.0;
  localparam real RING_PHASE = 7.0;
  localparam int RESET_CYCLES = 32;
  localparam int RING_RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;
  localparam int CORE_WINDOW = 64;
  localparam int RING_WINDOW = 24;
  localparam int REPORT_LIMIT = 4;

  // every pad floats until the board drives it
  logic         clk = 1'bz;
  logic         rst_n = 1'bz;
  logic         ring_clk = 1'bz;
  logic         ring_rst_n = 1'bz;
  logic         west_req_valid = 1'bz;
  logic [1:0]   west_req_hart = 'z;
  logic         west_req_store = 1'bz;
  logic [95:0]  west_req_addr = 'z;
  logic [255:0] west_req_data = 'z;
  logic [31:0]  west_req_strb = 'z;
  logic         north_tick = 1'bz;
  logic         north_scan_mode = 1'bz;
  logic         north_scan_en = 1'bz;
  logic [8:0]   north_scan_in = 'z;
  logic         south_ring_in_valid = 1'bz;
  logic [31:0]  south_ring_in_data = 'z;

  wire          west_req_ready;
  wire [3:0]    west_credit;
  wire [7:0]    east_grant_valid;
  wire [15:0]   east_grant_hart;
  wire [7:0]    east_load_valid;
  wire [15:0]   east_load_hart;
  wire [255:0]  east_load_data;
  wire [3:0]    north_overrun;
  wire          north_error;
  wire [8:0]    north_scan_out;
  wire          south_ring_out_valid;
  wire [31:0]   south_ring_out_data;

  vma dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .west_req_valid(west_req_valid),
    .west_req_ready(west_req_ready),
    .west_req_hart(west_req_hart),
    .west_req_store(west_req_store),
    .west_req_addr(west_req_addr),
    .west_req_data(west_req_data),
    .west_req_strb(west_req_strb),
    .west_credit(west_credit),
    .east_grant_valid(east_grant_valid),
    .east_grant_hart(east_grant_hart),
    .east_load_valid(east_load_valid),
    .east_load_hart(east_load_hart),
    .east_load_data(east_load_data),
    .north_tick(north_tick),
    .north_overrun(north_overrun),
    .north_error(north_error),
    .north_scan_mode(north_scan_mode),
    .north_scan_en(north_scan_en),
    .north_scan_in(north_scan_in),
    .north_scan_out(north_scan_out),
    .south_ring_in_valid(south_ring_in_valid),
    .south_ring_in_data(south_ring_in_data),
    .south_ring_out_valid(south_ring_out_valid),
    .south_ring_out_data(south_ring_out_data)
  );

  // clocks
  initial begin
    #(POWER_UP_TIME);
    forever begin
      clk = 1'b0;
      #(CORE_PERIOD / 2);
      clk = 1'b1;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(POWER_UP_TIME + RING_PHASE);
    forever begin
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
    end
  end

  // check state
  int queue_rows = 3;
  int errors = 0;
  int core_cycle = 0;
  int ring_cycle = 0;
  bit core_in_reset = 0;
  bit core_released = 0;
  bit ring_in_reset = 0;
  bit ring_released = 0;
  bit core_done = 0;
  bit ring_done = 0;
  int first_ready = -1;
  int credit_pulses [4];

  string failed_names [32];
  int failed_counts [32];
  string failed_last [32];
  int failed_kinds = 0;

  // every failure is counted, and the first few of each output are listed
  task automatic fail(input string domain, input int cycle, input string name, input string message);
    int slot;
    slot = failed_kinds;
    for (int kind = 0; kind < failed_kinds; kind++)
      if (failed_names[kind] == name)
        slot = kind;
    if (slot == failed_kinds) begin
      failed_names[slot] = name;
      failed_counts[slot] = 0;
      failed_kinds++;
    end
    failed_counts[slot]++;
    failed_last[slot] = $sformatf("%0.2f ns %s cycle %0d", $realtime, domain, cycle);
    errors++;
    if (failed_counts[slot] <= REPORT_LIMIT)
      $display("FAIL %s: %s", failed_last[slot], message);
  endtask

  function automatic string unknown_bits(input logic [255:0] value);
    string list;
    int count;
    list = "";
    count = 0;
    for (int index = 0; index < 256; index++)
      if ($isunknown(value[index])) begin
        if (count < 8)
          list = {list, $sformatf(" %0d", index)};
        count++;
      end
    if (count > 8)
      list = {list, $sformatf(" and %0d more", count - 8)};
    return {"unknown at bits", list};
  endfunction

  task automatic expect_known(input string domain, input int cycle, input string name, input logic [255:0] value);
    if ($isunknown(value))
      fail(domain, cycle, name, $sformatf("%s = 'h%0h, %s", name, value, unknown_bits(value)));
  endtask

  task automatic expect_value(input string domain, input int cycle, input string name, input logic [255:0] value, input logic [255:0] expected);
    if ($isunknown(value))
      fail(domain, cycle, name, $sformatf("%s = 'h%0h, %s", name, value, unknown_bits(value)));
    else if (value !== expected)
      fail(domain, cycle, name, $sformatf("%s = 'h%0h, expected 'h%0h", name, value, expected));
  endtask

  // core outputs, sampled mid-cycle
  string core_phase;
  string ring_phase;

  always @(negedge clk) begin
    core_phase = core_in_reset ? "core reset" : "after core reset";
    if (core_in_reset || core_released) begin
      if (core_in_reset && core_cycle >= SETTLE_CYCLES) begin
        expect_value(core_phase, core_cycle, "west_req_ready", west_req_ready, 0);
        expect_value(core_phase, core_cycle, "west_credit", west_credit, 0);
      end

      if (core_released) begin
        expect_known(core_phase, core_cycle, "west_req_ready", west_req_ready);
        if (west_req_ready === 1'b1 && first_ready < 0)
          first_ready = core_cycle;
        if (first_ready >= 0 && west_req_ready === 1'b0)
          fail(core_phase, core_cycle, "west_req_ready", "west_req_ready fell after the reset ended");
        if (first_ready < 0 || core_cycle - first_ready >= queue_rows)
          expect_value(core_phase, core_cycle, "west_credit", west_credit, 0);
        else
          expect_value(core_phase, core_cycle, "west_credit", west_credit, 4'b1111);
        for (int hart = 0; hart < 4; hart++)
          if (west_credit[hart] === 1'b1)
            credit_pulses[hart]++;
      end

      if (core_released || core_cycle >= SETTLE_CYCLES) begin
        expect_value(core_phase, core_cycle, "east_grant_valid", east_grant_valid, 0);
        expect_value(core_phase, core_cycle, "east_grant_hart", east_grant_hart, 0);
        expect_value(core_phase, core_cycle, "east_load_valid", east_load_valid, 0);
        expect_value(core_phase, core_cycle, "east_load_hart", east_load_hart, 0);
        expect_value(core_phase, core_cycle, "east_load_data", east_load_data, 0);
        expect_value(core_phase, core_cycle, "north_overrun", north_overrun, 0);
        expect_value(core_phase, core_cycle, "north_error", north_error, 0);
        expect_known(core_phase, core_cycle, "north_scan_out", north_scan_out);
      end
    end
  end

  // ring outputs, sampled mid-cycle
  always @(negedge ring_clk) begin
    ring_phase = ring_in_reset ? "ring reset" : "after ring reset";
    if ((ring_in_reset && ring_cycle >= SETTLE_CYCLES) || ring_released) begin
      expect_value(ring_phase, ring_cycle, "south_ring_out_valid", south_ring_out_valid, 0);
      if (south_ring_out_valid === 1'b1)
        expect_known(ring_phase, ring_cycle, "south_ring_out_data", south_ring_out_data);
    end
  end

  // core reset and window
  initial begin
    void'($value$plusargs("queue_rows=%d", queue_rows));
    foreach (credit_pulses[hart])
      credit_pulses[hart] = 0;
    #(POWER_UP_TIME);

    // the board drives the controls, but every data input stays unknown
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    north_scan_mode = 1'b0;
    north_scan_en = 1'b0;
    north_tick = 1'b0;
    west_req_valid = 1'b0;
    south_ring_in_valid = 1'b0;
    west_req_hart = 'x;
    west_req_store = 1'bx;
    west_req_addr = 'x;
    west_req_data = 'x;
    west_req_strb = 'x;
    north_scan_in = 'x;
    south_ring_in_data = 'x;
    core_in_reset = 1;

    repeat (RESET_CYCLES) begin
      @(posedge clk);
      core_cycle++;
    end

    // release between edges, away from the ring release
    #3.1;
    rst_n = 1'b1;
    core_in_reset = 0;
    core_released = 1;
    core_cycle = 0;
    $display("core reset released at %0.2f ns", $realtime);
    repeat (CORE_WINDOW) begin
      @(posedge clk);
      core_cycle++;
    end
    @(negedge clk);
    core_done = 1;
  end

  // ring reset and window
  initial begin
    #(POWER_UP_TIME);
    ring_in_reset = 1;
    repeat (RING_RESET_CYCLES) begin
      @(posedge ring_clk);
      ring_cycle++;
    end
    #11.3;
    ring_rst_n = 1'b1;
    ring_in_reset = 0;
    ring_released = 1;
    ring_cycle = 0;
    $display("ring reset released at %0.2f ns", $realtime);
    repeat (RING_WINDOW) begin
      @(posedge ring_clk);
      ring_cycle++;
    end
    @(negedge ring_clk);
    ring_done = 1;
  end

  // verdict
  initial begin
    wait (core_done && ring_done);
    if (first_ready < 0)
      fail("after core reset", core_cycle, "west_req_ready", "west_req_ready never rose");
    for (int hart = 0; hart < 4; hart++)
      if (credit_pulses[hart] != queue_rows)
        fail("after core reset", core_cycle, "west_credit", $sformatf("hart %0d got %0d credit pulses, expected %0d", hart, credit_pulses[hart], queue_rows));
    $display("window: %0d core cycles after the core reset release, %0d ring cycles after the ring reset release", CORE_WINDOW, RING_WINDOW);
    $display("west_req_ready first high in core cycle %0d, credit pulses per hart %0d %0d %0d %0d",
             first_ready, credit_pulses[0], credit_pulses[1], credit_pulses[2], credit_pulses[3]);
    for (int kind = 0; kind < failed_kinds; kind++)
      $display("failing samples of %s: %0d, the last at %s", failed_names[kind], failed_counts[kind], failed_last[kind]);
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d failures", errors);
    $fatal(1, "four-state check failed");
  end

  initial begin
    #(100_000);
    $fatal(1, "FOUR-STATE FAIL: watchdog expired");
  end

endmodule
