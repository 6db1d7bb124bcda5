--- a/rtl/apb_if.sv
+++ b/rtl/apb_if.sv
@@ -41,6 +41,8 @@
   logic        ready_q;
   logic        reset_answer;
   logic        answered;
+  logic [2:0]  notice_history;
+  logic        late_refusal;
 
   // port input registers
   always_ff @(posedge clk) begin
@@ -73,6 +75,17 @@
 
   assign core_reset_seen = core_reset_sync;
 
+  // An access set up while this side is in reset starts at its access phase,
+  // two edges after the reset ends, and the core may have cleared its notice
+  // by then. Such an access is refused when the notice was seen at any of the
+  // three edges before, and the history has no reset, so that it runs through
+  // this side's own reset.
+  always_ff @(posedge clk) begin
+    notice_history <= {notice_history[1:0], core_reset_sync};
+  end
+
+  assign late_refusal = start & enable_q & (|notice_history);
+
   // An access starts at its setup phase, or at its access phase when the
   // setup phase fell in the reset. The access phase of an answered transfer is
   // still seen in the input registers for two edges, so it is marked finished.
@@ -127,7 +140,7 @@
         reg_wdata <= wdata_q;
       end
 
-      if (open && core_reset_sync && !reg_req) begin
+      if (open && (core_reset_sync || late_refusal) && !reg_req) begin
         busy <= 1'b0;
         reg_req <= 1'b0;
         finished <= 1'b1;
