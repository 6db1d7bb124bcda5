--- a/tb/bwt_engine_tb.sv
+++ b/tb/bwt_engine_tb.sv
@@ -934,6 +934,11 @@
   realtime apb_setup_time = -1.0;
   int reset_waits = -1;
 
+  // The master judges from where the core stands a cycle before the setup
+  // edge, when it drives the access. A sequence that judges an access from its
+  // setup edge clears this for that access.
+  bit master_reset_check = 1'b1;
+
   always @(negedge rst_n) begin
     core_resets++;
     apb_met_reset = 1'b1;
@@ -1018,7 +1023,7 @@
         rdata = apb_prdata;
         slverr = apb_pslverr;
         apb_waits = waits;
-        if (apb_met_reset) begin
+        if (apb_met_reset && master_reset_check) begin
           note_reset_access(addr, rdata, slverr, waits);
         end
         @(posedge pclk);
@@ -2346,6 +2351,367 @@
     $display("FIGURE reset_access_waits %0d", reset_waits);
   endtask
 
+  // overlapping resets: presetn falls between two pclk edges, rst_n falls just
+  // after it, and rst_n rises around the setup edge of one access or well
+  // before presetn rises
+  localparam real OVERLAP_PRESETN_PHASE = 5.9;
+  localparam real OVERLAP_PRESETN_LOW = 40.0;
+  localparam real OVERLAP_LONG_LOW = 60.0;
+  localparam real OVERLAP_RESET_SKEW = 0.2;
+  localparam int OVERLAP_LAST_EDGE = 8;
+  localparam int OVERLAP_EFFECT_EDGE = 40;
+  localparam real OVERLAP_EDGE_MARGIN = 0.005;
+
+  typedef struct {
+    int sweep;
+    int kind;
+    int setup_edge;
+    real presetn_low;
+    real rise_at;
+    real offset;
+    real release_lead;
+  } overlap_entry;
+
+  string overlap_kinds [3] = '{"COMMIT", "read of ACTIVE_A_LO", "read of unmapped 034"};
+  logic [11:0] overlap_addresses [3] = '{REG_COMMIT, REG_ACTIVE_A_LO, 12'h034};
+  string overlap_rules [8] = '{"met without pslverr", "met beyond 5 wait states", "met or read with an effect",
+                               "pslverr data or read value", "due but not served", "answer against effect",
+                               "bases or credits", "other checks"};
+  string overlap_sweeps [2] = '{"rst_n rising 15 ns before to 25 ns after the setup edge",
+                                "rst_n rising 40 to 10 ns before presetn"};
+
+  // per sweep and setup edge: cases, met, due, refused, served, failed
+  int overlap_counts [2][OVERLAP_LAST_EDGE + 1][6];
+  int overlap_rule_counts [2][OVERLAP_LAST_EDGE + 1][8];
+  int overlap_worst [2][OVERLAP_LAST_EDGE + 1];
+  int overlap_worst_met [2][OVERLAP_LAST_EDGE + 1];
+  bit [7:0] overlap_broken = '0;
+  bit overlap_cases_shown = 1'b0;
+  int overlap_index = 0;
+
+  function automatic void overlap_fail(int rule, string text);
+    overlap_broken[rule] = 1'b1;
+    report(text);
+  endfunction
+
+  // time of the given pclk edge after presetn rises, from the edge before presetn falls
+  function automatic real overlap_setup_at(real presetn_low, int setup_edge);
+    return pclk_period * ($ceil((OVERLAP_PRESETN_PHASE + presetn_low) / pclk_period) + setup_edge - 1);
+  endfunction
+
+  // 1 when the access meets the core reset, 2 when it must be served, 0 when
+  // either answer is allowed. The clk edge at which the core leaves reset is
+  // moved by the margin to both sides, and a class is kept only if both agree,
+  // so that a pclk edge that nearly coincides with it decides nothing.
+  function automatic int overlap_class(realtime setup_time, realtime leave_time, realtime second_before,
+                                       int setup_edge);
+    int met = 0;
+    int due = 0;
+    for (int side = -1; side <= 1; side += 2) begin
+      realtime leave = leave_time + side * OVERLAP_EDGE_MARGIN;
+      int needed = SERVED_SETUP_EDGE;
+      if (setup_time < leave) begin
+        met++;
+      end else begin
+        if (setup_edge <= 4 && leave > second_before) begin
+          needed = SERVED_SETUP_EDGE + 1;
+        end
+        if (setup_edge >= 2 && int'($floor((setup_time - leave) / pclk_period)) + 1 >= needed) begin
+          due++;
+        end
+      end
+    end
+    return (met == 2) ? 1 : (due == 2) ? 2 : 0;
+  endfunction
+
+  task automatic overlap_case(overlap_entry entry);
+    int sweep = entry.sweep;
+    int kind = entry.kind;
+    int setup_edge = entry.setup_edge;
+    real rise_at = entry.rise_at;
+    real offset = entry.offset;
+    logic [39:0] old_a = 40'h3C_1000_0000 + (40'(overlap_index) << 12);
+    logic [39:0] old_b = 40'h5A_8000_0040 + (40'(overlap_index) << 12);
+    logic [39:0] new_a = 40'h71_0000_0080 + (40'(overlap_index) << 12);
+    logic [39:0] new_b = 40'h26_4000_0000 + (40'(overlap_index) << 12);
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] active [2];
+    realtime start;
+    realtime setup_due;
+    realtime second_before;
+    realtime leave_time;
+    bit slverr;
+    bit cut;
+    int waits;
+    int credits;
+    int access_class;
+    int errors_before = errors;
+    string timing;
+    string label;
+    string rules = "";
+
+    overlap_index++;
+    overlap_broken = '0;
+    if (kind == 0) begin
+      apb_follow = 1'b1;
+      reg_write(REG_SCRATCH_A_LO, old_a[31:0]);
+      reg_write(REG_SCRATCH_A_HI, {24'h0, old_a[39:32]});
+      reg_write(REG_SCRATCH_B_LO, old_b[31:0]);
+      apb_follow = 1'b0;
+      reg_write(REG_SCRATCH_B_HI, {24'h0, old_b[39:32]});
+    end
+
+    @(posedge pclk);
+    start = $realtime;
+    setup_due = start + overlap_setup_at(entry.presetn_low, setup_edge);
+    second_before = start + pclk_period * ($floor((OVERLAP_PRESETN_PHASE + entry.presetn_low) / pclk_period) - 1);
+
+    // Where clk stands against pclk drifts during the run, so a case given a
+    // lead has rst_n rise that long before the first clk edge after the setup
+    // edge, and the core leaves reset at that clk edge.
+    if (entry.release_lead > 0.0) begin
+      realtime leave_edge = clk_rise_time;
+      while (leave_edge <= setup_due) begin
+        leave_edge += period_ns;
+      end
+      rise_at = leave_edge - entry.release_lead - start;
+      offset = rise_at + start - setup_due;
+    end
+    master_reset_check = 1'b0;
+    fork
+      begin
+        #(OVERLAP_PRESETN_PHASE);
+        presetn = 1'b0;
+        #(entry.presetn_low);
+        presetn = 1'b1;
+        repeat (setup_edge - 2) @(posedge pclk);
+        apb_access(kind == 0, overlap_addresses[kind], 32'h1, data, slverr, cut);
+      end
+      timed_core_reset(OVERLAP_PRESETN_PHASE + OVERLAP_RESET_SKEW,
+                       rise_at - OVERLAP_PRESETN_PHASE - OVERLAP_RESET_SKEW);
+      begin
+        @(posedge rst_n);
+        repeat (4) @(posedge clk);
+        leave_time = $realtime;
+      end
+    join
+    master_reset_check = 1'b1;
+    waits = apb_waits;
+
+    access_class = overlap_class(apb_setup_time, leave_time, second_before, setup_edge);
+    if (sweep == 0 && offset < 0.0) begin
+      timing = $sformatf("rst_n rising %0.2f ns before the setup edge", -offset);
+    end else if (sweep == 0) begin
+      timing = $sformatf("rst_n rising %0.2f ns after the setup edge", offset);
+    end else begin
+      timing = $sformatf("rst_n rising %0.1f ns before presetn", offset);
+    end
+    label = $sformatf("%s set up at pclk edge %0d after presetn rises, %s, core out of reset %0.3f ns from that edge",
+                      overlap_kinds[kind], setup_edge, timing, leave_time - apb_setup_time);
+
+    // answer
+    if (apb_setup_time < setup_due - 0.001 || apb_setup_time > setup_due + 0.001 || apb_setup_edge != setup_edge) begin
+      overlap_fail(7, $sformatf("%s: setup phase at %0.3f ns, edge %0d, expected %0.3f", label, apb_setup_time,
+                                apb_setup_edge, setup_due));
+    end
+    if (cut) begin
+      overlap_fail(7, $sformatf("%s: never ended", label));
+    end
+    if (access_class == 1) begin
+      if (waits > reset_waits) begin
+        reset_waits = waits;
+      end
+      if (!slverr) begin
+        overlap_fail(0, $sformatf("%s: met the core reset, yet ended without pslverr after %0d wait states", label,
+                                  waits));
+      end
+      if (waits > RESET_ACCESS_WAITS) begin
+        overlap_fail(1, $sformatf("%s: met the core reset and took %0d wait states, above %0d", label, waits,
+                                  RESET_ACCESS_WAITS));
+      end
+    end
+    if (access_class == 2 && slverr && kind != 2) begin
+      overlap_fail(4, $sformatf("%s: due to be served, yet ended with pslverr after %0d wait states", label, waits));
+    end
+    if (slverr && data != 0) begin
+      overlap_fail(3, $sformatf("%s: ended with pslverr and data %h, not 0", label, data));
+    end
+    if (kind == 1 && !slverr && data != 0) begin
+      overlap_fail(3, $sformatf("%s: read %h without pslverr, while the reset leaves 0", label, data));
+    end
+    if (kind == 2 && !slverr) begin
+      overlap_fail(3, $sformatf("%s: ended without pslverr", label));
+    end
+
+    // effect, well after the credits would be due, then a known state for the
+    // next case, all back to back
+    while (!rst_n || release_edge < OVERLAP_EFFECT_EDGE) begin
+      @(posedge clk);
+    end
+    apb_follow = 1'b1;
+    reg_read(REG_STATUS, status);
+    credits = qm.credits_received;
+    if (kind == 0) begin
+      reg_read(REG_ACTIVE_A_LO, active[0]);
+      reg_read(REG_ACTIVE_B_LO, active[1]);
+    end
+    stage_bases(new_a, new_b);
+    apb_follow = 1'b0;
+    commit_bases();
+    await_credits();
+
+    if (credits != (status[1] ? 4 : 0)) begin
+      overlap_fail(6, $sformatf("%s: %0d descriptor credits well after edge 22 after rst_n rises, with STATUS %h",
+                                label, credits, status));
+    end
+    if (kind != 0 && status[1]) begin
+      overlap_fail(2, $sformatf("%s: STATUS reads %h with no COMMIT since the core reset", label, status));
+    end else if (kind == 0 && access_class == 1 && status[1]) begin
+      overlap_fail(2, $sformatf("%s: STATUS reads %h after a COMMIT that met the core reset", label, status));
+    end else if (kind == 0 && access_class == 2 && !status[1]) begin
+      overlap_fail(4, $sformatf("%s: due to be served, yet STATUS reads %h", label, status));
+    end else if (kind == 0 && access_class == 0 && status[1] == slverr) begin
+      overlap_fail(5, $sformatf("%s: ended with pslverr %0d, yet STATUS reads %h", label, slverr, status));
+    end
+
+    // The reset cleared the bases staged before it, so a COMMIT served after
+    // it copies zeros. The low words of every base written here are non-zero.
+    if (kind == 0 && (active[0] != 0 || active[1] != 0)) begin
+      overlap_fail(6, $sformatf("%s: ACTIVE_A_LO %h and ACTIVE_B_LO %h after the core reset, expected 0", label,
+                                active[0], active[1]));
+    end
+
+    if (errors != errors_before && overlap_broken == 0) begin
+      overlap_broken[7] = 1'b1;
+    end
+    overlap_counts[sweep][setup_edge][0]++;
+    overlap_counts[sweep][setup_edge][1] += int'(access_class == 1);
+    overlap_counts[sweep][setup_edge][2] += int'(access_class == 2);
+    overlap_counts[sweep][setup_edge][3] += int'(slverr);
+    overlap_counts[sweep][setup_edge][4] += int'(!slverr && !cut);
+    if (waits > overlap_worst[sweep][setup_edge]) begin
+      overlap_worst[sweep][setup_edge] = waits;
+    end
+    if (access_class == 1 && waits > overlap_worst_met[sweep][setup_edge]) begin
+      overlap_worst_met[sweep][setup_edge] = waits;
+    end
+    if (overlap_cases_shown || overlap_broken != 0) begin
+      $display("reset_overlap case: %s: pslverr %0d, data %h after %0d wait states, STATUS %h, %0d credits", label,
+               slverr, data, waits, status, credits);
+    end
+    if (overlap_broken != 0) begin
+      overlap_counts[sweep][setup_edge][5]++;
+      for (int rule = 0; rule < 8; rule++) begin
+        if (overlap_broken[rule]) begin
+          overlap_rule_counts[sweep][setup_edge][rule]++;
+          rules = (rules == "") ? overlap_rules[rule] : {rules, ", ", overlap_rules[rule]};
+        end
+      end
+      $display("reset_overlap case failed: %s", rules);
+    end
+  endtask
+
+  task automatic test_reset_overlap();
+    overlap_entry cases [$];
+    overlap_entry entry;
+    int failed = 0;
+    overlap_cases_shown = $test$plusargs("overlap_cases");
+
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      for (int setup_edge = 0; setup_edge <= OVERLAP_LAST_EDGE; setup_edge++) begin
+        overlap_counts[sweep][setup_edge] = '{default: 0};
+        overlap_rule_counts[sweep][setup_edge] = '{default: 0};
+        overlap_worst[sweep][setup_edge] = -1;
+        overlap_worst_met[sweep][setup_edge] = -1;
+      end
+    end
+
+    // the reported case first: the core leaves reset at the first clk edge
+    // after the setup edge, 4.14 ns after rst_n rises
+    entry.sweep = 0;
+    entry.kind = 0;
+    entry.setup_edge = 2;
+    entry.presetn_low = OVERLAP_PRESETN_LOW;
+    entry.offset = -3.9;
+    entry.rise_at = overlap_setup_at(OVERLAP_PRESETN_LOW, 2) + entry.offset;
+    entry.release_lead = 3.9 + 0.24;
+    cases.push_back(entry);
+    entry.release_lead = 0.0;
+
+    // rst_n rising around the setup edge, every 1 ns for a COMMIT and every
+    // 5 ns for each read, the two reads 2.5 ns apart
+    for (int setup_edge = 2; setup_edge <= OVERLAP_LAST_EDGE; setup_edge++) begin
+      entry.setup_edge = setup_edge;
+      for (int step = 0; step <= 40; step++) begin
+        entry.kind = 0;
+        entry.offset = -15.0 + step;
+        entry.rise_at = overlap_setup_at(OVERLAP_PRESETN_LOW, setup_edge) + entry.offset;
+        cases.push_back(entry);
+      end
+      for (int step = 0; step <= 16; step++) begin
+        entry.kind = 1 + step % 2;
+        entry.offset = -15.0 + 2.5 * step;
+        entry.rise_at = overlap_setup_at(OVERLAP_PRESETN_LOW, setup_edge) + entry.offset;
+        cases.push_back(entry);
+      end
+    end
+
+    // rst_n low only while presetn is, and out of reset before any access,
+    // finer where the setup edge is in the APB reset
+    entry.sweep = 1;
+    entry.presetn_low = OVERLAP_LONG_LOW;
+    for (int setup_edge = 2; setup_edge <= OVERLAP_LAST_EDGE; setup_edge++) begin
+      real step_size = (setup_edge <= 4) ? 2.0 : 10.0;
+      real read_spacing = (setup_edge <= 4) ? 5.0 : 15.0;
+      entry.setup_edge = setup_edge;
+      for (real ahead = 40.0; ahead >= 10.0; ahead -= step_size) begin
+        entry.kind = 0;
+        entry.offset = ahead;
+        entry.rise_at = OVERLAP_PRESETN_PHASE + OVERLAP_LONG_LOW - ahead;
+        cases.push_back(entry);
+      end
+      for (real ahead = 40.0 - read_spacing / 2.0; ahead >= 10.0; ahead -= read_spacing) begin
+        entry.kind = (entry.kind == 1) ? 2 : 1;
+        entry.offset = ahead;
+        entry.rise_at = OVERLAP_PRESETN_PHASE + OVERLAP_LONG_LOW - ahead;
+        cases.push_back(entry);
+      end
+    end
+
+    foreach (cases[k]) begin
+      overlap_case(cases[k]);
+    end
+
+    for (int sweep = 0; sweep < 2; sweep++) begin
+      for (int setup_edge = 2; setup_edge <= OVERLAP_LAST_EDGE; setup_edge++) begin
+        string rules = "";
+        string met_waits = "";
+        for (int rule = 0; rule < 8; rule++) begin
+          if (overlap_rule_counts[sweep][setup_edge][rule] > 0) begin
+            rules = {rules, $sformatf(", %s %0d", overlap_rules[rule], overlap_rule_counts[sweep][setup_edge][rule])};
+          end
+        end
+        if (overlap_worst_met[sweep][setup_edge] >= 0) begin
+          met_waits = $sformatf(" (%0d when met)", overlap_worst_met[sweep][setup_edge]);
+        end
+        $display("reset_overlap, %s, setup edge %0d: %0d cases, %0d met, %0d due, %0d refused, %0d served, %s",
+                 overlap_sweeps[sweep], setup_edge, overlap_counts[sweep][setup_edge][0],
+                 overlap_counts[sweep][setup_edge][1], overlap_counts[sweep][setup_edge][2],
+                 overlap_counts[sweep][setup_edge][3], overlap_counts[sweep][setup_edge][4],
+                 $sformatf("worst %0d wait states%s, %0d failed%s", overlap_worst[sweep][setup_edge], met_waits,
+                           overlap_counts[sweep][setup_edge][5], rules));
+        failed += overlap_counts[sweep][setup_edge][5];
+      end
+    end
+    $display("reset_overlap: %0d of %0d cases failed", failed, cases.size());
+    $display("FIGURE reset_access_waits %0d", reset_waits);
+
+    launch_case("len300", 8'h83);
+    wait_idle(30000);
+    expect_idle_registers("after the overlapping resets");
+  endtask
+
   task automatic test_errors();
     launch_raw("", 0, 8'h70, allocate(64), allocate(128));
     launch_case("len17", 8'h71);
@@ -2407,6 +2773,7 @@
         test_commit_in_reset();
         test_read_across_reset();
         test_reset_release();
+        test_reset_overlap();
       end
       "apb_reset": test_apb_reset();
       "commit": test_commit();
@@ -2414,6 +2781,7 @@
       "commit_in_reset": test_commit_in_reset();
       "read_across_reset": test_read_across_reset();
       "reset_release": test_reset_release();
+      "reset_overlap": test_reset_overlap();
       "errors": test_errors();
       "segments": test_segments();
       default: report($sformatf("unknown test %s", test));
