diff -ru a/rtl/engine_control.sv b/rtl/engine_control.sv
--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -313,10 +313,28 @@
 
   // completion
   logic [INDEX_BITS-1:0] index;
+  logic [31:0]           count_stamp;
+  logic [31:0]           block_cycles;
 
   assign index = status == '0 ? writer_index : '0;
   assign cmpl_in_valid = state == COMPLETE;
-  assign cmpl_in_word = {32'd0, 1'b0, passes, status, block_tag, index};
+  assign cmpl_in_word = {block_cycles, 1'b0, passes, status, block_tag, index};
+
+  // The subtraction and the wire to the completion register at the north edge do not fit in one
+  // cycle, so the count is registered here. Its stamp is one below block_stamp to make up for the
+  // register, and both stamps are loaded as the descriptor is taken, so the count is right in every
+  // cycle after the check.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count_stamp <= '0;
+      block_cycles <= '0;
+    end else begin
+      if (state == IDLE && desc_present) begin
+        count_stamp <= desc_stamp - 32'd3;
+      end
+      block_cycles <= cycle_count - count_stamp;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
