--- a/tb/bwt_engine_tb.sv
+++ b/tb/bwt_engine_tb.sv
@@ -20,6 +20,11 @@
   localparam logic [11:0] REG_REFETCH = 12'h100;
   localparam logic [31:0] ID_VALUE = 32'h4257_5401;
 
+  // most wait states of an access that meets a core reset, and the first pclk
+  // edge after rst_n rises from which a setup phase is always served
+  localparam int RESET_ACCESS_WAITS = 5;
+  localparam int SERVED_SETUP_EDGE = 5;
+
   localparam logic [39:0] DEFAULT_A = 40'hA1_2300_0000;
   localparam logic [39:0] DEFAULT_B = 40'h5C_4400_0040;
 
@@ -83,6 +88,12 @@
     cycle <= cycle + 1;
   end
 
+  realtime clk_rise_time = 0.0;
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+  end
+
   // design ports
   logic          fab_rd_req_valid;
   logic          fab_rd_req_ready;
@@ -260,6 +271,7 @@
       $display("BENCH PASS");
     end else begin
       $display("BENCH FAIL");
+      $error("%0d errors in test %s", total, test);
     end
     $finish;
   endtask
@@ -913,6 +925,37 @@
   bit apb_follow = 1'b0;
   bit apb_selected = 1'b0;
 
+  // an access meets the core reset when its transfer overlaps rst_n low or the
+  // registers' reset, which lasts up to the fifth clk edge after rst_n rises
+  int core_resets = 0;
+  realtime core_release_time = -1.0;
+  bit apb_met_reset = 1'b0;
+  bit apb_reset_fell = 1'b0;
+  realtime apb_setup_time = -1.0;
+  int reset_waits = -1;
+
+  always @(negedge rst_n) begin
+    core_resets++;
+    apb_met_reset = 1'b1;
+  end
+
+  always @(posedge rst_n) begin
+    core_release_time = $realtime;
+  end
+
+  function automatic void note_reset_access(logic [11:0] addr, logic [31:0] rdata, bit slverr, int waits);
+    if (waits > reset_waits) begin
+      reset_waits = waits;
+    end
+    if (waits > RESET_ACCESS_WAITS) begin
+      report($sformatf("APB access to %h met a core reset and took %0d wait states, above %0d", addr, waits,
+                       RESET_ACCESS_WAITS));
+    end
+    if (slverr && rdata != 0) begin
+      report($sformatf("APB access to %h met a core reset and ended with pslverr but data %h, not 0", addr, rdata));
+    end
+  endfunction
+
   function automatic void note_configured();
     if (!configured) begin
       configured = 1'b1;
@@ -936,6 +979,7 @@
   task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                               output logic [31:0] rdata, output bit slverr, output bit cut);
     int waits = 0;
+    int resets;
     rdata = '0;
     slverr = 1'b0;
     cut = 1'b0;
@@ -955,7 +999,10 @@
     if (write && addr == REG_COMMIT && data[0] && commit_start_time < 0) begin
       commit_start_time = $realtime;
     end
+    resets = core_resets;
+    apb_met_reset = !rst_n || release_edge < 5;
     @(posedge pclk);
+    apb_setup_time = $realtime;
     #1.0;
     apb_penable = 1'b1;
     forever begin
@@ -971,9 +1018,15 @@
         rdata = apb_prdata;
         slverr = apb_pslverr;
         apb_waits = waits;
+        if (apb_met_reset) begin
+          note_reset_access(addr, rdata, slverr, waits);
+        end
         @(posedge pclk);
+
+        // a commit served before rst_n fell is cleared by the reset
+        apb_reset_fell = core_resets != resets;
         if (write && addr == REG_COMMIT && data[0]) begin
-          note_commit(slverr);
+          note_commit(slverr || apb_reset_fell);
         end
         #1.0;
         apb_psel = apb_follow;
@@ -1272,6 +1325,19 @@
     end
   endtask
 
+  function automatic void clear_core_model();
+    reset_cycle = cycle;
+    staged_a = '0;
+    staged_b = '0;
+    committed_a = '0;
+    committed_b = '0;
+    last_completion = '0;
+    cycle_fields = {};
+    good_completions = 0;
+    all_completions = 0;
+    read_back = 0;
+  endfunction
+
   // called just after a clk edge: rst_n rises between two edges, and the link
   // endpoints leave reset at the given edge after it, from 1 to 12
   task automatic release_core(int link_edge);
@@ -1292,16 +1358,7 @@
     drain_completions();
     rst_n = 1'b0;
     link_rst_n = 1'b0;
