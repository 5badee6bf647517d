--- a/rtl/vma.sv
+++ b/rtl/vma.sv
@@ -183,6 +183,8 @@
     .load_banks(load_banks),
     .store_lanes(store_lanes),
     .lane_older(lane_older),
+    .store_row(store_row),
+    .load_row(load_row),
     .store_grant(store_grant),
     .load_ready(load_ready),
     .store_win(store_win),
--- a/rtl/vma_slot_arb.sv
+++ b/rtl/vma_slot_arb.sv
@@ -12,6 +12,8 @@
   input  logic [255:0] load_banks,
   input  logic [255:0] store_lanes,
   input  logic [255:0] lane_older,
+  input  logic [71:0]  store_row,
+  input  logic [71:0]  load_row,
   output logic [31:0]  store_grant,
   output logic [31:0]  load_ready,
   (* keep *)
@@ -56,6 +58,10 @@
   logic [31:0] load_candidate;
   logic [31:0] store_first;
   logic [7:0]  load_offered;
+  logic [7:0]  row_match;
+  logic [7:0]  load_allowed;
+  logic [15:0] retry_mark;
+  logic [7:0]  store_barred;
 
   logic [3:0]  store_granted;
   logic [3:0]  load_granted;
@@ -240,14 +246,23 @@
   end
 
   // Each store winner, bank b of hart h at [4*b + h], is driven by a kit
-  // buffer that every consumer reads, the ports included. The late change
-  // replaces the buffers of harts 2 and 3 with gates that bar the bank, and
-  // buf_4 has the footprint of that gate, so the swap moves no cell.
+  // cell that every consumer reads, the ports included. The winners of
+  // harts 2 and 3 are forced low in a barred bank, which is the same as
+  // keeping their stores out of the order, because the safety harts' winners
+  // never depend on them.
   for (genvar index = 0; index < 32; index++) begin : store_point
-    sky130_fd_sc_hd__buf_4 store_win_buffer (
-      .A(store_first[index]),
-      .X(store_win[index])
-    );
+    if (index % 4 < 2) begin : safety
+      sky130_fd_sc_hd__buf_4 store_win_buffer (
+        .A(store_first[index]),
+        .X(store_win[index])
+      );
+    end else begin : best_effort
+      sky130_fd_sc_hd__and2b_1 store_win_gate (
+        .A_N(store_barred[index/4]),
+        .B(store_first[index]),
+        .X(store_win[index])
+      );
+    end
   end
 
   always_comb begin
@@ -270,9 +285,51 @@
     end
   end
 
+  // same-row withhold
+  // A load that meets the bank's granted store on one row is withheld for
+  // this cycle and stays at its lane head, so it reads the word after the write.
+  // The compare and the gate are the kit cells that the ECO places. As plain
+  // logic they were mapped together with the address selection, and
+  // resynthesis rebuilt about 4,800 of the base's cells around them.
+  for (genvar bank = 0; bank < 8; bank++) begin : compare
+    logic [8:0] bit_match;
+    logic [2:0] group_miss;
+
+    for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : row_bit
+      sky130_fd_sc_hd__xnor2_1 bit_compare (
+        .A(store_row[9*bank + bit_index]),
+        .B(load_row[9*bank + bit_index]),
+        .Y(bit_match[bit_index])
+      );
+    end
+
+    for (genvar group = 0; group < 3; group++) begin : row_group
+      sky130_fd_sc_hd__nand3_1 group_compare (
+        .A(bit_match[3*group]),
+        .B(bit_match[3*group + 1]),
+        .C(bit_match[3*group + 2]),
+        .Y(group_miss[group])
+      );
+    end
+
+    sky130_fd_sc_hd__nor3_1 row_compare (
+      .A(group_miss[0]),
+      .B(group_miss[1]),
+      .C(group_miss[2]),
+      .Y(row_match[bank])
+    );
+
+    sky130_fd_sc_hd__a21boi_0 withhold_gate (
+      .A1(store_commit[bank]),
+      .A2(row_match[bank]),
+      .B1_N(load_offered[bank]),
+      .Y(load_allowed[bank])
+    );
+  end
+
   for (genvar bank = 0; bank < 8; bank++) begin : commit
     sky130_fd_sc_hd__buf_4 load_commit_buffer (
-      .A(load_offered[bank]),
+      .A(load_allowed[bank]),
       .X(load_commit[bank])
     );
   end
@@ -311,6 +368,33 @@
     end
   end
 
+  // retry marks, bank b of safety hart h at [8*h + b]
+  // A mark changes only in cycles that its hart leads. While it is set, the
+  // best-effort stores are kept out of the bank, so a safety hart's load is
+  // withheld at most once. The mark is kept while the hart still has a load
+  // for the bank, because an older load of the hart can take the port first.
+  // In a led cycle the hart's load candidate wins the bank's load port, so the
+  // candidate stands for the winner in the set term.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      retry_mark <= '0;
+    end else begin
+      for (int hart = 0; hart < 2; hart++) begin
+        for (int bank = 0; bank < 8; bank++) begin
+          if (lead[hart])
+            retry_mark[8*hart + bank] <= (store_commit[bank] && row_match[bank] && load_candidate[8*hart + bank])
+                                         || (retry_mark[8*hart + bank] && load_candidate[8*hart + bank]);
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int bank = 0; bank < 8; bank++) begin
+      store_barred[bank] = (lead[0] && retry_mark[bank]) || (lead[1] && retry_mark[8 + bank]);
+    end
+  end
+
   // safety budgets and best-effort order
   assign charge = lead & hart_granted[1:0];
   assign swap = round_robin ? hart_granted[3] : hart_granted[2];
