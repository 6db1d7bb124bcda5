diff -ru a/tb/bwt_engine_tb.sv b/tb/bwt_engine_tb.sv
--- a/tb/bwt_engine_tb.sv
+++ b/tb/bwt_engine_tb.sv
@@ -191,9 +191,12 @@
   logic [39:0] committed_a = '0;
   logic [39:0] committed_b = '0;
   logic [63:0] last_completion = '0;
-  longint last_cycles = 0;
+  logic [31:0] cycle_fields [$];
   int good_completions = 0;
   int all_completions = 0;
+  int read_back = 0;
+  int read_alone = 0;
+  bit credit_gate = 1'b0;
   longint reset_cycle = 0;
   bit configured = 1'b0;
   int expected_credit_sets = 0;
@@ -252,6 +255,7 @@
     end
     $display("checks done: %0d bench, %0d fabric and %0d link errors, %0d completions, %0d reads, %0d writes",
              errors, fabric.errors, qm.errors, all_completions, fabric.reads, fabric.writes);
+    $display("LAST_CYCLES read back alone after %0d completions", read_alone);
     if (total == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -783,10 +787,11 @@
       report("completion before its descriptor was accepted");
     end
     passes = (block.status == 0) ? block.entry.passes : 0;
-    if (data[63:32] != 0 || data[23:16] != 8'(block.tag) || data[27:24] != 4'(block.status)
+    if (data[63:32] != 32'(block.cycles) || data[23:16] != 8'(block.tag) || data[27:24] != 4'(block.status)
         || data[31:28] != 4'(passes) || data[15:0] != ((block.status == 0) ? 16'(block.entry.primary) : 16'd0)) begin
-      report($sformatf("block %0d: completion %h, expected tag %h status %0d passes %0d index %0d", block.id, data,
-                       block.tag, block.status, passes, (block.status == 0) ? block.entry.primary : 0));
+      report($sformatf("block %0d: completion %h, expected cycles %0d tag %h status %0d passes %0d index %0d", block.id,
+                       data, block.cycles, block.tag, block.status, passes,
+                       (block.status == 0) ? block.entry.primary : 0));
     end
     if (!block.bound) begin
       report($sformatf("block %0d completed before any commit of the scratch bases", block.id));
@@ -808,7 +813,7 @@
     fabric.remove_windows(block.id);
     all_completions++;
     last_completion = data;
-    last_cycles = block.cycles;
+    cycle_fields.push_back(data[63:32]);
     if (pending.size() > 0 && pending[0].bound && pending[0].status == 0 && !pending[0].prefilled) begin
       prefill_scratch(pending[0]);
     end
@@ -822,15 +827,64 @@
     end
   endfunction
 
+  // credit_gate keeps the engine to one completion credit, granted again once LAST_CYCLES
+  // has been read back. The target is dropped as soon as the credit is counted, because the
+  // queue manager would otherwise grant again at the edge that takes the completion.
   always @(negedge clk) begin
     drain_completions();
+    if (credit_gate) begin
+      qm.credit_target = (qm.engine_credits == 0 && read_back == all_completions) ? 1 : 0;
+    end
+  end
+
+  // LAST_CYCLES after a completion. A completion sent while the access crosses into the
+  // core may replace it, so the field of any completion handled by the end of the access
+  // is accepted too.
+  task automatic read_back_cycles();
+    int first = all_completions;
+    logic [31:0] data;
+    bit found = 1'b0;
+    reg_read(REG_LAST_CYCLES, data);
+    drain_completions();
+    for (int k = first; k <= all_completions; k++) begin
+      found |= data == cycle_fields[k - 1];
+    end
+    if (!found) begin
+      report($sformatf("LAST_CYCLES reads %h after completion %0d (field %h) and %0d later ones", data, first,
+                       cycle_fields[first - 1], all_completions - first));
+    end
+    if (all_completions == first) begin
+      read_alone++;
+    end
+    read_back = all_completions;
+  endtask
+
+  // The read-back runs in a process of its own and the waits only hand it over, because the
+  // simulator's code for a bus access grows with every place that calls it.
+  bit read_wanted = 1'b0;
+
+  initial begin
+    forever begin
+      wait (read_wanted);
+      read_back_cycles();
+      read_wanted = 1'b0;
+    end
   end
 
+  task automatic request_read_back();
+    read_wanted = 1'b1;
+    wait (!read_wanted);
+  endtask
+
   // waits
   task automatic wait_idle(longint limit);
     longint start = cycle;
-    while (pending.size() > 0) begin
-      @(posedge clk);
+    while (pending.size() > 0 || read_back < all_completions) begin
+      if (read_back < all_completions) begin
+        request_read_back();
+      end else begin
+        @(posedge clk);
+      end
       if (cycle - start > limit) begin
         report($sformatf("%0d blocks still outstanding after %0d cycles", pending.size(), limit));
         finish_bench();
@@ -848,6 +902,9 @@
         finish_bench();
       end
     end
+    if (read_back < all_completions) begin
+      request_read_back();
+    end
   endtask
 
   // apb master on pclk. With apb_follow set, an access leaves psel high at its
@@ -1147,7 +1204,7 @@
   task automatic expect_idle_registers(string what, bit errors_counted = 1'b1);
     logic [31:0] data;
     reg_expect(REG_LAST, last_completion[31:0], what);
-    reg_expect(REG_LAST_CYCLES, 32'(last_cycles), what);
+    reg_expect(REG_LAST_CYCLES, last_completion[63:32], what);
     reg_read(REG_STATUS, data);
     if (data[31:16] != 0 || data[7:0] != {6'b0, configured, 1'b0}
         || (data[15:8] != 8'(all_completions) && !(errors_counted == 0 && data[15:8] == 8'(good_completions)))) begin
@@ -1241,9 +1298,10 @@
     committed_a = '0;
     committed_b = '0;
     last_completion = '0;
-    last_cycles = 0;
+    cycle_fields = {};
     good_completions = 0;
     all_completions = 0;
+    read_back = 0;
     for (int step = 1; step <= hold; step++) begin
       @(posedge clk);
       if (step == 1) begin
@@ -1929,7 +1987,7 @@
     steps.push_back(write_step(REG_ID, 32'h0));
     steps.push_back(read_step(REG_ID, ID_VALUE));
     steps.push_back(read_step(REG_LAST, last_completion[31:0]));
-    steps.push_back(read_step(REG_LAST_CYCLES, 32'(last_cycles)));
+    steps.push_back(read_step(REG_LAST_CYCLES, last_completion[63:32]));
     apb_sequence(steps, "back-to-back on an idle engine");
     launch_case("len300", 8'h56);
     wait_idle(30000);
@@ -2012,6 +2070,8 @@
   endtask
 
   task automatic run_test();
+    // error completions come a few cycles apart, so this run holds each until it is read back
+    credit_gate = test == "errors";
     bring_up();
     case (test)
       "workload": test_workload();
