module fabric_model (
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,

  input  logic          rd_req_valid,
  output logic          rd_req_ready,
  input  logic [39:0]   rd_req_addr,

  output logic          rd_rsp_valid,
  input  logic          rd_rsp_ready,
  output logic [255:0]  rd_rsp_data,

  input  logic          wr_valid,
  output logic          wr_ready,
  input  logic [39:0]   wr_addr,
  input  logic [255:0]  wr_data,
  input  logic [31:0]   wr_strb
);

  localparam int DEST = 0;
  localparam int TRAILER = 1;
  localparam int SCRATCH = 2;
  localparam int SOURCE = 3;
  localparam int SCRATCH_READ = 4;

  typedef struct {
    logic [39:0] base;
    logic [39:0] limit;
    int kind;
    int block;
  } window_t;

  typedef struct {
    logic [511:0] line;
    longint due;
    int epoch;
  } response_t;

  typedef struct {
    logic [39:0] addr;
    logic [255:0] data;
    logic [31:0] strb;
    longint due;
    int epoch;
  } write_t;

  // memory, one entry per 32-byte beat
  logic [255:0] memory [logic [34:0]];

  // settings
  int latency = 24;
  int req_stall = 0;
  int rsp_stall = 0;
  int wr_stall = 0;
  int extra_latency = 0;
  int write_latency = 0;
  int unsigned random_state = 32'h1234_5678;

  // state and counters
  window_t windows [$];
  response_t responses [$];
  write_t writes_in_flight [$];
  longint last_write_cycle [int];
  int source_reads [int];
  int scratch_reads [int];
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int beat_index = 0;
  logic req_ready_q = 1'b0;
  logic wr_ready_q = 1'b0;
  logic req_waiting = 1'b0;
  logic [39:0] req_waiting_addr;
  logic wr_waiting = 1'b0;
  logic [39:0] wr_waiting_addr;
  logic [255:0] wr_waiting_data;
  logic [31:0] wr_waiting_strb;

  // router endpoint: the epoch counts its resets, and traffic of an earlier
  // epoch is what it accepted before the last one
  int epoch = 0;
  logic in_reset = 1'b0;
  logic draining = 1'b0;
  int stale_reads = 0;
  int stale_writes = 0;
  int reads_at_reset = 0;
  int writes_at_reset = 0;
  int dropped = 0;
  int held_requests = 0;

  // the endpoint takes no transfer while rst_n is low, nor while traffic
  // from before its reset is still in the fabric
  assign rd_req_ready = req_ready_q & rst_n & ~draining;
  assign wr_ready = wr_ready_q & rst_n & ~draining;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void configure(int read_latency, int req_percent, int rsp_percent, int wr_percent,
                                    int extra, int unsigned seed);
    latency = read_latency;
    req_stall = req_percent;
    rsp_stall = rsp_percent;
    wr_stall = wr_percent;
    extra_latency = extra;
    random_state = (seed == 0) ? 32'h1234_5678 : seed;
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR fabric: %s (cycle %0d)", text, cycle);
    end
  endfunction

  // memory access for the testbench
  function automatic logic [255:0] fill_beat(logic [34:0] beat);
    logic [255:0] value;
    for (int k = 0; k < 32; k++) begin
      value[8 * k +: 8] = 8'hA5 ^ beat[7:0] ^ 8'(k);
    end
    return value;
  endfunction

  function automatic logic [255:0] read_beat(logic [34:0] beat);
    if (memory.exists(beat)) begin
      return memory[beat];
    end
    return fill_beat(beat);
  endfunction

  function automatic logic [7:0] peek(logic [39:0] addr);
    logic [255:0] value = read_beat(addr[39:5]);
    return value[8 * addr[4:0] +: 8];
  endfunction

  function automatic void poke(logic [39:0] addr, logic [7:0] data);
    logic [255:0] value = read_beat(addr[39:5]);
    value[8 * addr[4:0] +: 8] = data;
    memory[addr[39:5]] = value;
  endfunction

  // windows
  function automatic void add_window(logic [39:0] base, logic [39:0] limit, int kind, int block);
    window_t entry;
    entry.base = base;
    entry.limit = limit;
    entry.kind = kind;
    entry.block = block;
    windows.push_back(entry);
  endfunction

  function automatic void remove_windows(int block);
    window_t kept [$];
    foreach (windows[k]) begin
      if (windows[k].block != block) begin
        kept.push_back(windows[k]);
      end
    end
    windows = kept;
  endfunction

  function automatic void clear_windows();
    windows.delete();
  endfunction

  function automatic longint block_last_write(int block);
    if (last_write_cycle.exists(block)) begin
      return last_write_cycle[block];
    end
    return -1;
  endfunction

  function automatic int block_reads(int block);
    return source_reads.exists(block) ? source_reads[block] : 0;
  endfunction

  function automatic int block_scratch_reads(int block);
    return scratch_reads.exists(block) ? scratch_reads[block] : 0;
  endfunction

  function automatic int outstanding();
    return responses.size();
  endfunction

  function automatic int writes_pending();
    return writes_in_flight.size();
  endfunction

  // writes in flight
  function automatic void apply_write(logic [39:0] addr, logic [255:0] data, logic [31:0] strb);
    logic [255:0] value = read_beat(addr[39:5]);
    for (int k = 0; k < 32; k++) begin
      if (strb[k]) begin
        value[8 * k +: 8] = data[8 * k +: 8];
      end
    end
    memory[addr[39:5]] = value;
  endfunction

  function automatic void land_due_writes();
    while (writes_in_flight.size() > 0 && writes_in_flight[0].due <= cycle) begin
      write_t entry = writes_in_flight.pop_front();
      apply_write(entry.addr, entry.data, entry.strb);
      if (entry.epoch != epoch) begin
        stale_writes--;
      end
    end
  endfunction

  // a read of this port goes behind every earlier write of this epoch to its line
  function automatic void land_line(logic [39:0] addr);
    write_t kept [$];
    foreach (writes_in_flight[k]) begin
      if (writes_in_flight[k].epoch == epoch && writes_in_flight[k].addr[39:6] == addr[39:6]) begin
        apply_write(writes_in_flight[k].addr, writes_in_flight[k].data, writes_in_flight[k].strb);
      end else begin
        kept.push_back(writes_in_flight[k]);
      end
    end
    writes_in_flight = kept;
  endfunction

  // accepted writes are visible before the queue manager acts on a completion
  function automatic void land_writes();
    write_t kept [$];
    foreach (writes_in_flight[k]) begin
      if (writes_in_flight[k].epoch == epoch) begin
        apply_write(writes_in_flight[k].addr, writes_in_flight[k].data, writes_in_flight[k].strb);
      end else begin
        kept.push_back(writes_in_flight[k]);
      end
    end
    writes_in_flight = kept;
  endfunction

  function automatic int find_window(logic [39:0] addr, bit read);
    foreach (windows[k]) begin
      if ((windows[k].kind >= SOURCE) == read && addr >= windows[k].base && addr < windows[k].limit) begin
        return k;
      end
    end
    return -1;
  endfunction

  // write checks
  function automatic void check_write(logic [39:0] addr, logic [31:0] strb);
    int hit;
    logic [31:0] expected;
    if (addr[4:0] != 0) begin
      report($sformatf("write address %h not beat aligned", addr));
    end
    if (strb == 0) begin
      report($sformatf("write to %h with no strobe", addr));
    end
    for (int k = 0; k < 32; k++) begin
      if (strb[k]) begin
        hit = find_window(addr + 40'(k), 1'b0);
        if (hit < 0) begin
          report($sformatf("write to %h byte %0d outside every window", addr, k));
          return;
        end
      end
    end
    hit = -1;
    for (int k = 0; k < 32 && hit < 0; k++) begin
      if (strb[k]) begin
        hit = find_window(addr + 40'(k), 1'b0);
      end
    end
    if (hit < 0) begin
      return;
    end
    expected = 0;
    for (int k = 0; k < 32; k++) begin
      if (addr + 40'(k) >= windows[hit].base && addr + 40'(k) < windows[hit].limit) begin
        expected[k] = 1'b1;
      end
    end
    if ((windows[hit].kind == SCRATCH || windows[hit].kind == TRAILER) && strb != expected) begin
      report($sformatf("write to %h strobes %h, expected the whole beat %h", addr, strb, expected));
    end
    last_write_cycle[windows[hit].block] = cycle;
  endfunction

  // read checks
  function automatic void check_read(logic [39:0] addr);
    int hit;
    if (addr[5:0] != 0) begin
      report($sformatf("read address %h not line aligned", addr));
    end
    hit = find_window(addr, 1'b1);
    if (hit < 0 || addr + 40'd64 > windows[hit].limit) begin
      report($sformatf("read of line %h outside every source and scratch window", addr));
    end else if (windows[hit].kind == SOURCE) begin
      source_reads[windows[hit].block] = block_reads(windows[hit].block) + 1;
    end else begin
      scratch_reads[windows[hit].block] = block_scratch_reads(windows[hit].block) + 1;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n && !in_reset) begin
      epoch++;
      stale_reads = responses.size();
      stale_writes = writes_in_flight.size();
      reads_at_reset = stale_reads;
      writes_at_reset = stale_writes;
    end
    in_reset <= !rst_n;

    // the fabric is not reset: earlier writes land, and the endpoint drops
    // the responses of earlier reads as they come back
    land_due_writes();
    while (responses.size() > 0 && responses[0].epoch != epoch && responses[0].due <= cycle) begin
      void'(responses.pop_front());
      stale_reads--;
      dropped++;
    end
    draining <= stale_reads > 0 || stale_writes > 0;
    if (rst_n && draining && rd_req_valid) begin
      held_requests++;
    end

    if (!rst_n) begin
      beat_index <= 0;
      rd_rsp_valid <= 1'b0;
      req_ready_q <= 1'b0;
      wr_ready_q <= 1'b0;
      req_waiting <= 1'b0;
      wr_waiting <= 1'b0;
    end else begin
      // protocol: valid and payload held until ready
      if (req_waiting && (!rd_req_valid || rd_req_addr != req_waiting_addr)) begin
        report("read request dropped or changed before ready");
      end
      if (wr_waiting && (!wr_valid || wr_addr != wr_waiting_addr || wr_data != wr_waiting_data
                         || wr_strb != wr_waiting_strb)) begin
        report($sformatf("write dropped or changed before ready: valid %0d address %h, held %h", wr_valid, wr_addr,
                         wr_waiting_addr));
      end
      req_waiting <= rd_req_valid && !rd_req_ready;
      req_waiting_addr <= rd_req_addr;
      wr_waiting <= wr_valid && !wr_ready;
      wr_waiting_addr <= wr_addr;
      wr_waiting_data <= wr_data;
      wr_waiting_strb <= wr_strb;

      // read request
      if (rd_req_valid && rd_req_ready) begin
        response_t entry;
        check_read(rd_req_addr);
        land_line(rd_req_addr);
        entry.epoch = epoch;
        entry.line = {read_beat({rd_req_addr[39:6], 1'b1}), read_beat({rd_req_addr[39:6], 1'b0})};
        entry.due = cycle + longint'(latency);
        if (extra_latency > 0) begin
          entry.due += longint'(next_random() % (extra_latency + 1));
        end
        if (responses.size() > 0 && entry.due < responses[$].due) begin
          entry.due = responses[$].due;
        end
        responses.push_back(entry);
        reads++;
      end

      // read response, low beat first
      begin
        int next_beat;
        next_beat = beat_index;
        if (rd_rsp_valid && rd_rsp_ready) begin
          if (beat_index == 1) begin
            void'(responses.pop_front());
            next_beat = 0;
          end else begin
            next_beat = 1;
          end
        end
        beat_index <= next_beat;
        if (!(rd_rsp_valid && !rd_rsp_ready)) begin
          rd_rsp_valid <= 1'b0;
          if (responses.size() > 0 && responses[0].epoch == epoch && (next_beat == 1 || cycle + 1 >= responses[0].due)
              && !chance(rsp_stall)) begin
            rd_rsp_valid <= 1'b1;
            rd_rsp_data <= (next_beat == 1) ? responses[0].line[511:256] : responses[0].line[255:0];
          end
        end
      end

      // write
      if (wr_valid && wr_ready) begin
        check_write(wr_addr, wr_strb);
        if (write_latency == 0) begin
          apply_write(wr_addr, wr_data, wr_strb);
        end else begin
          write_t entry;
          entry.addr = wr_addr;
          entry.data = wr_data;
          entry.strb = wr_strb;
          entry.due = cycle + longint'(write_latency);
          entry.epoch = epoch;
          if (writes_in_flight.size() > 0 && entry.due < writes_in_flight[$].due) begin
            entry.due = writes_in_flight[$].due;
          end
          writes_in_flight.push_back(entry);
        end
        writes++;
      end

      // ready stalls
      req_ready_q <= !chance(req_stall);
      wr_ready_q <= !chance(wr_stall);
    end
  end

endmodule
