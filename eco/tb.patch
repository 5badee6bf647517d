--- a/tb/vma_tb.sv
+++ b/tb/vma_tb.sv
@@ -12,6 +12,8 @@
   real   ring_period_ns = 40.0;
   real   ring_phase_ns = 3.0;
   string test_name = "workload";
+  string current_test = "";
+  string revision = "base";
   int    seed = 1;
 
   // clocks
@@ -2061,6 +2063,442 @@
       ring_expect(8'h5C, 16'd0);
     endtask
 
+    // every test of a run after the first starts from a reset of both domains, with the
+    // logs cleared, as the first starts after start()
+    task restart();
+      wait_idle();
+      tick_request = 1'b0;
+      rst_request = 1'b0;
+      ring_rst_request = 1'b0;
+      step(7);
+      ring_step(2);
+      rst_request = 1'b1;
+      ring_rst_request = 1'b1;
+      while (!ref_west_req_ready)
+        step();
+      ring_step(4);
+      step();
+      grant_log.delete();
+      load_log.delete();
+      for (int h = 0; h < 4; h++) begin
+        credit_log[h].delete();
+        sent_log[h].delete();
+        row_queue[h].delete();
+      end
+      ring_rx.delete();
+      design_ring_rx.delete();
+      design_ring_log.delete();
+      ring_expected.delete();
+      last_hart = 3;
+      safety_first = 1'b0;
+    endtask
+
+    // late change
+
+    function bit eco_revision();
+      if (!model.eco)
+        fail($sformatf("test %s is written for the ECO revision and needs +revision=eco", current_test));
+      return model.eco;
+    endfunction
+
+    task wait_slot(int slot);
+      while (current_slot() != slot)
+        step();
+    endtask
+
+    function Row single_row(int hart, bit store, int lane, logic [11:0] address, logic [31:0] value = 32'd0);
+      Row r = new(hart, store);
+      r.set(lane, address, value);
+      return r;
+    endfunction
+
+    function bit lane_noticed(int lane, longint at);
+      foreach (grant_log[k])
+        if (grant_log[k].lane == lane && grant_log[k].cycle == at)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function bit lane_loaded(int lane, longint at);
+      foreach (load_log[k])
+        if (load_log[k].lane == lane && load_log[k].cycle == at)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    // notice and data of one load, with its data word
+    function void expect_load(string what, int hart, int lane, longint after, longint grant, logic [31:0] value);
+      int k = load_index(hart, lane, after);
+      expect_equal({what, " notice"}, grant + 1, notice_cycle(hart, lane, after));
+      if (k < 0)
+        fail({what, " returned nothing"});
+      else begin
+        expect_equal({what, " data cycle"}, grant + 4, load_log[k].cycle);
+        if (load_log[k].data != value)
+          fail($sformatf("%s data expected %08h seen %08h", what, value, load_log[k].data));
+      end
+    endfunction
+
+    // hart 3 writes the word first, so that old and new data differ
+    task preset_word(logic [11:0] address, logic [31:0] value);
+      longint sent;
+      send_row(single_row(3, 1'b1, 0, address, value), sent);
+      wait_idle();
+    endtask
+
+    task default_table(int budget);
+      for (int s = 0; s < 32; s++)
+        ring_write(8'(s), 16'(4 + s % 4));
+      ring_write(8'h40, 16'(budget));
+      commit_and_wait();
+    endtask
+
+    // A load and a store of different harts meet on one word in one cycle. Hart 0's
+    // load waits at slot 2 and meets hart 2's store in slot 4: it is withheld, its lane
+    // stays idle, and it is granted in slot 8 with the stored word.
+    task run_mailbox();
+      localparam logic [11:0] WORD = {9'h0A5, 3'd3};
+      longint load_sent, store_sent, grant;
+      Row r;
+
+      if (!eco_revision())
+        return;
+      preset_word(WORD, 32'h0000_0D0D);
+
+      // safety load against a best-effort store
+      wait_slot(1);
+      send_row(single_row(0, 1'b0, 2, WORD), load_sent);
+      send_row(single_row(2, 1'b1, 6, WORD, 32'hA11C_E001), store_sent);
+      grant = store_sent + 2;
+      wait_idle();
+      expect_equal("store row right behind the load row", load_sent + 1, store_sent);
+      expect_equal("slot of the meeting", 4, slot_log[grant]);
+      if (lane_noticed(2, grant + 1) || lane_loaded(2, grant + 4))
+        fail("lane 2 used in the cycle of the withheld load");
+      expect_load("withheld safety load", 0, 2, load_sent, grant + 4, 32'hA11C_E001);
+      expect_equal("store credit after its grant", 1, credits_between(2, grant + 1, grant + 1));
+      expect_equal("load credit after its late grant", 1, credits_between(0, grant + 5, grant + 5));
+
+      // stores to the same row in another bank and to another row in the bank
+      wait_slot(1);
+      send_row(single_row(0, 1'b0, 2, WORD), load_sent);
+      r = make_row(2, 1'b1);
+      r.set(6, {WORD[11:3], 3'd4}, 32'h0B0B_0004);
+      r.set(5, {WORD[11:3] + 9'd1, WORD[2:0]}, 32'h0B0B_0003);
+      send_row(r, store_sent);
+      grant = store_sent + 2;
+      wait_idle();
+      expect_load("load beside stores to other words", 0, 2, load_sent, grant, 32'hA11C_E001);
+
+      // best-effort load against a safety store in the safety hart's slot
+      wait_slot(1);
+      send_row(single_row(0, 1'b1, 1, WORD, 32'h5AFE_0003), store_sent);
+      send_row(single_row(2, 1'b0, 4, WORD), load_sent);
+      grant = load_sent + 2;
+      wait_idle();
+      expect_equal("slot of the meeting", 4, slot_log[grant]);
+      expect_load("best-effort load withheld by a safety store", 2, 4, load_sent, grant + 1, 32'h5AFE_0003);
+      if (lane_noticed(4, grant + 1))
+        fail("lane 4 used in the cycle of the withheld load");
+    endtask
+
+    // Hart 0 owns only slot 5 with a budget of 1 and polls a mailbox word every other
+    // frame. Hart 2 stores that word from a 32-cycle loop whose store reaches slot 5 in
+    // every frame. A load that meets the store is withheld once and granted in the next
+    // frame's slot 5. The mark then stays set through the next poll, whose load is granted
+    // in its own frame, and is cleared in the first slot 5 without a load of hart 0. Hart
+    // 2's store waits for slot 6 in every slot 5 with the mark set.
+    task run_mailbox_retry();
+      localparam logic [11:0] WORD = {9'h1C2, 3'd5};
+      localparam int FRAMES = 8;
+      longint first_frame;
+      int stores_sent;
+      logic [15:0] overrun;
+
+      if (!eco_revision())
+        return;
+      for (int s = 0; s < 32; s++)
+        ring_write(8'(s), (s == 5) ? 16'd4 : 16'd0);
+      ring_write(8'h40, 16'd1);
+      commit_and_wait();
+      ring_write(8'h58, 16'd40);
+      preset_word(WORD, 32'h0000_F0F0);
+
+      wait_slot(0);
+      first_frame = cycle;
+      for (int f = 0; f < FRAMES; f++)
+        for (int s = 0; s < 32; s++) begin
+          if (s == 1 && f % 2 == 0)
+            push_row(single_row(0, 1'b0, 4, WORD));
+          if (s == 3)
+            push_row(single_row(2, 1'b1, 1, WORD, 32'hF000_0000 + 32'(f)));
+          if (s == 12)
+            push_row(unit_row(2, 1'b1, 12'h600 + 12'(8 * f), 32'(f)));
+          if (s == 20)
+            push_row(unit_row(2, 1'b0, 12'h600));
+          step();
+        end
+      wait_idle();
+
+      stores_sent = 0;
+      foreach (sent_log[2][k])
+        if (sent_log[2][k] >= first_frame)
+          stores_sent++;
+      expect_equal("hart 2 rows sent", 3 * FRAMES, stores_sent);
+      expect_equal("hart 2 credits returned", 3 * FRAMES, credits_between(2, first_frame, cycle));
+      expect_equal("hart 0 credits returned", FRAMES / 2, credits_between(0, first_frame, cycle));
+      for (int f = 0; f < FRAMES; f++) begin
+        automatic longint frame = first_frame + 32 * f;
+        expect_equal($sformatf("frame %0d store sent in slot 3", f), frame + 3, sent_log[2][3 * f]);
+        if (f % 2 == 0)
+          expect_equal($sformatf("frame %0d load sent in slot 1", f), frame + 1, sent_log[0][f / 2]);
+        case (f % 4)
+          0: begin
+            expect_equal($sformatf("frame %0d hart 0 notices", f), 0, notices_between(0, frame, frame + 31));
+            expect_equal($sformatf("frame %0d store credit", f), 1, credits_between(2, frame + 6, frame + 6));
+          end
+          1: begin
+            expect_equal($sformatf("frame %0d hart 0 notices", f), 1, notices_between(0, frame, frame + 31));
+            expect_load($sformatf("withheld load of frame %0d", f - 1), 0, 4, frame - 32, frame + 5,
+                        32'hF000_0000 + 32'(f - 1));
+          end
+          2: begin
+            expect_equal($sformatf("frame %0d hart 0 notices", f), 1, notices_between(0, frame, frame + 31));
+            expect_load($sformatf("load of frame %0d under the mark", f), 0, 4, frame, frame + 5,
+                        32'hF000_0000 + 32'(f - 1));
+          end
+          default:
+            expect_equal($sformatf("frame %0d hart 0 notices", f), 0, notices_between(0, frame, frame + 31));
+        endcase
+        if (f % 4 != 0) begin
+          expect_equal($sformatf("frame %0d store kept out of slot 5", f), 0, credits_between(2, frame + 6, frame + 6));
+          expect_equal($sformatf("frame %0d store credit", f), 1, credits_between(2, frame + 7, frame + 7));
+        end
+      end
+
+      // a withheld load waits for its slot and one frame, 40 cycles, and the last load 8
+      ring_expect(8'h50, 16'd8);
+      ring_expect(8'h54, 16'd40);
+      ring_read(8'h5C, overrun);
+      expect_equal("hart 0 overrun at a limit of 40", 0, overrun[0]);
+    endtask
+
+    // Both harts of a slot owned by hart 2 are best-effort. Hart 1 holds bank 6's load
+    // port in slot 5, so hart 2's load meets hart 3's store in slot 6, and hart 3's second
+    // store in slot 7. A best-effort load has no retry mark, so it is withheld twice.
+    task run_best_effort_collision();
+      localparam logic [11:0] WORD = {9'h0C4, 3'd6};
+      longint first, load_sent;
+      Row r;
+
+      if (!eco_revision())
+        return;
+      preset_word(WORD, 32'h0000_0E0E);
+      wait_slot(2);
+      first = cycle;
+      push_row(single_row(1, 1'b0, 1, {9'h0D0, 3'd6}));
+      step();
+      push_row(single_row(2, 1'b0, 0, WORD));
+      step();
+      push_row(single_row(3, 1'b1, 5, WORD, 32'h0BE0_0001));
+      step();
+      push_row(single_row(3, 1'b1, 5, WORD, 32'h0BE0_0002));
+      step();
+      wait_idle();
+      expect_equal("hart 1 row sent", first, sent_log[1][0]);
+      expect_equal("hart 2 row sent", first + 1, sent_log[2][0]);
+      load_sent = sent_log[2][0];
+      expect_equal("first hart 3 store sent", first + 2, sent_log[3][1]);
+      expect_equal("second hart 3 store sent", first + 3, sent_log[3][2]);
+      expect_equal("hart 1 holds the bank in slot 5", first + 4, notice_cycle(1, 1, first));
+      expect_equal("slot of the first meeting", 6, slot_log[first + 4]);
+      if (lane_noticed(0, first + 5) || lane_noticed(0, first + 6))
+        fail("lane 0 used in a cycle of the withheld load");
+      expect_load("best-effort load withheld twice", 2, 0, load_sent, first + 6, 32'h0BE0_0002);
+      expect_equal("first store credit", 1, credits_between(3, first + 5, first + 5));
+      expect_equal("second store credit", 1, credits_between(3, first + 6, first + 6));
+    endtask
+
+    // A withheld load is no grant for the round-robin order and the budget counter.
+    task run_withheld_budget();
+      localparam logic [11:0] WORD = {9'h0E4, 3'd2};
+      localparam logic [11:0] OTHER = {9'h0E5, 3'd2};
+      longint first, frame;
+      Row r;
+
+      if (!eco_revision())
+        return;
+
+      // Round robin: only slots 7 and 8 are used, by hart 1, and hart 2 leads the
+      // best-effort order after the reset. Hart 2's load waits behind hart 1's in slots 7
+      // and 8 and meets hart 3's store in slot 9. Without a swap hart 2 stays first in
+      // slot 10 and takes lane 0 ahead of hart 3's waiting load.
+      preset_word(WORD, 32'h0000_0B0B);
+      for (int s = 0; s < 32; s++)
+        ring_write(8'(s), (s == 7 || s == 8) ? 16'd5 : 16'd0);
+      commit_and_wait();
+      wait_slot(4);
+      first = cycle;
+      r = make_row(1, 1'b0);
+      r.set(1, {9'h0E0, 3'd2});
+      r.set(2, {9'h0E1, 3'd2});
+      push_row(r);
+      step();
+      push_row(single_row(2, 1'b0, 0, WORD));
+      step();
+      push_row(single_row(3, 1'b0, 0, {9'h0E2, 3'd7}));
+      step();
+      push_row(single_row(3, 1'b1, 5, WORD, 32'h0A0B_0C0D));
+      step();
+      wait_idle();
+      expect_equal("hart 1 row sent", first, sent_log[1][0]);
+      expect_equal("hart 2 row sent", first + 1, sent_log[2][0]);
+      expect_equal("hart 3 load row sent", first + 2, sent_log[3][1]);
+      expect_equal("hart 3 store row sent", first + 3, sent_log[3][2]);
+      expect_equal("hart 1 lane 1 in slot 7", first + 4, notice_cycle(1, 1, first));
+      expect_equal("hart 1 lane 2 in slot 8", first + 5, notice_cycle(1, 2, first));
+      // hart 3's rows retire in order, both after its load in slot 11
+      expect_equal("hart 3 credits before its load", 0, credits_between(3, first + 4, first + 7));
+      expect_equal("hart 3 credits after its load", 2, credits_between(3, first + 8, first + 9));
+      expect_load("withheld load, still first in slot 10", 2, 0, first, first + 6, 32'h0A0B_0C0D);
+      expect_equal("hart 3 load behind it in slot 11", first + 8, notice_cycle(3, 0, first));
+
+      // Budget 2 for hart 0. Its first row waits from slot 29 and is withheld in slot 0,
+      // which costs nothing, so the rows take slots 4 and 8 and the third the next frame.
+      default_table(2);
+      preset_word(WORD, 32'h0000_0B0B);
+      wait_slot(27);
+      frame = cycle + 5;
+      push_row(single_row(0, 1'b0, 0, WORD));
+      step();
+      push_row(single_row(0, 1'b0, 0, {9'h0F0, 3'd2}));
+      step();
+      push_row(single_row(0, 1'b0, 0, {9'h0F1, 3'd2}));
+      step();
+      push_row(single_row(2, 1'b1, 3, WORD, 32'h00B0_0001));
+      step();
+      wait_idle();
+      expect_equal("store reaches slot 0", 0, slot_log[frame]);
+      expect_load("withheld row", 0, 0, frame - 5, frame + 4, 32'h00B0_0001);
+      expect_equal("second row in slot 8", frame + 9, notice_cycle(0, 0, frame + 5));
+      expect_equal("third row in the next frame", frame + 33, notice_cycle(0, 0, frame + 9));
+
+      // The same with a second element granted beside the withheld one, which costs one,
+      // so the second row waits for the next frame.
+      wait_slot(27);
+      frame = cycle + 5;
+      r = make_row(0, 1'b0);
+      r.set(0, WORD);
+      r.set(1, {9'h0F2, 3'd4});
+      push_row(r);
+      step();
+      push_row(single_row(0, 1'b0, 0, {9'h0F3, 3'd2}));
+      step(2);
+      push_row(single_row(2, 1'b1, 3, WORD, 32'h00B0_0002));
+      step();
+      wait_idle();
+      expect_equal("store reaches slot 0", 0, slot_log[frame]);
+      expect_equal("lane 1 granted beside the withheld load", frame + 1, notice_cycle(0, 1, frame - 5));
+      expect_load("withheld element", 0, 0, frame - 5, frame + 4, 32'h00B0_0002);
+      expect_equal("second row in the next frame", frame + 33, notice_cycle(0, 0, frame + 5));
+    endtask
+
+    // East-edge cycles around a withheld load. Hart 0's row has lanes 0 and 1 on other
+    // banks, lane 3 on the mailbox word and lane 5 on the same bank. Lanes 0 and 1 leave
+    // on time, lane 3 is withheld in slot 4 with bank 6's load port left idle, and lanes
+    // 3 and 5 follow in slots 8 and 12.
+    task run_withheld_latency();
+      localparam logic [11:0] WORD = {9'h0F6, 3'd6};
+      longint load_sent, store_sent, grant, sent;
+      logic [15:0] overrun;
+      Row r;
+
+      if (!eco_revision())
+        return;
+      preset_word(WORD, 32'h0000_6666);
+      preset_word({9'h0F7, 3'd6}, 32'h0000_7777);
+      ring_write(8'h58, 16'd14);
+
+      // an uncontended load row keeps its six cycles
+      send_row(unit_row(2, 1'b0, 12'h1E8), sent);
+      wait_idle();
+      check_row_latency(2, sent, 6, "uncontended load row");
+
+      wait_slot(1);
+      r = make_row(0, 1'b0);
+      r.set(0, {9'h0F6, 3'd0});
+      r.set(1, {9'h0F6, 3'd1});
+      r.set(3, WORD);
+      r.set(5, {9'h0F7, 3'd6});
+      send_row(r, load_sent);
+      send_row(single_row(2, 1'b1, 7, WORD, 32'h00EA_5701), store_sent);
+      grant = store_sent + 2;
+      wait_idle();
+      expect_equal("slot of the meeting", 4, slot_log[grant]);
+      expect_equal("lane 0 notice", grant + 1, notice_cycle(0, 0, load_sent));
+      expect_equal("lane 1 notice", grant + 1, notice_cycle(0, 1, load_sent));
+      for (int l = 0; l < 2; l++) begin
+        automatic int k = load_index(0, l, load_sent);
+        if (k < 0)
+          fail($sformatf("lane %0d returned nothing", l));
+        else
+          expect_equal($sformatf("lane %0d data cycle", l), grant + 4, load_log[k].cycle);
+      end
+      if (lane_noticed(3, grant + 1) || lane_loaded(3, grant + 4) || lane_noticed(5, grant + 1))
+        fail("lane 3 or 5 used in the cycle of the withheld load");
+      expect_load("withheld lane 3", 0, 3, load_sent, grant + 4, 32'h00EA_5701);
+      expect_load("lane 5 behind it", 0, 5, load_sent, grant + 8, 32'h0000_7777);
+
+      // the row completes in slot 12, 11 cycles after it was sent
+      ring_expect(8'h50, 16'd15);
+      ring_read(8'h5C, overrun);
+      expect_equal("hart 0 overrun above a limit of 14", 1, overrun[0]);
+      expect_equal("north_overrun of hart 0", 1, dut_north_overrun[0]);
+    endtask
+
+    // Hart 0's mailbox load on lane 7 is withheld in slot 8 while lane 5 still holds
+    // an older row. In slot 12 the load on lane 5 of its own row, to the same bank, is the
+    // older candidate and takes the port. The mark stays set because the mailbox load
+    // still waits, so hart 2's second store is kept out of slot 16 and the mailbox load is
+    // granted there, withheld once.
+    task run_retry_older_load();
+      localparam logic [11:0] WORD = {9'h122, 3'd3};
+      longint first, grant;
+      Row r;
+
+      if (!eco_revision())
+        return;
+      preset_word(WORD, 32'h0000_1221);
+      wait_slot(4);
+      first = cycle;
+      push_row(single_row(0, 1'b0, 5, {9'h120, 3'd1}));
+      step();
+      r = make_row(0, 1'b0);
+      r.set(5, {9'h121, 3'd3});
+      r.set(7, WORD);
+      push_row(r);
+      step();
+      push_row(single_row(2, 1'b1, 2, WORD, 32'h0122_0001));
+      step(8);
+      push_row(single_row(2, 1'b1, 2, WORD, 32'h0122_0002));
+      step();
+      wait_idle();
+      grant = first + 4;
+      expect_equal("slot of the meeting", 8, slot_log[grant]);
+      expect_equal("second store sent", grant + 6, sent_log[2][1]);
+      expect_equal("first store credit", 1, credits_between(2, grant + 1, grant + 1));
+      expect_equal("lane 5 of the first row", grant + 1, notice_cycle(0, 5, first));
+      if (lane_noticed(7, grant + 1))
+        fail("lane 7 used in the cycle of the withheld load");
+      expect_equal("older load on lane 5 in slot 12", grant + 5, notice_cycle(0, 5, grant + 1));
+      if (lane_noticed(7, grant + 5))
+        fail("lane 7 granted beside the older load of its bank");
+      expect_equal("slot of the mailbox grant", 16, slot_log[grant + 8]);
+      expect_load("mailbox load withheld once", 0, 7, first, grant + 8, 32'h0122_0001);
+      expect_equal("second store kept out of slot 16", 0, credits_between(2, grant + 9, grant + 9));
+      expect_equal("second store in slot 17", 1, credits_between(2, grant + 10, grant + 10));
+    endtask
+
   endclass
 
   Bench bench = new;
@@ -2234,9 +2672,11 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("revision=%s", revision));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    $display("test %s seed %0d clk %0.2f ns ring_clk %0.2f ns", test_name, seed, period_ns, ring_period_ns);
+    $display("test %s revision %s seed %0d clk %0.2f ns ring_clk %0.2f ns", test_name, revision, seed, period_ns,
+             ring_period_ns);
   end
 
   initial begin
@@ -2246,26 +2686,56 @@
     $finish;
   end
 
+  // +test= takes one name or several separated by commas
+  function automatic void split_tests(string list, ref string names [$]);
+    int start = 0;
+    for (int k = 0; k <= list.len(); k++)
+      if (k == list.len() || list[k] == ",") begin
+        names.push_back(list.substr(start, k - 1));
+        start = k + 1;
+      end
+  endfunction
+
   initial begin
+    string tests [$];
     #0.1;
+    split_tests(test_name, tests);
     bench.start();
-    case (test_name)
-      "workload":    bench.run_workload();
-      "single_hart": bench.run_single_hart();
-      "conflict":    bench.run_conflict();
-      "ordering":    bench.run_ordering();
-      "slots":       bench.run_slots();
-      "lanes":       bench.run_lanes();
-      "tick":        bench.run_tick();
-      "ring":        bench.run_ring();
-      "core_reset":  bench.run_core_reset();
-      "ring_reset":  bench.run_ring_reset();
-      "no_credit":   bench.run_no_credit();
-      "random":      bench.run_random();
-      default:       bench.fail($sformatf("unknown test %s", test_name));
-    endcase
+    if (revision != "base" && revision != "eco")
+      bench.fail($sformatf("unknown revision %s", revision));
+    if (model.eco != (revision == "eco"))
+      bench.fail("the model runs another revision than the bench");
+    foreach (tests[t]) begin
+      current_test = tests[t];
+      if (t > 0)
+        bench.restart();
+      case (current_test)
+        "workload":              bench.run_workload();
+        "single_hart":           bench.run_single_hart();
+        "conflict":              bench.run_conflict();
+        "ordering":              bench.run_ordering();
+        "slots":                 bench.run_slots();
+        "lanes":                 bench.run_lanes();
+        "tick":                  bench.run_tick();
+        "ring":                  bench.run_ring();
+        "core_reset":            bench.run_core_reset();
+        "ring_reset":            bench.run_ring_reset();
+        "no_credit":             bench.run_no_credit();
+        "random":                bench.run_random();
+        "mailbox":               bench.run_mailbox();
+        "mailbox_retry":         bench.run_mailbox_retry();
+        "best_effort_collision": bench.run_best_effort_collision();
+        "withheld_budget":       bench.run_withheld_budget();
+        "withheld_latency":      bench.run_withheld_latency();
+        "retry_older_load":      bench.run_retry_older_load();
+        default:                 bench.fail($sformatf("unknown test %s", current_test));
+      endcase
+    end
     bench.step(20);
     bench.ring_step(4);
+    if (model.eco)
+      $display("ECO revision: %0d loads withheld, %0d best-effort stores kept out by a retry mark",
+               model.withheld_loads, model.kept_out_stores);
     $display("run %s: %0d comparisons, %0d mismatches, %0d failed checks, %0d rows, %0d cycles",
              test_name, comparisons, mismatches, failures, transfers, cycle);
     if (mismatches == 0 && failures == 0 && comparisons > 0)
