--- a/rtl/apb_if.sv
+++ b/rtl/apb_if.sv
@@ -13,8 +13,9 @@
   output logic        apb_pready,
   output logic        apb_pslverr,
 
-  // core reset, asynchronous to clk
+  // core reset notice, asynchronous to clk, and its synchronized copy returned
   input  logic        core_reset_active,
+  output logic        core_reset_seen,
 
   // handshake with the register block
   output logic        reg_req,
@@ -70,6 +71,8 @@
     .data_out (core_reset_sync)
   );
 
+  assign core_reset_seen = core_reset_sync;
+
   // An access starts at its setup phase, or at its access phase when the
   // setup phase fell in the reset. The access phase of an answered transfer is
   // still seen in the input registers for two edges, so it is marked finished.
@@ -83,8 +86,12 @@
   assign reset_answer = apb_psel & ~apb_penable & core_reset_sync;
 
   // four-phase handshake
-  // The request is raised only while the acknowledge is seen low, and the core
-  // never raises the acknowledge while the request is low. A presetn drops the
+  // The request is raised only while the acknowledge is seen low. Only the
+  // acknowledge or a presetn drops a raised request, because the core may serve
+  // it at any time, and the access ends with the core's answer. The core
+  // refuses requests from its reset until this side has seen the reset, and
+  // holds the acknowledge high meanwhile. An access whose request is not yet
+  // raised when the reset is seen is answered here with an error. A presetn drops the
   // request and holds it low for at least three edges, while the core drops its
   // acknowledge within five core cycles, so waiting for a low acknowledge
   // leaves both sides idle before the next access. The core takes the held
@@ -120,7 +127,7 @@
         reg_wdata <= wdata_q;
       end
 
-      if (open && core_reset_sync) begin
+      if (open && core_reset_sync && !reg_req) begin
         busy <= 1'b0;
         reg_req <= 1'b0;
         finished <= 1'b1;
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -11,6 +11,10 @@
   output logic [31:0]                       reg_rdata,
   output logic                              reg_error,
 
+  // core reset notice to the bus interface, and its copy returned from there
+  output logic                              reset_notice,
+  input  logic                              reset_seen,
+
   // committed scratch bases
   output logic [39:0]                       cfg_scratch_a,
   output logic [39:0]                       cfg_scratch_b,
@@ -57,6 +61,9 @@
   localparam logic [5:0] REFETCH_PAGE = 6'b000100;
 
   logic                    req_sync;
+  logic                    seen_sync;
+  logic [1:0]              settle;
+  logic                    refuse;
   logic                    access;
   logic                    refetch_hit;
   logic [3:0]              refetch_index;
@@ -81,6 +88,35 @@
     .data_out (req_sync)
   );
 
+  sync_cell u_seen_sync (
+    .clk      (clk),
+    .data_in  (reset_seen),
+    .data_out (seen_sync)
+  );
+
+  // reset notice
+  // A core reset can be shorter than a pclk cycle, so the notice is held until
+  // the bus interface returns it. Requests are refused until then and for two
+  // more edges, since a request raised as the bus interface saw the notice can
+  // reach req_sync an edge after the returned copy.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reset_notice <= 1'b1;
+    end else if (seen_sync) begin
+      reset_notice <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst || reset_notice) begin
+      settle <= '1;
+    end else begin
+      settle <= {settle[0], 1'b0};
+    end
+  end
+
+  assign refuse = rst | reset_notice | settle[1];
+
   // one access per rising request, answered while the acknowledge is high
   assign access = req_sync & ~reg_ack;
   assign write_enable = access & reg_write;
@@ -117,11 +153,16 @@
   end
 
   // handshake and access response
+  // While requests are refused the acknowledge stays high, so no access is
+  // served, and the response reads as an error. An answer given before the
+  // reset is held until its request falls, so that the access ends as served.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      reg_ack <= 1'b0;
-      reg_rdata <= '0;
-      reg_error <= 1'b0;
+    if (refuse) begin
+      reg_ack <= 1'b1;
+      if (!(req_sync && reg_ack)) begin
+        reg_rdata <= '0;
+        reg_error <= 1'b1;
+      end
     end else if (access) begin
       reg_ack <= 1'b1;
       reg_rdata <= read_value;
--- a/rtl/bwt_engine.sv
+++ b/rtl/bwt_engine.sv
@@ -84,6 +84,8 @@
   logic        reg_ack;
   logic [31:0] reg_rdata;
   logic        reg_error;
+  logic        reset_notice;
+  logic        reset_seen;
 
   apb_if u_apb_if (
     .clk               (pclk),
@@ -97,7 +99,8 @@
     .apb_prdata        (apb_prdata),
     .apb_pready        (apb_pready),
     .apb_pslverr       (apb_pslverr),
-    .core_reset_active (rst),
+    .core_reset_active (reset_notice),
+    .core_reset_seen   (reset_seen),
     .reg_req           (reg_req),
     .reg_addr          (reg_addr),
     .reg_write         (reg_write),
@@ -132,6 +135,8 @@
     .reg_ack       (reg_ack),
     .reg_rdata     (reg_rdata),
     .reg_error     (reg_error),
+    .reset_notice  (reset_notice),
+    .reset_seen    (reset_seen),
     .cfg_scratch_a (cfg_scratch_a),
     .cfg_scratch_b (cfg_scratch_b),
     .cfg_configured (cfg_configured),