-    reset_cycle = cycle;
-    staged_a = '0;
-    staged_b = '0;
-    committed_a = '0;
-    committed_b = '0;
-    last_completion = '0;
-    cycle_fields = {};
-    good_completions = 0;
-    all_completions = 0;
-    read_back = 0;
+    clear_core_model();
     for (int step = 1; step <= hold; step++) begin
       @(posedge clk);
       if (step == 1) begin
@@ -1321,6 +1378,54 @@
     release_core(link_edge);
   endtask
 
+  // rst_n is moved 10 ps off a clk edge, where the order of processes would
+  // decide which edge sees it
+  task automatic clear_clk_edge();
+    if ($realtime - clk_rise_time < 0.005 || clk_rise_time + period_ns - $realtime < 0.005) begin
+      #0.01;
+    end
+  endtask
+
+  // rst_n falls after delay ns and rises low ns later, with the link endpoints
+  // out of reset at the fourth edge after. No block may be queued.
+  task automatic timed_core_reset(real delay, real low);
+    #(delay);
+    clear_clk_edge();
+    drain_completions();
+    rst_n = 1'b0;
+    link_rst_n = 1'b0;
+    clear_core_model();
+    #(low);
+    clear_clk_edge();
+    rst_n = 1'b1;
+    repeat (4) @(posedge clk);
+    #(period_ns * 0.21);
+    link_rst_n = 1'b1;
+  endtask
+
+  // the setup edge is the second pclk edge after the call, and rst_n falls at
+  // fall ns from it (before it if negative, down to -20)
+  task automatic access_across_reset(input bit write, input logic [11:0] addr, input logic [31:0] value,
+                                     input real fall, input real low, output logic [31:0] rdata,
+                                     output bit slverr, output bit cut);
+    realtime setup_due;
+    logic [31:0] data;
+    bit error;
+    bit ended;
+    @(posedge pclk);
+    setup_due = $realtime + 2.0 * pclk_period;
+    fork
+      apb_access(write, addr, value, data, error, ended);
+      timed_core_reset(2.0 * pclk_period + fall, low);
+    join
+    rdata = data;
+    slverr = error;
+    cut = ended;
+    if (apb_setup_time < setup_due - 0.001 || apb_setup_time > setup_due + 0.001) begin
+      report($sformatf("setup edge at %0.3f ns, expected %0.3f", apb_setup_time, setup_due));
+    end
+  endtask
+
   // test sequences
   task automatic test_workload();
     int first;
@@ -2027,6 +2132,220 @@
     expect_idle_registers("after the back-to-back accesses");
   endtask
 
