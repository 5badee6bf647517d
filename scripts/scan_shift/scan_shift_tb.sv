`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 50.0;
  localparam real RING_PHASE = 10.0;
  localparam int CHAINS = 9;
  localparam int RING_CHAIN = 8;
  localparam int MARGIN = 64;
  localparam logic [31:0] MARKER = 32'hB38F_0E5D;
  localparam int MISMATCH_LIMIT = 4;

  // test mode, resets held inactive, functional inputs quiet
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         north_scan_mode = 1'b1;
  logic         north_scan_en = 1'b1;
  logic [8:0]   north_scan_in = '0;
  wire  [8:0]   north_scan_out;

  wire          west_req_ready;
  wire [3:0]    west_credit;
  wire [7:0]    east_grant_valid;
  wire [15:0]   east_grant_hart;
  wire [7:0]    east_load_valid;
  wire [15:0]   east_load_hart;
  wire [255:0]  east_load_data;
  wire [3:0]    north_overrun;
  wire          north_error;
  wire          south_ring_out_valid;
  wire [31:0]   south_ring_out_data;

  vma dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .west_req_valid(1'b0),
    .west_req_ready(west_req_ready),
    .west_req_hart(2'd0),
    .west_req_store(1'b0),
    .west_req_addr(96'd0),
    .west_req_data(256'd0),
    .west_req_strb(32'd0),
    .west_credit(west_credit),
    .east_grant_valid(east_grant_valid),
    .east_grant_hart(east_grant_hart),
    .east_load_valid(east_load_valid),
    .east_load_hart(east_load_hart),
    .east_load_data(east_load_data),
    .north_tick(1'b0),
    .north_overrun(north_overrun),
    .north_error(north_error),
    .north_scan_mode(north_scan_mode),
    .north_scan_en(north_scan_en),
    .north_scan_in(north_scan_in),
    .north_scan_out(north_scan_out),
    .south_ring_in_valid(1'b0),
    .south_ring_in_data(32'd0),
    .south_ring_out_valid(south_ring_out_valid),
    .south_ring_out_data(south_ring_out_data)
  );

  // chain lengths from the chain report
  int length [CHAINS];
  int longest = 0;
  int flush_cycles;
  int pattern_cycles;
  int total_cycles;
  bit lengths_read = 0;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] record [];

  initial begin
    logic [31:0] lfsr;
    logic [CHAINS-1:0] word;
    int value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1)
        $fatal(1, "SCAN FAIL: no length for chain %0d", chain);
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end

    // flush with zeros, then the marker and a pseudo-random sequence, then zeros
    flush_cycles = longest + MARGIN;
    pattern_cycles = longest + MARGIN;
    total_cycles = flush_cycles + pattern_cycles + longest + MARGIN;
    pattern = new[pattern_cycles];
    record = new[total_cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      // each chain has its own sequence, so a swapped or shorted pair of chains fails
      lfsr = 32'h1D87_2A63 ^ (32'h9E37_79B9 * (chain + 1));
      for (int bit_index = 0; bit_index < pattern_cycles; bit_index++) begin
        word = pattern[bit_index];
        if (bit_index < 32) begin
          word[chain] = MARKER[31 - bit_index];
        end else begin
          word[chain] = lfsr[31];
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        end
        pattern[bit_index] = word;
      end
    end
    $display("shift %0d cycles: %0d flush, %0d pattern, %0d drain", total_cycles, flush_cycles,
             pattern_cycles, total_cycles - flush_cycles - pattern_cycles);
    lengths_read = 1;
  end

  // icarus selects no bit of a dynamic array's element by a variable index, so whole words are read
  function automatic logic pattern_bit(input int chain, input int index);
    logic [CHAINS-1:0] word;
    word = pattern[index];
    return word[chain];
  endfunction

  function automatic logic recorded_bit(input int chain, input int cycle);
    logic [CHAINS-1:0] word;
    word = record[cycle];
    return word[chain];
  endfunction

  function automatic logic stream_bit(input int chain, input int cycle);
    if (cycle >= flush_cycles && cycle < flush_cycles + pattern_cycles)
      return pattern_bit(chain, cycle - flush_cycles);
    return 1'b0;
  endfunction

  // clocks, both at the shift period
  initial begin
    wait (lengths_read);
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    wait (lengths_read);
    #(RING_PHASE);
    forever begin
      #(PERIOD / 2) ring_clk = 1'b1;
      #(PERIOD / 2) ring_clk = 1'b0;
    end
  end

  // each chain's output is recorded, and its next input bit applied, at the falling edge
  int core_cycle = 0;
  int ring_cycle = 0;
  logic [CHAINS-1:0] core_word;
  logic [CHAINS-1:0] ring_word;

  always @(negedge clk) begin
    if (core_cycle < total_cycles) begin
      core_word = record[core_cycle];
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain != RING_CHAIN) begin
          core_word[chain] = north_scan_out[chain];
          north_scan_in[chain] = stream_bit(chain, core_cycle);
        end
      record[core_cycle] = core_word;
      core_cycle++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle < total_cycles) begin
      ring_word = record[ring_cycle];
      ring_word[RING_CHAIN] = north_scan_out[RING_CHAIN];
      north_scan_in[RING_CHAIN] = stream_bit(RING_CHAIN, ring_cycle);
      record[ring_cycle] = ring_word;
      ring_cycle++;
    end
  end

  // the pattern's first bit at the output gives the length, and then every bit after the
  // chain's own length must repeat the input exactly
  function automatic int measured_length(input int chain);
    bit found;
    for (int delay = 1; delay + flush_cycles + pattern_cycles <= total_cycles; delay++) begin
      found = 1;
      for (int bit_index = 0; bit_index < pattern_cycles && found; bit_index++)
        if (recorded_bit(chain, flush_cycles + delay + bit_index) !== pattern_bit(chain, bit_index))
          found = 0;
      if (found)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    int failures;
    int measured;
    int mismatches;
    string clock_name;

    wait (lengths_read);
    wait (core_cycle == total_cycles && ring_cycle == total_cycles);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      clock_name = chain == RING_CHAIN ? "ring_clk" : "clk";
      measured = measured_length(chain);
      mismatches = 0;
      for (int cycle = length[chain]; cycle < total_cycles; cycle++)
        if (recorded_bit(chain, cycle) !== stream_bit(chain, cycle - length[chain])) begin
          if (mismatches < MISMATCH_LIMIT)
            $display("chain %0d shift cycle %0d: scan out %b, expected %b (input of cycle %0d)", chain, cycle,
                     recorded_bit(chain, cycle), stream_bit(chain, cycle - length[chain]), cycle - length[chain]);
          mismatches++;
        end
      if (measured == length[chain] && mismatches == 0) begin
        $display("chain %0d clock %s length %0d measured %0d PASS", chain, clock_name, length[chain], measured);
      end else begin
        failures++;
        if (measured < 0)
          $display("chain %0d clock %s length %0d measured none (pattern not seen) FAIL, %0d bits differ",
                   chain, clock_name, length[chain], mismatches);
        else
          $display("chain %0d clock %s length %0d measured %0d FAIL, %0d bits differ",
                   chain, clock_name, length[chain], measured, mismatches);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $fatal(1, "scan shift check failed");
  end

endmodule
