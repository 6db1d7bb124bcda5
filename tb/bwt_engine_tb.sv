`timescale 1ns/1ps

module bwt_engine_tb;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_LAST = 12'h008;
  localparam logic [11:0] REG_LAST_CYCLES = 12'h00C;
  localparam logic [11:0] REG_SCRATCH_A_LO = 12'h010;
  localparam logic [11:0] REG_SCRATCH_A_HI = 12'h014;
  localparam logic [11:0] REG_SCRATCH_B_LO = 12'h018;
  localparam logic [11:0] REG_SCRATCH_B_HI = 12'h01C;
  localparam logic [11:0] REG_COMMIT = 12'h020;
  localparam logic [11:0] REG_ACTIVE_A_LO = 12'h024;
  localparam logic [11:0] REG_ACTIVE_A_HI = 12'h028;
  localparam logic [11:0] REG_ACTIVE_B_LO = 12'h02C;
  localparam logic [11:0] REG_ACTIVE_B_HI = 12'h030;
  localparam logic [11:0] REG_REFETCH_CLEAR = 12'h040;
  localparam logic [11:0] REG_REFETCH = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4257_5401;

  localparam logic [39:0] DEFAULT_A = 40'hA1_2300_0000;
  localparam logic [39:0] DEFAULT_B = 40'h5C_4400_0040;

  class bench_case;
    string name;
    int size;
    int primary;
    int passes;
    logic [63:0] digest;
    bit has_output;
    byte unsigned text [];
    byte unsigned expected [];
    int rank [];
  endclass

  class bench_block;
    int id;
    bench_case entry;
    int size;
    int tag;
    int status;
    logic [39:0] src;
    logic [39:0] dst;
    logic [39:0] base_a;
    logic [39:0] base_b;
    bit overlap;
    bit prefilled;
    bit bound;
    bit done;
    longint cycles;
  endclass

  // clocks and resets
  real period_ns = 1.176;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic link_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk has its own phase, unrelated to clk
  initial begin
    #3.37;
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // design ports
  logic          fab_rd_req_valid;
  logic          fab_rd_req_ready;
  logic [39:0]   fab_rd_req_addr;
  logic          fab_rd_rsp_valid;
  logic          fab_rd_rsp_ready;
  logic [255:0]  fab_rd_rsp_data;
  logic          fab_wr_valid;
  logic          fab_wr_ready;
  logic [39:0]   fab_wr_addr;
  logic [255:0]  fab_wr_data;
  logic [31:0]   fab_wr_strb;
  logic          desc_valid;
  logic [63:0]   desc_data;
  logic          desc_credit;
  logic          cmpl_valid;
  logic [63:0]   cmpl_data;
  logic          cmpl_credit;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  bwt_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .fab_rd_req_valid (fab_rd_req_valid),
    .fab_rd_req_ready (fab_rd_req_ready),
    .fab_rd_req_addr  (fab_rd_req_addr),
    .fab_rd_rsp_valid (fab_rd_rsp_valid),
    .fab_rd_rsp_ready (fab_rd_rsp_ready),
    .fab_rd_rsp_data  (fab_rd_rsp_data),
    .fab_wr_valid     (fab_wr_valid),
    .fab_wr_ready     (fab_wr_ready),
    .fab_wr_addr      (fab_wr_addr),
    .fab_wr_data      (fab_wr_data),
    .fab_wr_strb      (fab_wr_strb),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_credit      (desc_credit),
    .cmpl_valid       (cmpl_valid),
    .cmpl_data        (cmpl_data),
    .cmpl_credit      (cmpl_credit),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  fabric_model fabric (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .rd_req_valid (fab_rd_req_valid),
    .rd_req_ready (fab_rd_req_ready),
    .rd_req_addr  (fab_rd_req_addr),
    .rd_rsp_valid (fab_rd_rsp_valid),
    .rd_rsp_ready (fab_rd_rsp_ready),
    .rd_rsp_data  (fab_rd_rsp_data),
    .wr_valid     (fab_wr_valid),
    .wr_ready     (fab_wr_ready),
    .wr_addr      (fab_wr_addr),
    .wr_data      (fab_wr_data),
    .wr_strb      (fab_wr_strb)
  );

  queue_manager qm (
    .clk         (clk),
    .rst_n       (link_rst_n),
    .cycle       (cycle),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_credit (desc_credit),
    .cmpl_valid  (cmpl_valid),
    .cmpl_data   (cmpl_data),
    .cmpl_credit (cmpl_credit)
  );

  // bench state
  string test = "workload";
  int unsigned seed = 1;
  longint watchdog = 3000000;
  int errors = 0;
  bench_block pending [$];
  bench_block blocks [int];
  int next_block = 0;
  logic [39:0] next_region = 40'h87_0010_0000;
  logic [39:0] staged_a = '0;
  logic [39:0] staged_b = '0;
  logic [39:0] committed_a = '0;
  logic [39:0] committed_b = '0;
  logic [63:0] last_completion = '0;
  longint last_cycles = 0;
  int good_completions = 0;
  int all_completions = 0;
  longint reset_cycle = 0;
  bit configured = 1'b0;
  int expected_credit_sets = 0;
  int unsigned random_state = 32'h2545_F491;

  // loop bounds held in variables, so that the simulator does not unroll
  // loops in tasks that are expanded at every call
  int bank_count = 16;
  int line_bytes = 64;
  int register_count = 12;

  // refetch table, printed at the end with +refetch_table
  bit refetch_table = 1'b0;
  int refetch_worst [16] = '{default: -1};
  string refetch_cases [16];

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: %s (cycle %0d)", text, cycle);
    end
  endfunction

  function automatic void note_refetch(int bank, int latency, string cases);
    if (latency > refetch_worst[bank]) begin
      refetch_worst[bank] = latency;
      refetch_cases[bank] = cases;
    end else if (latency == refetch_worst[bank]) begin
      refetch_cases[bank] = {refetch_cases[bank], ";", cases};
    end
  endfunction

  // the bench may write no files, so the table goes to the log
  function automatic void print_refetch_table();
    $display("REFETCH TABLE bank,worst_latency,cases");
    for (int bank = 0; bank < bank_count; bank++) begin
      if (refetch_worst[bank] < 0) begin
        $display("REFETCH TABLE %0d,unmeasured,", bank);
      end else begin
        $display("REFETCH TABLE %0d,%0d,%s", bank, refetch_worst[bank], refetch_cases[bank]);
      end
    end
  endfunction

  task automatic finish_bench();
    int total = errors + fabric.errors + qm.errors;
    if (refetch_table) begin
      print_refetch_table();
    end
    $display("checks done: %0d bench, %0d fabric and %0d link errors, %0d completions, %0d reads, %0d writes",
             errors, fabric.errors, qm.errors, all_completions, fabric.reads, fabric.writes);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      report($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog));
      finish_bench();
    end
  end

  // COMMIT accesses since the core reset, kept by the APB master
  realtime commit_start_time = -1.0;
  realtime commit_end_time = -1.0;

  // core reset. The first edges after time 0 are left out of the port checks,
  // because a netlist starts from a random state that only the reset clears.
  logic rst_n_q = 1'b0;
  int fall_edge = 0;
  int release_edge = 0;
  int initial_credits = 0;
  int first_credit_edge = 0;
  realtime first_credit_time = -1.0;
  realtime edge22_time = -1.0;
  bit deadline_checked = 1'b0;
  int credit_sets = 0;
  int first_cmpl_credit_edge = 0;
  int link_release_edge = -1;

  always @(negedge rst_n) begin
    commit_start_time = -1.0;
    commit_end_time = -1.0;
    configured = 1'b0;
    #0.01;
    if (cycle >= 4 && (fab_rd_rsp_ready || desc_credit)) begin
      report($sformatf("fab_rd_rsp_ready %0d desc_credit %0d as rst_n falls", fab_rd_rsp_ready, desc_credit));
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fall_edge = rst_n_q ? 1 : fall_edge + 1;
      release_edge = 0;
      initial_credits = 0;
      first_credit_time = -1.0;
      edge22_time = -1.0;
      deadline_checked = 1'b0;
      first_cmpl_credit_edge = 0;
      link_release_edge = -1;
    end else begin
      fall_edge++;
      release_edge++;
    end
    rst_n_q = rst_n;

    // queue manager endpoints in reset while rst_n is low, and out of it by edge 12
    if (!rst_n && link_rst_n) begin
      report("queue manager endpoints out of reset while rst_n is low");
    end
    if (rst_n && link_rst_n && link_release_edge < 0) begin
      link_release_edge = release_edge - 1;
    end
    if (rst_n && !link_rst_n && release_edge == 13) begin
      report("queue manager endpoints still in reset at edge 13 after rst_n rises");
    end

    // ports in reset up to the fourth edge after rst_n rises
    if (cycle >= 4 && (!rst_n || release_edge <= 4)) begin
      if (fab_rd_rsp_ready) begin
        report($sformatf("fab_rd_rsp_ready high at edge %0d after rst_n rises", release_edge));
      end
      if (desc_credit) begin
        report($sformatf("desc_credit high at edge %0d after rst_n rises", release_edge));
      end
    end
    if (cycle >= 4 && fall_edge >= 5 && release_edge <= 5 && (fab_rd_req_valid || fab_wr_valid || cmpl_valid)) begin
      report($sformatf("valid output high at edge %0d after rst_n falls, edge %0d after it rises", fall_edge,
                       release_edge));
    end

    // a completion credit before the engine counts them is a fault of the queue manager model
    if (cmpl_credit) begin
      if (!rst_n || release_edge <= 4) begin
        report($sformatf("cmpl_credit at edge %0d after rst_n rises, before the engine counts credits", release_edge));
      end else if (first_cmpl_credit_edge == 0) begin
        first_cmpl_credit_edge = release_edge;
        if (release_edge - link_release_edge < 16) begin
          report($sformatf("first cmpl_credit at edge %0d after rst_n rises, %0d cycles after the link release at %0d",
                           release_edge, release_edge - link_release_edge, link_release_edge));
        end
      end
    end

    // four descriptor credits at consecutive edges, from edge 22 and after a COMMIT
    if (rst_n) begin
      if (release_edge == 22) begin
        edge22_time = $realtime;
      end
      if (desc_credit && initial_credits < 4) begin
        if (initial_credits == 0) begin
          if (release_edge < 22) begin
            report($sformatf("first descriptor credit at edge %0d after rst_n rises, before edge 22", release_edge));
          end
          if (commit_start_time < 0) begin
            report($sformatf("descriptor credit at edge %0d after rst_n rises, before any COMMIT since the reset",
                             release_edge));
          end
          first_credit_edge = release_edge;
          first_credit_time = $realtime;
        end
        initial_credits++;
        if (initial_credits == 4) begin
          credit_sets++;
          $display("descriptor credits at edges %0d to %0d after rst_n rises", first_credit_edge, release_edge);
        end
      end else if (initial_credits > 0 && initial_credits < 4) begin
        report($sformatf("%0d descriptor credits at consecutive edges from edge %0d, expected 4", initial_credits,
                         first_credit_edge));
        initial_credits = 4;
      end

      // the first credit is due by the end of the COMMIT access, or by edge 22 if that comes later
      if (!deadline_checked && commit_end_time >= 0 && release_edge > 22) begin
        realtime deadline;
        deadline = (commit_end_time > edge22_time) ? commit_end_time : edge22_time;
        if ($realtime > deadline) begin
          deadline_checked = 1'b1;
          if (first_credit_time < 0 || first_credit_time > deadline) begin
            report($sformatf("no descriptor credit by %0.3f ns, the end of the COMMIT access or edge 22 (first at %0.3f)",
                             deadline, first_credit_time));
          end
        end
      end
    end
  end

  // APB reset: apb_pready low from the fall of presetn to the fourth pclk edge after it rises
  int pclk_edges = 0;
  int apb_release_edge = 0;
  int apb_setup_edge = 0;

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  always @(negedge presetn) begin
    #0.01;
    if (apb_pready && pclk_edges >= 2) begin
      report("apb_pready high as presetn falls");
    end
  end

  always @(negedge pclk) begin
    if (!presetn && apb_pready && pclk_edges >= 2) begin
      report("apb_pready high during the APB reset");
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_pready && pclk_edges >= 2) begin
        report("apb_pready high at a pclk edge in the APB reset");
      end
      apb_release_edge <= 1;
      apb_setup_edge <= 0;
    end else if (apb_release_edge > 0) begin
      if (apb_release_edge <= 4 && apb_pready) begin
        report($sformatf("apb_pready high at edge %0d after the APB reset", apb_release_edge));
      end
      if (apb_psel && !apb_penable && apb_setup_edge == 0) begin
        apb_setup_edge <= apb_release_edge;
      end
      apb_release_edge <= (apb_release_edge == 8) ? 0 : apb_release_edge + 1;
    end
  end

  // setup phases in the cycle right after an access phase ended
  bit apb_ended = 1'b0;
  int apb_back_to_back = 0;

  always @(posedge pclk) begin
    if (apb_ended && apb_psel && !apb_penable) begin
      apb_back_to_back++;
    end
    apb_ended = apb_psel && apb_penable && apb_pready;
  end

  // cases
  logic [255:0] case_words [0:1100];

  // sorting works on fixed arrays, which simulate far faster than class members
  byte unsigned sort_text [0:32767];
  int sort_order [0:32767];
  int sort_buffer [0:32767];

  function automatic int compare_rotations(int size, int first, int second);
    int x = first;
    int y = second;
    for (int k = 0; k < size; k++) begin
      if (sort_text[x] != sort_text[y]) begin
        return (sort_text[x] < sort_text[y]) ? -1 : 1;
      end
      x = (x + 1 == size) ? 0 : x + 1;
      y = (y + 1 == size) ? 0 : y + 1;
    end
    return (first < second) ? -1 : ((first > second) ? 1 : 0);
  endfunction

  function automatic int passes_of(int size);
    int count = 1;
    longint span = 16;
    while (span < size) begin
      span *= 16;
      count++;
    end
    return count;
  endfunction

  function automatic logic [63:0] digest_of(byte unsigned data []);
    logic [63:0] value = 64'hCBF2_9CE4_8422_2325;
    foreach (data[k]) begin
      value ^= 64'(data[k]);
      value = value * 64'h0000_0100_0000_01B3;
    end
    return value;
  endfunction

  // own rotation sort, held against the model's primary index and digest
  function automatic void compute_reference(bench_case entry);
    int size = entry.size;
    byte unsigned output_bytes [] = new[size];
    int primary = -1;
    for (int k = 0; k < size; k++) begin
      sort_text[k] = entry.text[k];
      sort_order[k] = k;
    end
    for (int width = 1; width < size; width *= 2) begin
      for (int low = 0; low < size; low += 2 * width) begin
        int middle = (low + width < size) ? low + width : size;
        int high = (low + 2 * width < size) ? low + 2 * width : size;
        int left = low;
        int right = middle;
        for (int k = low; k < high; k++) begin
          if (left < middle && (right >= high || compare_rotations(size, sort_order[left], sort_order[right]) < 0)) begin
            sort_buffer[k] = sort_order[left];
            left++;
          end else begin
            sort_buffer[k] = sort_order[right];
            right++;
          end
        end
      end
      for (int k = 0; k < size; k++) begin
        sort_order[k] = sort_buffer[k];
      end
    end
    entry.rank = new[size];
    for (int k = 0; k < size; k++) begin
      entry.rank[sort_order[k]] = k;
      output_bytes[k] = sort_text[(sort_order[k] + size - 1) % size];
      if (sort_order[k] == 0) begin
        primary = k;
      end
    end
    if (primary != entry.primary || digest_of(output_bytes) != entry.digest || passes_of(size) != entry.passes) begin
      report($sformatf("case %s: own reference (index %0d) differs from the model (index %0d)",
                       entry.name, primary, entry.primary));
    end
    if (entry.has_output) begin
      foreach (output_bytes[k]) begin
        if (output_bytes[k] != entry.expected[k]) begin
          report($sformatf("case %s: own reference byte %0d differs from the model", entry.name, k));
          break;
        end
      end
    end
    entry.expected = output_bytes;
  endfunction

  function automatic bench_case load_case(string name, string text_name = "");
    bench_case entry = new();
    int lines;
    foreach (case_words[k]) begin
      case_words[k] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    entry.name = name;
    entry.size = int'(case_words[0][31:0]);
    entry.primary = int'(case_words[0][63:32]);
    entry.passes = int'(case_words[0][71:64]);
    entry.has_output = case_words[0][72];
    entry.digest = case_words[0][191:128];
    if (entry.size < 1 || entry.size > 32768) begin
      report($sformatf("case %s missing or unreadable", name));
      entry.size = 1;
    end
    lines = (entry.size + 31) / 32;
    if (entry.has_output) begin
      entry.expected = new[entry.size];
      for (int k = 0; k < entry.size; k++) begin
        entry.expected[k] = case_words[1 + lines + k / 32][8 * (k % 32) +: 8];
      end
    end
    if (text_name != "") begin
      foreach (case_words[k]) begin
        case_words[k] = '0;
      end
      $readmemh({"tests/cases/", text_name, ".hex"}, case_words);
    end
    entry.text = new[entry.size];
    for (int k = 0; k < entry.size; k++) begin
      entry.text[k] = case_words[1 + k / 32][8 * (k % 32) +: 8];
    end
    compute_reference(entry);
    return entry;
  endfunction

  function automatic logic [39:0] allocate(int bytes);
    logic [39:0] base = next_region;
    next_region += 40'((bytes / 4096 + 2) * 4096);
    return base;
  endfunction

  function automatic logic [39:0] round_line(longint bytes);
    return 40'((bytes + 63) / 64 * 64);
  endfunction

  // blocks
  function automatic void prefill_scratch(bench_block block);
    int passes = block.entry.passes;
    if (passes >= 2) begin
      for (int k = 0; k < 8 * block.size; k++) begin
        fabric.poke(block.base_a + 40'(k), 8'hFF);
      end
    end
    if (passes >= 3) begin
      for (int k = 0; k < 8 * block.size; k++) begin
        fabric.poke(block.base_b + 40'(k), 8'hFF);
      end
    end
    block.prefilled = 1'b1;
  endfunction

  function automatic int expected_status(int size, logic [39:0] src, logic [39:0] dst,
                                         logic [39:0] base_a, logic [39:0] base_b);
    if (size == 0 || size > 32768) begin
      return 1;
    end
    if (src[5:0] != 0 || dst[5:0] != 0 || base_a[5:0] != 0 || base_b[5:0] != 0) begin
      return 2;
    end
    return 0;
  endfunction

  // a block takes the committed bases that are in force when it starts, so a
  // block queued without them is bound at the next commit
  function automatic void bind_block(bench_block block);
    int size = block.size;
    block.base_a = committed_a;
    block.base_b = committed_b;
    block.status = expected_status(size, block.src, block.dst, committed_a, committed_b);
    block.bound = 1'b1;
    if (block.status == 0) begin
      int passes = block.entry.passes;
      logic [39:0] trailer = block.dst + round_line(size);
      for (int k = 0; k < size; k++) begin
        fabric.poke(block.src + 40'(k), block.entry.text[k]);
        if (!block.overlap) begin
          fabric.poke(block.dst + 40'(k), ~block.entry.expected[k]);
        end
      end
      for (int k = size; k < int'(round_line(size)); k++) begin
        fabric.poke(block.src + 40'(k), 8'hC3);
        if (!block.overlap) begin
          fabric.poke(block.dst + 40'(k), 8'h3C);
        end
      end
      for (int k = 0; k < line_bytes; k++) begin
        fabric.poke(trailer + 40'(k), 8'hEE);
      end
      fabric.add_window(block.src, block.src + round_line(size), 3, block.id);
      fabric.add_window(block.dst, block.dst + 40'(size), 0, block.id);
      fabric.add_window(trailer, trailer + 40'd64, 1, block.id);
      if (passes >= 2) begin
        fabric.add_window(block.base_a, block.base_a + 40'(8 * size), 2, block.id);
        fabric.add_window(block.base_a, block.base_a + round_line(8 * size), 4, block.id);
      end
      if (passes >= 3) begin
        fabric.add_window(block.base_b, block.base_b + 40'(8 * size), 2, block.id);
        fabric.add_window(block.base_b, block.base_b + round_line(8 * size), 4, block.id);
      end
      if (pending.size() == 0 || pending[0] == block) begin
        prefill_scratch(block);
      end
    end
  endfunction

  function automatic void bind_waiting_blocks();
    foreach (pending[k]) begin
      if (!pending[k].bound) begin
        bind_block(pending[k]);
      end
    end
  endfunction

  function automatic int start_raw_block(bench_case entry, int size, int tag, logic [39:0] src, logic [39:0] dst,
                                         bit overlap = 1'b0);
    bench_block block = new();
    logic [63:0] first;
    logic [63:0] second;
    block.id = next_block++;
    block.entry = entry;
    block.size = size;
    block.tag = tag & 8'hFF;
    block.src = src;
    block.dst = dst;
    block.overlap = overlap;
    if (configured) begin
      bind_block(block);
    end
    first = {8'(tag), 16'(size), src};
    second = {24'(next_random()), dst};
    pending.push_back(block);
    blocks[block.id] = block;
    qm.push_descriptor(first, second);
    return block.id;
  endfunction

  function automatic int start_block(bench_case entry, int tag, bit overlap = 1'b0);
    logic [39:0] src = allocate(entry.size);
    logic [39:0] dst = overlap ? src : allocate(entry.size + 64);
    return start_raw_block(entry, entry.size, tag, src, dst, overlap);
  endfunction

  // completion checks
  function automatic void check_output(bench_block block);
    int size = block.size;
    int bad = 0;
    logic [39:0] trailer = block.dst + round_line(size);
    logic [7:0] value;
    for (int k = 0; k < size; k++) begin
      value = fabric.peek(block.dst + 40'(k));
      if (value != block.entry.expected[k]) begin
        bad++;
        if (bad <= 4) begin
          report($sformatf("block %0d (%s): output byte %0d is %h, expected %h", block.id, block.entry.name, k,
                           value, block.entry.expected[k]));
        end
      end
    end
    if (bad > 4) begin
      report($sformatf("block %0d (%s): %0d output bytes wrong", block.id, block.entry.name, bad));
    end
    for (int k = 0; k < 64; k++) begin
      logic [7:0] expected = 8'h00;
      if (k == 0) expected = 8'(block.entry.primary);
      if (k == 1) expected = 8'(block.entry.primary >> 8);
      if (k == 2) expected = 8'(block.tag);
      value = fabric.peek(trailer + 40'(k));
      if (value != expected) begin
        report($sformatf("block %0d (%s): trailer byte %0d is %h, expected %h", block.id, block.entry.name, k,
                         value, expected));
        break;
      end
    end
  endfunction

  function automatic void check_scratch(bench_block block, logic [39:0] base, int pass_number);
    int size = block.size;
    longint run = 1;
    bit seen [] = new[size];
    int previous = -1;
    int bad = 0;
    for (int k = 0; k < pass_number; k++) begin
      run *= 16;
    end
    for (int j = 0; j < size && bad < 4; j++) begin
      logic [63:0] record;
      int index;
      logic [47:0] key;
      for (int k = 0; k < 8; k++) begin
        record[8 * k +: 8] = fabric.peek(base + 40'(8 * j + k));
      end
      index = int'(record[15:0]);
      if (index >= size) begin
        report($sformatf("block %0d pass %0d: record %0d holds index %0d", block.id, pass_number, j, index));
        bad++;
        continue;
      end
      if (seen[index]) begin
        report($sformatf("block %0d pass %0d: record %0d repeats index %0d", block.id, pass_number, j, index));
        bad++;
      end
      seen[index] = 1'b1;
      for (int k = 0; k < 6; k++) begin
        key[47 - 8 * k -: 8] = block.entry.text[(index + k) % size];
      end
      if (record[63:16] != key) begin
        report($sformatf("block %0d pass %0d: record %0d key %h, expected %h", block.id, pass_number, j,
                         record[63:16], key));
        bad++;
      end
      if (j % run != 0 && previous >= 0 && block.entry.rank[previous] > block.entry.rank[index]) begin
        report($sformatf("block %0d pass %0d: record %0d (index %0d) out of order in its run of %0d",
                         block.id, pass_number, j, index, run));
        bad++;
      end
      previous = index;
    end
  endfunction

  function automatic void handle_completion(logic [63:0] data, longint at);
    bench_block block;
    longint accepted_at;
    int passes;
    if (pending.size() == 0) begin
      report($sformatf("completion %h with no block outstanding", data));
      return;
    end
    block = pending.pop_front();
    accepted_at = qm.pop_accepted();
    block.cycles = at - accepted_at;
    block.done = 1'b1;
    if (accepted_at < 0) begin
      report("completion before its descriptor was accepted");
    end
    passes = (block.status == 0) ? block.entry.passes : 0;
    if (data[63:32] != 0 || data[23:16] != 8'(block.tag) || data[27:24] != 4'(block.status)
        || data[31:28] != 4'(passes) || data[15:0] != ((block.status == 0) ? 16'(block.entry.primary) : 16'd0)) begin
      report($sformatf("block %0d: completion %h, expected tag %h status %0d passes %0d index %0d", block.id, data,
                       block.tag, block.status, passes, (block.status == 0) ? block.entry.primary : 0));
    end
    if (!block.bound) begin
      report($sformatf("block %0d completed before any commit of the scratch bases", block.id));
    end
    fabric.land_writes();
    if (block.status == 0) begin
      if (fabric.block_last_write(block.id) >= at) begin
        report($sformatf("block %0d: completion sent before its last write was accepted", block.id));
      end
      check_output(block);
      if (passes >= 2) begin
        check_scratch(block, block.base_a, (passes % 2 == 0) ? passes - 1 : passes - 2);
      end
      if (passes >= 3) begin
        check_scratch(block, block.base_b, (passes % 2 == 1) ? passes - 1 : passes - 2);
      end
      good_completions++;
    end
    fabric.remove_windows(block.id);
    all_completions++;
    last_completion = data;
    last_cycles = block.cycles;
    if (pending.size() > 0 && pending[0].bound && pending[0].status == 0 && !pending[0].prefilled) begin
      prefill_scratch(pending[0]);
    end
  endfunction

  function automatic void drain_completions();
    logic [63:0] data;
    longint at;
    while (qm.pop_completion(data, at)) begin
      handle_completion(data, at);
    end
  endfunction

  always @(negedge clk) begin
    drain_completions();
  end

  // waits
  task automatic wait_idle(longint limit);
    longint start = cycle;
    while (pending.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report($sformatf("%0d blocks still outstanding after %0d cycles", pending.size(), limit));
        finish_bench();
      end
    end
    @(negedge clk);
  endtask

  task automatic wait_until_started(int id, longint limit);
    longint start = cycle;
    while (fabric.block_reads(id) == 0 && !blocks[id].done) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report($sformatf("block %0d did not start", id));
        finish_bench();
      end
    end
  endtask

  // apb master on pclk. With apb_follow set, an access leaves psel high at its
  // end, and the next one puts its setup phase in the following cycle.
  int apb_waits = 0;
  bit apb_follow = 1'b0;
  bit apb_selected = 1'b0;

  function automatic void note_configured();
    if (!configured) begin
      configured = 1'b1;
      expected_credit_sets++;
    end
  endfunction

  function automatic void note_commit(bit slverr);
    if (slverr) begin
      if (commit_end_time < 0) begin
        commit_start_time = -1.0;
      end
    end else begin
      if (commit_end_time < 0) begin
        commit_end_time = $realtime;
      end
      note_configured();
    end
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr, output bit cut);
    int waits = 0;
    rdata = '0;
    slverr = 1'b0;
    cut = 1'b0;

    // drive just after an edge and sample in mid-cycle, so that the order of
    // processes at the edge cannot matter
    if (!apb_selected) begin
      @(posedge pclk);
      #1.0;
    end
    apb_selected = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : 32'(next_random());
    if (write && addr == REG_COMMIT && data[0] && commit_start_time < 0) begin
      commit_start_time = $realtime;
    end
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk or negedge presetn);
      if (!presetn) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        cut = 1'b1;
        apb_waits = waits;
        return;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        apb_waits = waits;
        @(posedge pclk);
        if (write && addr == REG_COMMIT && data[0]) begin
          note_commit(slverr);
        end
        #1.0;
        apb_psel = apb_follow;
        apb_penable = 1'b0;
        apb_selected = apb_follow;
        return;
      end
      waits++;
      if (waits > 400) begin
        report($sformatf("APB access to %h never ended", addr));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        cut = 1'b1;
        return;
      end
    end
  endtask

  // Accesses and block starts run in one process each, so that their code is
  // expanded once rather than at every call in the tests.
  bit apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_data;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_cut;
  event apb_go;
  event apb_done;

  initial begin
    forever begin
      @(apb_go);
      apb_transfer(apb_request_write, apb_request_addr, apb_request_data, apb_result_data, apb_result_error,
                   apb_result_cut);
      -> apb_done;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit slverr, output bit cut);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_data = data;
    -> apb_go;
    @(apb_done);
    rdata = apb_result_data;
    slverr = apb_result_error;
    cut = apb_result_cut;
  endtask

  string block_request_name;
  string block_request_text;
  int block_request_size;
  int block_request_tag;
  logic [39:0] block_request_src;
  logic [39:0] block_request_dst;
  bit block_request_raw;
  bit block_request_overlap;
  int block_result;
  bench_case case_cache [string];
  event block_go;
  event block_done;

  function automatic bench_case cached_case(string name, string text_name);
    if (!case_cache.exists(name)) begin
      case_cache[name] = load_case(name, text_name);
    end
    return case_cache[name];
  endfunction

  initial begin
    forever begin
      bench_case entry;
      @(block_go);
      entry = (block_request_name == "") ? null : cached_case(block_request_name, block_request_text);
      if (block_request_raw) begin
        block_result = start_raw_block(entry, block_request_size, block_request_tag, block_request_src,
                                       block_request_dst);
      end else begin
        block_result = start_block(entry, block_request_tag, block_request_overlap);
      end
      -> block_done;
    end
  end

  task automatic launch(string name, int tag, output int id, input bit overlap = 1'b0, input string text_name = "");
    block_request_name = name;
    block_request_text = text_name;
    block_request_tag = tag;
    block_request_overlap = overlap;
    block_request_raw = 1'b0;
    -> block_go;
    @(block_done);
    id = block_result;
  endtask

  task automatic launch_raw(string name, int size, int tag, logic [39:0] src, logic [39:0] dst);
    block_request_name = name;
    block_request_text = "";
    block_request_size = size;
    block_request_tag = tag;
    block_request_src = src;
    block_request_dst = dst;
    block_request_raw = 1'b1;
    -> block_go;
    @(block_done);
  endtask

  task automatic launch_case(string name, int tag);
    int id;
    launch(name, tag, id);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    bit cut;
    apb_access(1'b1, addr, data, rdata, slverr, cut);
    if (slverr || cut) begin
      report($sformatf("APB write to %h ended with error %0d cut %0d", addr, slverr, cut));
    end
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit cut;
    apb_access(1'b0, addr, 32'h0, data, slverr, cut);
    if (slverr || cut) begin
      report($sformatf("APB read of %h ended with error %0d cut %0d", addr, slverr, cut));
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != value) begin
      report($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
    end
  endtask

  task automatic stage_bases(logic [39:0] base_a, logic [39:0] base_b);
    reg_write(REG_SCRATCH_A_LO, base_a[31:0]);
    reg_write(REG_SCRATCH_A_HI, {24'h0, base_a[39:32]});
    reg_write(REG_SCRATCH_B_LO, base_b[31:0]);
    reg_write(REG_SCRATCH_B_HI, {24'h0, base_b[39:32]});
    staged_a = base_a;
    staged_b = base_b;
  endtask

  // blocks waiting for the commit are bound first, because the engine can
  // take their descriptors before the access ends
  task automatic commit_bases();
    committed_a = staged_a;
    committed_b = staged_b;
    bind_waiting_blocks();
    reg_write(REG_COMMIT, 32'h1);
  endtask

  task automatic expect_active(logic [39:0] base_a, logic [39:0] base_b, string what);
    reg_expect(REG_ACTIVE_A_LO, base_a[31:0], what);
    reg_expect(REG_ACTIVE_A_HI, {24'h0, base_a[39:32]}, what);
    reg_expect(REG_ACTIVE_B_LO, base_b[31:0], what);
    reg_expect(REG_ACTIVE_B_HI, {24'h0, base_b[39:32]}, what);
  endtask

  // one access of a back-to-back sequence, with its expected pslverr and, for a
  // read, the expected data under a mask
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    bit error;
  } apb_step;

  function automatic apb_step write_step(logic [11:0] addr, logic [31:0] data, bit error = 1'b0);
    apb_step step;
    step.write = 1'b1;
    step.addr = addr;
    step.data = data;
    step.mask = '0;
    step.error = error;
    return step;
  endfunction

  function automatic apb_step read_step(logic [11:0] addr, logic [31:0] data, bit error = 1'b0,
                                        logic [31:0] mask = 32'hFFFF_FFFF);
    apb_step step;
    step.write = 1'b0;
    step.addr = addr;
    step.data = data;
    step.mask = mask;
    step.error = error;
    return step;
  endfunction

  // every access but the last keeps psel high, so no idle cycle comes between them.
  // Every access crosses to the core by a handshake, so each must have wait states.
  task automatic apb_sequence(apb_step steps [$], string what);
    int chained = apb_back_to_back;
    logic [31:0] data;
    bit slverr;
    bit cut;
    foreach (steps[k]) begin
      string kind = "read";
      if (steps[k].write) begin
        kind = "write";
      end
      apb_follow = k + 1 < steps.size();
      apb_access(steps[k].write, steps[k].addr, steps[k].write ? steps[k].data : 32'h0, data, slverr, cut);
      if (cut || slverr != steps[k].error || apb_waits == 0) begin
        report($sformatf("%s, access %0d (%s %h): error %0d, expected %0d, cut %0d, %0d waits", what, k, kind,
                         steps[k].addr, slverr, steps[k].error, cut, apb_waits));
      end
      if (!steps[k].write && (data & steps[k].mask) != (steps[k].data & steps[k].mask)) begin
        report($sformatf("%s, access %0d: register %h reads %h, expected %h under mask %h", what, k, steps[k].addr,
                         data, steps[k].data, steps[k].mask));
      end
    end
    apb_follow = 1'b0;
    if (apb_back_to_back - chained != steps.size() - 1) begin
      report($sformatf("%s: %0d of %0d accesses started right after the previous one", what,
                       apb_back_to_back - chained, steps.size() - 1));
    end
  endtask

  // registers after the last completion, with no block running
  task automatic expect_idle_registers(string what, bit errors_counted = 1'b1);
    logic [31:0] data;
    reg_expect(REG_LAST, last_completion[31:0], what);
    reg_expect(REG_LAST_CYCLES, 32'(last_cycles), what);
    reg_read(REG_STATUS, data);
    if (data[31:16] != 0 || data[7:0] != {6'b0, configured, 1'b0}
        || (data[15:8] != 8'(all_completions) && !(errors_counted == 0 && data[15:8] == 8'(good_completions)))) begin
      report($sformatf("%s: STATUS %h with %0d completions, expected idle", what, data, all_completions));
    end
  endtask

  // a first step that did not wait has the pipeline's latency of exactly 5
  task automatic read_refetch(output int worst, output int banks_set, input string cases);
    logic [31:0] data;
    worst = 0;
    banks_set = 0;
    for (int bank = 0; bank < bank_count; bank++) begin
      reg_read(REG_REFETCH + 12'(4 * bank), data);
      $display("REFETCH[%0d] = %h", bank, data);
      if (data[30:4] != 0 || (!data[31] && data[3:0] != 0) || (data[31] && data[3:0] != 5)) begin
        report($sformatf("REFETCH[%0d] = %h, expected 0 or a flag with latency 5", bank, data));
      end
      if (data[31]) begin
        banks_set++;
        note_refetch(bank, int'(data[3:0]), cases);
      end
      if (data[31] && int'(data[3:0]) > worst) begin
        worst = int'(data[3:0]);
      end
    end
  endtask

  // resets
  task automatic bring_up();
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    #(period_ns * 3.3);
    @(posedge clk);
    release_core(4);
    await_core_release();
    reg_expect(REG_ID, ID_VALUE, "identifier");
    reg_expect(REG_STATUS, 32'h0, "STATUS before the first commit");
    stage_bases(DEFAULT_A, DEFAULT_B);
    commit_bases();
    await_credits();
    expect_active(DEFAULT_A, DEFAULT_B, "bases after the first commit");
  endtask

  // the bus interface learns of the core release through a synchronizer
  task automatic await_core_release();
    while (!rst_n || release_edge < 5) begin
      @(posedge clk);
    end
    repeat (3) @(posedge pclk);
  endtask

  task automatic await_credits();
    longint start = cycle;
    while (qm.credits_received < 4) begin
      @(posedge clk);
      if (cycle - start > 200) begin
        report("no descriptor credits after the commit");
        finish_bench();
      end
    end
  endtask

  // called just after a clk edge: rst_n rises between two edges, and the link
  // endpoints leave reset at the given edge after it, from 1 to 12
  task automatic release_core(int link_edge);
    #(period_ns * 0.21);
    rst_n = 1'b1;
    repeat (link_edge) @(posedge clk);
    #(period_ns * 0.21);
    link_rst_n = 1'b1;
  endtask

  // rst_n falls between edges, so the first edge of the reset sees it low. The
  // queue manager keeps the descriptors it has not begun to send, and every
  // block it had sent is lost. The engine leaves reset at the fourth edge after
  // rst_n rises, and the link endpoints at link_edge.
  task automatic core_reset(int hold, int link_edge = 4);
    int kept;
    #(period_ns * 0.37);
    drain_completions();
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    reset_cycle = cycle;
    staged_a = '0;
    staged_b = '0;
    committed_a = '0;
    committed_b = '0;
    last_completion = '0;
    last_cycles = 0;
    good_completions = 0;
    all_completions = 0;
    for (int step = 1; step <= hold; step++) begin
      @(posedge clk);
      if (step == 1) begin
        #(period_ns * 0.1);
        kept = qm.waiting_flits() / 2;
        while (pending.size() > kept) begin
          fabric.remove_windows(pending[0].id);
          void'(pending.pop_front());
        end
        foreach (pending[k]) begin
          fabric.remove_windows(pending[k].id);
          pending[k].bound = 1'b0;
          pending[k].prefilled = 1'b0;
        end
      end
    end
    release_core(link_edge);
  endtask

  // test sequences
  task automatic test_workload();
    int first;
    launch("workload", 8'h5A, first);
    launch_case("small_tie_free", 8'h5B);
    wait_idle(60000);
    $display("FIGURE cycles %0d", blocks[first].cycles);
    if (blocks[first].cycles > 12900) begin
      report($sformatf("4 KB tie-free block took %0d cycles, above the bound of 12900", blocks[first].cycles));
    end
    expect_idle_registers("after the workload");
  endtask

  task automatic test_lengths();
    string names [] = '{"len1", "len2", "len5", "len7", "len9", "len17", "len136", "len300",
                        "len4092", "len4097", "len4104", "len5000"};
    int block;
    fabric.configure(24, 0, 0, 0, 6, seed);
    foreach (names[k]) begin
      launch_case(names[k], 8'h20 + k);
    end
    launch("len300", 8'h40, block, 1'b1);
    wait_idle(600000);
    expect_idle_registers("after the length cases");
  endtask

  task automatic test_large();
    int block;
    launch_case("len32768", 8'hE0);
    launch("len32767", 8'hE1, block, 1'b0, "len32768");
    wait_idle(2000000);
    expect_idle_registers("after the largest blocks");
  endtask

  task automatic test_periodic();
    string names [] = '{"period1", "period2", "period3", "period3_long", "nearly_periodic", "triples"};
    foreach (names[k]) begin
      launch_case(names[k], 8'h60 + k);
    end
    wait_idle(2500000);
    expect_idle_registers("after the periodic cases");
  endtask

  task automatic test_refetch();
    string levels [] = '{"refetch_level0", "refetch_level1", "refetch_level2", "refetch_level3"};
    string short_names [] = '{"len1", "len2", "period1_len3", "len5", "period1_len5", "period1_len6", "period2_len6"};
    string fetching_names [] = '{"period1_len7", "period2_len8"};
    int worst;
    int banks;
    int worst_periodic;
    int banks_periodic;
    string short_cases = short_names[0];
    read_refetch(worst, banks, "before any block");
    if (banks != 0) begin
      report("REFETCH flags set before any block");
    end
    launch_case("refetch", 8'h90);
    wait_idle(200000);
    read_refetch(worst, banks, "refetch");
    if (banks != 16) begin
      report($sformatf("only %0d of 16 banks report an unwaited first step", banks));
    end
    launch_case("period2", 8'h91);
    launch_case("period3", 8'h92);
    wait_idle(600000);
    read_refetch(worst_periodic, banks_periodic, "refetch+period2+period3");
    if (worst_periodic < worst || banks_periodic < banks) begin
      report("REFETCH lost a flag or a latency without a clear");
    end
    $display("FIGURE refetch_cycles %0d", worst_periodic);
    reg_write(REG_REFETCH_CLEAR, 32'h1);
    read_refetch(worst, banks, "after the clear");
    if (banks != 0 || worst != 0) begin
      report("REFETCH not cleared");
    end

    // isolated ties of pass 1 at one tree level at a time
    foreach (levels[k]) begin
      reg_write(REG_REFETCH_CLEAR, 32'h1);
      launch_case(levels[k], 8'h93 + k);
      wait_idle(200000);
      read_refetch(worst, banks, levels[k]);
      if (banks != 16) begin
        report($sformatf("%s: only %0d of 16 banks report an unwaited first step", levels[k], banks));
      end
    end

    // up to 6 bytes the key holds the whole rotation, so no tie fetches
    reg_write(REG_REFETCH_CLEAR, 32'h1);
    foreach (short_names[k]) begin
      launch_case(short_names[k], 8'hD0 + k);
    end
    wait_idle(20000);
    for (int k = 1; k < short_names.size(); k++) begin
      short_cases = {short_cases, "+", short_names[k]};
    end
    read_refetch(worst, banks, short_cases);
    if (banks != 0) begin
      report($sformatf("%0d banks report a refetch in blocks of 6 bytes or fewer", banks));
    end

    // from 7 bytes a tie fetches
    foreach (fetching_names[k]) begin
      reg_write(REG_REFETCH_CLEAR, 32'h1);
      launch_case(fetching_names[k], 8'hD8 + k);
      wait_idle(20000);
      read_refetch(worst, banks, fetching_names[k]);
      if (banks == 0) begin
        report($sformatf("%s: no bank reports a refetch", fetching_names[k]));
      end
    end
    expect_idle_registers("after the refetch cases");
  endtask

  task automatic test_stalls();
    string names [] = '{"len9", "len17", "len136", "len300", "period3", "small_tie_free", "len4104", "len2"};
    int starved;
    fabric.configure(24, 30, 30, 30, 12, seed);
    qm.configure(25, 1 + int'(seed % 4), seed * 5 + 3);
    foreach (names[k]) begin
      launch_case(names[k], 8'hA0 + k);
    end
    wait_idle(400000);
    expect_idle_registers("after the stalled cases");

    // completion held back until a credit arrives
    qm.credit_target = 0;
    while (qm.engine_credits > 0) begin
      launch_case("len9", 8'hB0);
      wait_idle(20000);
    end
    launch("len136", 8'hB1, starved);
    repeat (4000) @(posedge clk);
    if (blocks[starved].done || fabric.block_last_write(starved) < 0) begin
      report("block without a completion credit did not wait with its writes done");
    end
    qm.credit_target = 15;
    wait_idle(20000);
    launch_case("len17", 8'hB2);
    launch_case("len5", 8'hB3);
    wait_idle(20000);
    expect_idle_registers("after the credit stall");
  endtask

  task automatic wait_in_flight(int lines, int scratch_reads, int writes, int id, longint limit);
    longint start = cycle;
    while (!(fabric.outstanding() >= lines && fabric.block_scratch_reads(id) >= scratch_reads
             && fabric.writes_pending() >= writes)) begin
      @(posedge clk);
      if (blocks[id].done || cycle - start > limit) begin
        report($sformatf("block %0d: never %0d lines and %0d writes in flight", id, lines, writes));
        break;
      end
    end
  endtask

  // every read and write in flight at the reset was finished in the fabric, the
  // responses were dropped, and the next block asked to read before they were
  function automatic void check_drained(string what, int dropped_before, int held_before, bit writes);
    $display("%s: %0d reads and %0d writes in flight at the reset, %0d responses dropped, %0d cycles of held requests",
             what, fabric.reads_at_reset, fabric.writes_at_reset, fabric.dropped - dropped_before,
             fabric.held_requests - held_before);
    if (fabric.reads_at_reset < 16) begin
      report($sformatf("%s: %0d reads in flight at the reset, expected 16 or more", what, fabric.reads_at_reset));
    end
    if (writes && fabric.writes_at_reset == 0) begin
      report($sformatf("%s: no write in flight at the reset", what));
    end
    if (fabric.dropped - dropped_before != fabric.reads_at_reset) begin
      report($sformatf("%s: the router endpoint dropped %0d of the %0d responses in flight", what,
                       fabric.dropped - dropped_before, fabric.reads_at_reset));
    end
    if (fabric.held_requests == held_before) begin
      report($sformatf("%s: no read request waited for the router endpoint to drain", what));
    end
  endfunction

  task automatic test_core_reset();
    int block;
    int queued;
    int dropped;
    int held;
    logic [31:0] data;
    bit slverr;
    bit cut;
    logic [39:0] fresh_a = 40'h6D_0000_0000;
    logic [39:0] fresh_b = 40'h2E_0100_0040;
    int link_edges [] = '{1, 12};

    // mid-load, reads in flight. Their latency outlasts the commit after the
    // reset, so the next block asks to read while the endpoint still drains them.
    fabric.configure(1000, 0, 0, 0, 0, seed);
    fabric.write_latency = 300;
    launch("len4092", 8'h31, block);
    wait_in_flight(16, 0, 0, block, 20000);
    dropped = fabric.dropped;
    held = fabric.held_requests;
    core_reset(5);
    fabric.configure(24, 0, 0, 0, 0, seed);
    launch_case("len136", 8'h32);
    await_core_release();
    stage_bases(DEFAULT_A, DEFAULT_B);
    commit_bases();
    wait_idle(30000);
    check_drained("reset in mid-load", dropped, held, 1'b0);
    expect_idle_registers("after the reset in mid-load");

    // mid-pass, scratch reads in flight
    launch("len4092", 8'h33, block);
    while (fabric.block_scratch_reads(block) == 0 && !blocks[block].done) begin
      @(posedge clk);
    end
    fabric.configure(1000, 0, 0, 0, 0, seed);
    wait_in_flight(16, 16, 16, block, 20000);
    dropped = fabric.dropped;
    held = fabric.held_requests;
    core_reset(3);
    fabric.configure(24, 0, 0, 0, 0, seed);
    launch_case("len300", 8'h34);
    launch_case("len17", 8'h35);
    await_core_release();
    stage_bases(DEFAULT_A, DEFAULT_B);
    commit_bases();
    wait_idle(30000);
    check_drained("reset in mid-pass", dropped, held, 1'b1);
    fabric.write_latency = 0;

    // second flit of a descriptor on the link at the first edge of the reset
    qm.hold = 1'b1;
    launch_case("len136", 8'h36);
    repeat (3) @(posedge clk);
    qm.hold = 1'b0;
    do begin
      @(posedge clk);
      #(period_ns * 0.1);
    end while (!(desc_valid && qm.sending_second));
    core_reset(4);
    if (pending.size() != 0) begin
      report("descriptor on the link at the reset still queued");
    end
    launch_case("len9", 8'h37);
    await_core_release();
    stage_bases(DEFAULT_A, DEFAULT_B);
    commit_bases();
    wait_idle(30000);
    expect_idle_registers("after the reset with a flit on the link");

    // a descriptor queued at the queue manager across a core reset alone. Nothing
    // runs, and no credit is granted, until software commits the bases again.
    launch_case("len300", 8'h38);
    wait_idle(30000);
    qm.hold = 1'b1;
    launch("len300", 8'h39, queued);
    fork
      core_reset(150);
      begin
        repeat (4) @(posedge pclk);
        apb_access(1'b0, REG_ID, 32'h0, data, slverr, cut);
        if (!slverr || data != 0 || apb_waits != 0) begin
          report($sformatf("APB read in the core reset: data %h error %0d after %0d waits", data, slverr, apb_waits));
        end
        apb_access(1'b1, REG_SCRATCH_A_LO, 32'h40, data, slverr, cut);
        if (!slverr || apb_waits != 0) begin
          report("APB write in the core reset did not end at once with an error");
        end
        apb_access(1'b1, REG_COMMIT, 32'h1, data, slverr, cut);
        if (!slverr || apb_waits != 0) begin
          report("COMMIT in the core reset did not end at once with an error");
        end
      end
    join
    qm.hold = 1'b0;
    if (pending.size() != 1 || qm.waiting_flits() != 2) begin
      report($sformatf("%0d blocks and %0d flits queued after the reset, expected 1 and 2", pending.size(),
                       qm.waiting_flits()));
    end
    await_core_release();
    repeat (400) @(posedge clk);
    if (qm.credits_received != 0 || fabric.block_reads(queued) != 0) begin
      report($sformatf("%0d descriptor credits and %0d reads without a commit since the reset", qm.credits_received,
                       fabric.block_reads(queued)));
    end
    reg_expect(REG_ID, ID_VALUE, "reset value");
    for (int k = 1; k <= register_count; k++) begin
      reg_expect(12'(4 * k), 32'h0, "reset value");
    end
    for (int bank = 0; bank < bank_count; bank++) begin
      reg_expect(REG_REFETCH + 12'(4 * bank), 32'h0, "REFETCH reset value");
    end
    stage_bases(fresh_a, fresh_b);
    repeat (40) @(posedge clk);
    if (qm.credits_received != 0) begin
      report("descriptor credits after staging without a commit");
    end
    commit_bases();
    await_credits();
    expect_active(fresh_a, fresh_b, "bases committed after the core reset");
    wait_idle(30000);
    if (!blocks[queued].done || blocks[queued].base_a != fresh_a || blocks[queued].base_b != fresh_b) begin
      report("block queued across the core reset did not run on the bases committed after it");
    end
    expect_idle_registers("after the block queued across the reset");

    // COMMIT as the core leaves reset: it ends with an error, or takes effect
    core_reset(20);
    apb_access(1'b1, REG_COMMIT, 32'h1, data, slverr, cut);
    reg_expect(REG_STATUS, {30'h0, !slverr, 1'b0}, "STATUS after a COMMIT at the release");
    if (slverr) begin
      commit_bases();
    end
    await_credits();
    launch_case("len9", 8'h3A);
    wait_idle(30000);

    // APB access in flight when the core reset starts
    fork
      begin
        apb_access(1'b0, REG_STATUS, 32'h0, data, slverr, cut);
        if (cut) begin
          report("APB access cut by the core reset");
        end
      end
      begin
        wait (apb_psel && apb_penable);
        #2.0;
        core_reset(40);
      end
    join
    await_core_release();
    reg_expect(REG_ID, ID_VALUE, "after the reset under an access");

    // the link endpoints leave reset at the earliest and the latest edge that
    // the integration requirements allow, three before and eight after the engine
    foreach (link_edges[k]) begin
      core_reset(12, link_edges[k]);
      await_core_release();
      stage_bases(DEFAULT_A, DEFAULT_B);
      commit_bases();
      launch_case("len9", 8'hF0 + 8 * k);
      launch_case("len136", 8'hF1 + 8 * k);
      launch_case("len2", 8'hF2 + 8 * k);
      launch_case("len300", 8'hF3 + 8 * k);
      launch_case("len17", 8'hF4 + 8 * k);
      launch_case("len5", 8'hF5 + 8 * k);
      wait_idle(60000);
      $display("link endpoints out of reset at edge %0d after rst_n rises, first completion credit at edge %0d",
               link_edges[k], first_cmpl_credit_edge);
      if (first_cmpl_credit_edge != link_edges[k] + 16) begin
        report($sformatf("first completion credit at edge %0d, expected 16 cycles after the link release at %0d",
                         first_cmpl_credit_edge, link_edges[k]));
      end
      expect_idle_registers($sformatf("after the reset with the link released at edge %0d", link_edges[k]));
    end

    // a block with the bases set again
    launch_case("len300", 8'h3B);
    wait_idle(30000);
    expect_idle_registers("after the core resets");
  endtask

  task automatic apb_reset_pulse();
    #1.7;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.9;
    presetn = 1'b1;
  endtask

  // presetn falls at an offset in ns from the setup edge of a write, which
  // comes two pclk edges after the fork
  task automatic cut_write(logic [11:0] addr, logic [31:0] value, real offset, output bit cut);
    logic [31:0] data;
    bit slverr;
    fork
      begin
        @(posedge pclk);
        apb_access(1'b1, addr, value, data, slverr, cut);
      end
      begin
        @(posedge pclk);
        #(2.0 * pclk_period + offset);
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        #2.9;
        presetn = 1'b1;
      end
    join
    if (!cut && slverr) begin
      report($sformatf("write to %h ended with an error before presetn fell", addr));
    end
  endtask

  real cut_offsets [] = '{-10.5, -10.0, -9.5, -0.5, 0.0, 0.5, 9.5, 10.0, 10.5, 20.0};

  task automatic test_apb_reset();
    int block;
    logic [31:0] data;
    bit slverr;
    bit cut;
    launch("len4092", 8'h41, block);
    wait_until_started(block, 20000);
    reg_write(REG_SCRATCH_B_LO, 32'h1234_5600);
    staged_b[31:0] = 32'h1234_5600;

    // reset in a write, then an access in the first cycle after
    fork
      apb_access(1'b1, REG_SCRATCH_A_LO, 32'hCAFE_0000, data, slverr, cut);
      begin
        wait (apb_psel && apb_penable);
        apb_reset_pulse();
      end
    join
    if (!cut) begin
      report("APB write ended before the APB reset cut it");
    end
    apb_access(1'b0, REG_ID, 32'h0, data, slverr, cut);
    if (slverr || cut || data != ID_VALUE) begin
      report($sformatf("first access after the APB reset: data %h error %0d", data, slverr));
    end
    reg_read(REG_SCRATCH_A_LO, data);
    if (data != DEFAULT_A[31:0] && data != 32'hCAFE_0000) begin
      report($sformatf("write cut by the APB reset left %h", data));
    end
    staged_a[31:0] = data;
    reg_expect(REG_SCRATCH_B_LO, 32'h1234_5600, "staged base across the APB reset");
    expect_active(DEFAULT_A, DEFAULT_B, "committed bases across the APB reset");

    // reset in a read
    fork
      apb_access(1'b0, REG_STATUS, 32'h0, data, slverr, cut);
      begin
        wait (apb_psel && apb_penable);
        apb_reset_pulse();
      end
    join
    reg_expect(REG_ID, ID_VALUE, "first access after the second APB reset");

    // reset with no access, then a write in the first cycle after
    apb_reset_pulse();
    reg_write(REG_SCRATCH_B_HI, 32'h77);
    staged_b[39:32] = 8'h77;
    reg_expect(REG_SCRATCH_B_HI, 32'h77, "write after the APB reset");

    // setup phase from the second edge after presetn rises to the first edge out of reset
    for (int setup_at = 2; setup_at <= 5; setup_at++) begin
      logic [31:0] value = 32'h5A00_0000 | (32'(setup_at) << 8);
      apb_reset_pulse();
      repeat (setup_at - 2) @(posedge pclk);
      apb_access(1'b1, REG_SCRATCH_B_LO, value, data, slverr, cut);
      if (slverr || cut || apb_setup_edge != setup_at) begin
        report($sformatf("write with its setup at edge %0d (seen %0d) after the APB reset: error %0d cut %0d",
                         setup_at, apb_setup_edge, slverr, cut));
      end
      staged_b[31:0] = value;
      apb_reset_pulse();
      repeat (setup_at - 2) @(posedge pclk);
      apb_access(1'b0, REG_SCRATCH_B_LO, 32'h0, data, slverr, cut);
      if (slverr || cut || data != value || apb_setup_edge != setup_at) begin
        report($sformatf("read with its setup at edge %0d (seen %0d) after the APB reset: data %h error %0d cut %0d",
                         setup_at, apb_setup_edge, data, slverr, cut));
      end
    end
    if (blocks[block].done) begin
      report("block ended before the APB resets were over");
    end
    wait_idle(60000);
    expect_idle_registers("after the APB resets");

    // presetn falls before, at and after the edge ahead of the setup phase, the
    // setup edge and the first access edge of a write. Zero-delay simulation
    // cannot show the skew between registers that the reset synchronizer
    // removes, which the timing of the reset paths covers instead.
    foreach (cut_offsets[k]) begin
      logic [31:0] old_value = staged_a[31:0];
      logic [31:0] new_value = 32'h7100_0000 | (32'(k) << 12);
      logic [39:0] next_a = 40'h19_0000_0000 + (40'(k) << 20);
      logic [39:0] next_b = 40'h2A_0000_0040 + (40'(k) << 20);
      logic [31:0] active [4];
      bit written;
      bit took;

      cut_write(REG_SCRATCH_A_LO, new_value, cut_offsets[k], cut);
      if (apb_setup_edge != 0) begin
        report($sformatf("write at offset %0.1f had its setup phase at edge %0d after presetn rose", cut_offsets[k],
                         apb_setup_edge));
      end
      apb_access(1'b0, REG_SCRATCH_A_LO, 32'h0, data, slverr, cut);
      if (slverr || cut) begin
        report($sformatf("first access after presetn at offset %0.1f: error %0d cut %0d", cut_offsets[k], slverr, cut));
      end
      if (data != old_value && data != new_value) begin
        report($sformatf("write cut by presetn at offset %0.1f left %h, neither %h nor %h", cut_offsets[k], data,
                         old_value, new_value));
      end
      staged_a[31:0] = data;
      written = data == new_value;

      // COMMIT on a core that has had none since its reset
      core_reset(6);
      await_core_release();
      stage_bases(next_a, next_b);
      cut_write(REG_COMMIT, 32'h1, cut_offsets[k], cut);
      reg_read(REG_STATUS, data);
      took = data[1];
      reg_read(REG_ACTIVE_A_LO, active[0]);
      reg_read(REG_ACTIVE_A_HI, active[1]);
      reg_read(REG_ACTIVE_B_LO, active[2]);
      reg_read(REG_ACTIVE_B_HI, active[3]);
      if (took && {active[1][7:0], active[0], active[3][7:0], active[2]} != {next_a, next_b}
          || !took && {active[1], active[0], active[3], active[2]} != 0
          || active[1][31:8] != 0 || active[3][31:8] != 0) begin
        report($sformatf("COMMIT cut by presetn at offset %0.1f: STATUS bit 1 %0d, bases %h_%h %h_%h", cut_offsets[k],
                         took, active[1], active[0], active[3], active[2]));
      end
      $display("presetn at %0.1f ns from the setup edge: SCRATCH_A_LO written %0d, COMMIT taken %0d, cut %0d",
               cut_offsets[k], written, took, cut);
      if (took) begin
        committed_a = next_a;
        committed_b = next_b;
        note_configured();
      end else begin
        repeat (100) @(posedge clk);
        if (qm.credits_received != 0) begin
          report($sformatf("descriptor credits after a COMMIT cut at offset %0.1f that did not take effect",
                           cut_offsets[k]));
        end
        commit_bases();
      end
      await_credits();
    end

    stage_bases(DEFAULT_A, DEFAULT_B);
    commit_bases();
    launch_case("len300", 8'h42);
    wait_idle(30000);
    expect_idle_registers("after a block behind the APB resets");
  endtask

  task automatic test_commit();
    logic [11:0] unmapped [] = '{12'h034, 12'h038, 12'h03C, 12'h044, 12'h0FC, 12'h140, 12'h200, 12'h800, 12'hFFC};
    logic [39:0] second_a = 40'h33_0000_0000;
    logic [39:0] second_b = 40'h44_0000_0040;
    logic [39:0] third_a = 40'h2B_1000_0000;
    logic [39:0] third_b = 40'h1C_2000_0080;
    logic [39:0] fourth_a = 40'h6E_0400_0000;
    logic [39:0] fourth_b = 40'h3D_0000_0040;
    logic [39:0] fifth_a = 40'h4F_2000_00C0;
    logic [39:0] fifth_b = 40'h27_0600_0000;
    apb_step steps [$];
    logic [31:0] data;
    bit slverr;
    bit cut;
    int block;
    int highest;
    bit [3:0] seen;

    // register map
    foreach (unmapped[k]) begin
      apb_access(1'b0, unmapped[k], 32'h0, data, slverr, cut);
      if (!slverr || data != 0) begin
        report($sformatf("read of unmapped %h: data %h error %0d", unmapped[k], data, slverr));
      end
      apb_access(1'b1, unmapped[k], 32'hFFFF_FFFF, data, slverr, cut);
      if (!slverr) begin
        report($sformatf("write of unmapped %h without an error", unmapped[k]));
      end
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_LAST, 32'hFFFF_FFFF);
    reg_write(REG_LAST_CYCLES, 32'hFFFF_FFFF);
    reg_write(REG_ACTIVE_A_LO, 32'hFFFF_FFC0);
    reg_write(REG_ACTIVE_B_HI, 32'hFF);
    reg_write(REG_REFETCH + 12'h3C, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, "read-only identifier");
    reg_expect(REG_REFETCH + 12'h3C, 32'h0, "read-only REFETCH");
    expect_active(DEFAULT_A, DEFAULT_B, "read-only bases");
    expect_idle_registers("read-only status");
    reg_expect(REG_COMMIT, 32'h0, "write-only COMMIT");
    reg_expect(REG_REFETCH_CLEAR, 32'h0, "write-only REFETCH_CLEAR");
    reg_write(REG_SCRATCH_A_HI, 32'hFFFF_FFFF);
    reg_expect(REG_SCRATCH_A_HI, 32'hFF, "unused bits");
    reg_write(REG_SCRATCH_A_HI, {24'h0, DEFAULT_A[39:32]});
    reg_write(REG_COMMIT, 32'h0);
    expect_active(DEFAULT_A, DEFAULT_B, "COMMIT written with bit 0 clear");

    // staged bases stay staged until the commit
    stage_bases(second_a, second_b);
    expect_active(DEFAULT_A, DEFAULT_B, "staged without a commit");
    launch_case("len300", 8'h51);
    wait_idle(30000);

    // a base update straddling a block start
    launch("len4092", 8'h52, block);
    wait_until_started(block, 20000);
    reg_write(REG_SCRATCH_A_LO, third_a[31:0]);
    launch("refetch", 8'h53, block);
    wait_until_started(block, 40000);
    reg_write(REG_SCRATCH_A_HI, {24'h0, third_a[39:32]});
    reg_write(REG_SCRATCH_B_LO, third_b[31:0]);
    reg_write(REG_SCRATCH_B_HI, {24'h0, third_b[39:32]});
    staged_a = third_a;
    staged_b = third_b;
    commit_bases();
    expect_active(third_a, third_b, "bases committed while a block runs");

    // STATUS while the block runs
    highest = 0;
    seen = '0;
    while (!blocks[block].done) begin
      reg_read(REG_STATUS, data);
      if (blocks[block].done) begin
        break;
      end
      if (!data[0] || !data[1] || int'(data[7:4]) > 3 || int'(data[7:4]) < highest || data[31:16] != 0
          || data[3:2] != 0) begin
        report($sformatf("STATUS %h while a three-pass block runs", data));
      end
      if (int'(data[7:4]) > highest) begin
        highest = int'(data[7:4]);
      end
      seen[data[7:4] & 4'h3] = 1'b1;
      if (data[15:8] != 8'(all_completions)) begin
        report($sformatf("STATUS counts %0d blocks, expected %0d", data[15:8], all_completions));
      end
    end
    if (seen[3:1] != 3'b111) begin
      report($sformatf("STATUS showed passes %b of 1 to 3", seen[3:1]));
    end
    wait_idle(60000);
    expect_idle_registers("after the straddled block");

    // the next block takes the new bases
    launch_case("len300", 8'h54);
    wait_idle(30000);
    launch_case("len4097", 8'h55);
    wait_idle(60000);
    expect_idle_registers("after the blocks on the new bases");

    // back-to-back accesses on an idle engine: stage, read back, commit, read the result
    staged_a = fourth_a;
    staged_b = fourth_b;
    committed_a = fourth_a;
    committed_b = fourth_b;
    bind_waiting_blocks();
    steps = {};
    steps.push_back(write_step(REG_SCRATCH_A_LO, fourth_a[31:0]));
    steps.push_back(read_step(REG_SCRATCH_A_LO, fourth_a[31:0]));
    steps.push_back(write_step(REG_SCRATCH_A_HI, {24'h0, fourth_a[39:32]}));
    steps.push_back(write_step(REG_SCRATCH_B_LO, fourth_b[31:0]));
    steps.push_back(read_step(REG_SCRATCH_A_HI, {24'h0, fourth_a[39:32]}));
    steps.push_back(write_step(REG_SCRATCH_B_HI, {24'h0, fourth_b[39:32]}));
    steps.push_back(read_step(REG_ACTIVE_A_LO, third_a[31:0]));
    steps.push_back(read_step(REG_SCRATCH_B_LO, fourth_b[31:0]));
    steps.push_back(write_step(REG_COMMIT, 32'h1));
    steps.push_back(read_step(REG_STATUS, {16'h0, 8'(all_completions), 8'h02}));
    steps.push_back(read_step(REG_ACTIVE_A_LO, fourth_a[31:0]));
    steps.push_back(read_step(REG_ACTIVE_A_HI, {24'h0, fourth_a[39:32]}));
    steps.push_back(read_step(REG_ACTIVE_B_LO, fourth_b[31:0]));
    steps.push_back(read_step(REG_ACTIVE_B_HI, {24'h0, fourth_b[39:32]}));
    steps.push_back(read_step(12'h034, 32'h0, 1'b1));
    steps.push_back(read_step(REG_ID, ID_VALUE));
    steps.push_back(write_step(12'h200, 32'hFFFF_FFFF, 1'b1));
    steps.push_back(write_step(REG_ID, 32'h0));
    steps.push_back(read_step(REG_ID, ID_VALUE));
    steps.push_back(read_step(REG_LAST, last_completion[31:0]));
    steps.push_back(read_step(REG_LAST_CYCLES, 32'(last_cycles)));
    apb_sequence(steps, "back-to-back on an idle engine");
    launch_case("len300", 8'h56);
    wait_idle(30000);

    // back-to-back accesses under a running block, whose bases stay as they were
    launch("len4092", 8'h57, block);
    wait_until_started(block, 20000);
    staged_a = fifth_a;
    staged_b = fifth_b;
    committed_a = fifth_a;
    committed_b = fifth_b;
    bind_waiting_blocks();
    steps = {};
    steps.push_back(write_step(REG_SCRATCH_A_LO, fifth_a[31:0]));
    steps.push_back(write_step(REG_SCRATCH_A_HI, {24'h0, fifth_a[39:32]}));
    steps.push_back(read_step(REG_STATUS, {16'h0, 8'(all_completions), 8'h03}, 1'b0, 32'hFFFF_FF0F));
    steps.push_back(write_step(REG_SCRATCH_B_LO, fifth_b[31:0]));
    steps.push_back(write_step(REG_SCRATCH_B_HI, {24'h0, fifth_b[39:32]}));
    steps.push_back(read_step(REG_SCRATCH_A_LO, fifth_a[31:0]));
    steps.push_back(read_step(REG_SCRATCH_B_HI, {24'h0, fifth_b[39:32]}));
    steps.push_back(read_step(REG_ACTIVE_B_LO, fourth_b[31:0]));
    steps.push_back(write_step(REG_COMMIT, 32'h1));
    steps.push_back(read_step(REG_ACTIVE_A_LO, fifth_a[31:0]));
    steps.push_back(read_step(REG_ACTIVE_A_HI, {24'h0, fifth_a[39:32]}));
    steps.push_back(read_step(REG_ACTIVE_B_LO, fifth_b[31:0]));
    steps.push_back(read_step(REG_ACTIVE_B_HI, {24'h0, fifth_b[39:32]}));
    steps.push_back(read_step(REG_STATUS, {16'h0, 8'(all_completions), 8'h03}, 1'b0, 32'hFFFF_FF0F));
    steps.push_back(write_step(REG_COMMIT, 32'h0));
    steps.push_back(read_step(12'h0FC, 32'h0, 1'b1));
    steps.push_back(read_step(REG_ACTIVE_B_HI, {24'h0, fifth_b[39:32]}));
    apb_sequence(steps, "back-to-back under a running block");
    if (blocks[block].done) begin
      report("block ended before the back-to-back accesses");
    end
    launch_case("len300", 8'h58);
    wait_idle(60000);
    expect_idle_registers("after the back-to-back accesses");
  endtask

  task automatic test_errors();
    launch_raw("", 0, 8'h70, allocate(64), allocate(128));
    launch_case("len17", 8'h71);
    launch_raw("", 32769, 8'h72, allocate(64), allocate(128));
    launch_raw("", 65535, 8'h73, allocate(64), allocate(128));
    launch_raw("len300", 300, 8'h74, allocate(512) + 40'd32, allocate(512));
    launch_raw("len300", 300, 8'h75, allocate(512), allocate(512) + 40'd8);
    launch_raw("len300", 300, 8'h76, allocate(512) + 40'd1, allocate(512));
    launch_raw("", 0, 8'h77, allocate(512) + 40'd3, allocate(512) + 40'd5);
    launch_case("len300", 8'h78);
    launch_raw("", 32769, 8'h79, allocate(64), allocate(128));
    wait_idle(40000);
    expect_idle_registers("after the error descriptors", 1'b0);

    // unaligned committed scratch bases
    stage_bases(DEFAULT_A + 40'd8, DEFAULT_B);
    commit_bases();
    launch_raw("len9", 9, 8'h7A, allocate(64), allocate(128));
    wait_idle(10000);
    expect_idle_registers("after an unaligned scratch A", 1'b0);
    stage_bases(DEFAULT_A, DEFAULT_B + 40'd16);
    commit_bases();
    launch_raw("len300", 300, 8'h7B, allocate(512), allocate(512));
    wait_idle(10000);
    stage_bases(DEFAULT_A, DEFAULT_B);
    commit_bases();
    launch_case("len136", 8'h7C);
    wait_idle(20000);
    expect_idle_registers("after the aligned bases return", 1'b0);
  endtask

  task automatic test_segments();
    int first;
    launch("segments", 8'hC0, first);
    launch_case("small_tie_free", 8'hC1);
    wait_idle(60000);
    $display("segment-ordered text: %0d cycles for %0d record cycles, %0.3f records per cycle",
             blocks[first].cycles, 3 * 4096, (3 * 4096.0) / real'(blocks[first].cycles));
    $display("FIGURE segment_cycles %0d", blocks[first].cycles);
    expect_idle_registers("after the segment-ordered text");
  endtask

  task automatic run_test();
    bring_up();
    case (test)
      "workload": test_workload();
      "lengths": test_lengths();
      "large": test_large();
      "periodic": test_periodic();
      "refetch": test_refetch();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "commit": test_commit();
      "errors": test_errors();
      "segments": test_segments();
      default: report($sformatf("unknown test %s", test));
    endcase
    if (credit_sets != expected_credit_sets) begin
      report($sformatf("initial descriptor credits seen after %0d of %0d first commits since a core reset", credit_sets,
                       expected_credit_sets));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog));
    refetch_table = $test$plusargs("refetch_table");
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 1;
    end
    fabric.configure(24, 0, 0, 0, 0, seed);
    qm.configure(0, 4, seed * 7 + 1);
    $display("test %s seed %0d clock %0.3f ns", test, seed, period_ns);
    run_test();
    wait_idle(100000);
    finish_bench();
  end

endmodule