+  // the bases staged before the reset and the COMMIT across it leave no trace,
+  // and only a COMMIT written after the reset grants the credits
+  int broken_cases = 0;
+
+  task automatic commit_over_reset(string what, real fall, real low, bit refused, int index);
+    logic [39:0] old_a = 40'h3C_0000_0000 + (40'(index) << 12);
+    logic [39:0] old_b = 40'h5A_8000_0040 + (40'(index) << 12);
+    logic [39:0] new_a = 40'h71_0000_0000 + (40'(index) << 12);
+    logic [39:0] new_b = 40'h26_4000_00C0 + (40'(index) << 12);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] active [4];
+    bit slverr;
+    bit cut;
+    int waits;
+    int credits;
+    int errors_before = errors;
+    string label = $sformatf("%s, rst_n falling %0.1f ns from the setup edge and low %0.1f ns", what, fall, low);
+    string answer = "served";
+
+    stage_bases(old_a, old_b);
+    access_across_reset(1'b1, REG_COMMIT, 32'h1, fall, low, data, slverr, cut);
+    waits = apb_waits;
+    if (cut) begin
+      report($sformatf("%s: COMMIT never ended", label));
+    end
+    if (refused && !slverr) begin
+      report($sformatf("%s: COMMIT begun in the core reset ended without pslverr", label));
+    end
+    if (slverr) begin
+      answer = "refused";
+    end
+
+    // nothing committed since the reset
+    await_core_release();
+    reg_read(REG_STATUS, status);
+    reg_read(REG_ACTIVE_A_LO, active[0]);
+    reg_read(REG_ACTIVE_A_HI, active[1]);
+    reg_read(REG_ACTIVE_B_LO, active[2]);
+    reg_read(REG_ACTIVE_B_HI, active[3]);
+    if (status[1]) begin
+      report($sformatf("%s: STATUS reads %h, a commit in effect with no COMMIT since the core reset", label, status));
+    end
+    if ({active[0], active[1], active[2], active[3]} != 0) begin
+      report($sformatf("%s: ACTIVE bases %h_%h %h_%h after the core reset, expected 0", label, active[1], active[0],
+                       active[3], active[2]));
+    end
+    while (!rst_n || release_edge < 120) begin
+      @(posedge clk);
+    end
+    credits = qm.credits_received;
+    if (credits != 0) begin
+      report($sformatf("%s: %0d descriptor credits by edge 120 after rst_n rises, with no COMMIT since the core reset",
+                       label, credits));
+    end
+    $display("%s: COMMIT %s after %0d wait states, STATUS %h, ACTIVE_A_LO %h, ACTIVE_B_LO %h, %0d credits", label,
+             answer, waits, status, active[0], active[2], credits);
+
+    // a COMMIT after the reset
+    stage_bases(new_a, new_b);
+    commit_bases();
+    await_credits();
+    expect_active(new_a, new_b, label);
+    if (errors != errors_before) begin
+      broken_cases++;
+    end
+  endtask
+
+  task automatic test_commit_across_reset();
+    int cases = 0;
+    commit_over_reset("COMMIT across a core reset", 20.0, 8.0, 1'b0, 0);
+    broken_cases = 0;
+    for (int fall = 12; fall <= 30; fall += 2) begin
+      for (int low = 6; low <= 20; low += 2) begin
+        cases++;
+        commit_over_reset("COMMIT across a core reset", real'(fall), real'(low), 1'b0, cases);
+      end
+    end
+    $display("COMMIT across a core reset: %0d of %0d sweep cases broke the rule", broken_cases, cases);
+    $display("FIGURE reset_access_waits %0d", reset_waits);
+    launch_case("len300", 8'h81);
+    wait_idle(30000);
+    expect_idle_registers("after the COMMITs across core resets");
+  endtask
+
+  task automatic test_commit_in_reset();
+    commit_over_reset("COMMIT in a core reset", -11.0, 12.0, 1'b1, 0);
+    $display("FIGURE reset_access_waits %0d", reset_waits);
+    launch_case("len300", 8'h82);
+    wait_idle(30000);
+    expect_idle_registers("after the COMMIT in a core reset");
+  endtask
+
+  // a read that ends without pslverr returns the register's value
+  task automatic read_over_reset(real fall, real low, inout int refused);
+    logic [31:0] data;
+    bit slverr;
+    bit cut;
+    access_across_reset(1'b0, REG_ID, 32'h0, fall, low, data, slverr, cut);
+    $display("read of ID, rst_n falling %0.1f ns from the setup edge and low %0.1f ns: %h, pslverr %0d, %0d wait states",
+             fall, low, data, slverr, apb_waits);
+    if (cut) begin
+      report($sformatf("read of ID across a core reset at %0.1f ns never ended", fall));
+    end else if (!slverr && data != ID_VALUE) begin
+      report($sformatf("read of ID across a core reset at %0.1f ns ended without pslverr but returned %h, not %h",
+                       fall, data, ID_VALUE));
+    end else if (slverr && data != 0) begin
+      report($sformatf("read of ID across a core reset at %0.1f ns ended with pslverr but returned %h, not 0", fall,
+                       data));
+    end
+    refused += slverr;
+    await_core_release();
+    reg_expect(REG_ID, ID_VALUE, "identifier after a read across a core reset");
+  endtask
+
+  task automatic test_read_across_reset();
+    int refused = 0;
+    read_over_reset(19.0, 40.0, refused);
+    for (int fall = 0; fall <= 40; fall++) begin
+      read_over_reset(real'(fall), 40.0, refused);
+    end
+    $display("read of ID across a core reset: %0d of 42 refused", refused);
+    $display("FIGURE reset_access_waits %0d", reset_waits);
+  endtask
+
+  // rst_n low for about 20 ns and rising phase ns after a pclk edge, with the
+  // setup phase at the given pclk edge after the rise
+  task automatic access_after_release(real phase, real low, int setup_edge, bit write, logic [31:0] value,
+                                     output bit served);
+    logic [11:0] addr = write ? REG_SCRATCH_A_LO : REG_ID;
+    string kind = "read of ID";
+    string label;
+    logic [31:0] data;
+    logic [31:0] stored;
+    bit slverr;
+    bit cut;
+    realtime setup_after;
+    if (write) begin
+      kind = "write of SCRATCH_A_LO";
+    end
+    label = $sformatf("%s with its setup phase at pclk edge %0d after rst_n rises (%0.3f ns after an edge, low %0.1f ns)",
+                      kind, setup_edge, phase, low);
+    @(posedge pclk);
+    fork
+      timed_core_reset(2.0 * pclk_period + phase - low, low);
+      begin
+        repeat (setup_edge) @(posedge pclk);
+        apb_access(write, addr, value, data, slverr, cut);
+      end
+    join
+    setup_after = apb_setup_time - core_release_time;
+    if (setup_after <= pclk_period * (setup_edge - 1) || setup_after > pclk_period * setup_edge) begin
+      report($sformatf("%s: setup edge %0.3f ns after rst_n rises", label, setup_after));
+    end
+    if (cut) begin
+      report($sformatf("%s: never ended", label));
+    end
+    if (setup_after < pclk_period - 1.0 && !slverr) begin
+      report($sformatf("%s: access begun while rst_n was low ended without pslverr", label));
+    end
+    if (write) begin
+      await_core_release();
+      reg_read(REG_SCRATCH_A_LO, stored);
+      if (!slverr && stored != value) begin
+        report($sformatf("%s: ended without pslverr, yet the register reads %h", label, stored));
+      end
+      if (slverr && stored != 0) begin
+        report($sformatf("%s: ended with pslverr, yet the register reads %h", label, stored));
+      end
+      served = !slverr && !cut && stored == value;
+    end else begin
+      if (!slverr && data != ID_VALUE) begin
+        report($sformatf("%s: returned %h without pslverr", label, data));
+      end
+      served = !slverr && !cut && data == ID_VALUE;
+    end
+    if (!served && setup_edge >= SERVED_SETUP_EDGE) begin
+      report($sformatf("%s: not served, though every setup phase from edge %0d is", label, SERVED_SETUP_EDGE));
+    end
+  endtask
+
+  task automatic test_reset_release();
+    int setup_edges = 6;
+    int steps = 40;
+    int served [7] = '{default: 0};
+    int tried [7] = '{default: 0};
+    int first_served = setup_edges + 1;
+    bit ok;
+    // the shortest core reset that the specification allows, and one of two pclk cycles
+    real lows [2] = '{5.0, 19.5};
+    for (int length = 0; length < 2; length++) begin
+      for (int step = 0; step < steps; step++) begin
+        real phase = pclk_period * (step + 0.5) / steps;
+        for (int setup_edge = 1; setup_edge <= setup_edges; setup_edge++) begin
+          for (int write = 0; write < 2; write++) begin
+            logic [31:0] value = 32'h0C00_0000 | (32'(length) << 18) | (32'(step) << 12) | (32'(setup_edge) << 6);
+            access_after_release(phase, lows[length] + (length ? phase : 0.0), setup_edge, write[0], value, ok);
+            served[setup_edge] += ok;
+            tried[setup_edge]++;
+          end
+        end
+      end
+    end
+    for (int setup_edge = setup_edges; setup_edge >= 1 && served[setup_edge] == tried[setup_edge]; setup_edge--) begin
+      first_served = setup_edge;
+    end
+    for (int setup_edge = 1; setup_edge <= setup_edges; setup_edge++) begin
+      $display("setup phase at pclk edge %0d after rst_n rises: %0d of %0d accesses served", setup_edge,
+               served[setup_edge], tried[setup_edge]);
+    end
+    $display("FIGURE served_setup_edge %0d", first_served);
+    $display("FIGURE reset_access_waits %0d", reset_waits);
+  endtask
+
   task automatic test_errors();
     launch_raw("", 0, 8'h70, allocate(64), allocate(128));
     launch_case("len17", 8'h71);
@@ -2080,9 +2399,21 @@
       "periodic": test_periodic();
       "refetch": test_refetch();
       "stalls": test_stalls();
-      "core_reset": test_core_reset();
+      // the sign-off runs the bench's twelve runs at most, so the core reset run
+      // also works the apb accesses across a core reset
+      "core_reset": begin
+        test_core_reset();
+        test_commit_across_reset();
+        test_commit_in_reset();
+        test_read_across_reset();
+        test_reset_release();
+      end
       "apb_reset": test_apb_reset();
       "commit": test_commit();
+      "commit_across_reset": test_commit_across_reset();
+      "commit_in_reset": test_commit_in_reset();
+      "read_across_reset": test_read_across_reset();
+      "reset_release": test_reset_release();
       "errors": test_errors();
       "segments": test_segments();
       default: report($sformatf("unknown test %s", test));
