module queue_manager (
  input  logic          clk,
  input  logic          rst_n,
  input  longint        cycle,

  output logic          desc_valid,
  output logic [63:0]   desc_data,
  input  logic          desc_credit,

  input  logic          cmpl_valid,
  input  logic [63:0]   cmpl_data,
  output logic          cmpl_credit
);

  // descriptor side
  logic [63:0] flits [$];
  int desc_credits = 0;
  int credits_received = 0;
  int flits_sent = 0;
  int accepted = 0;
  longint accepted_cycle [$];
  logic sending_second = 1'b0;
  int gap_percent = 0;
  bit hold = 1'b0;

  // completion side
  int credit_target = 4;
  int engine_credits = 0;
  int completions = 0;
  logic [63:0] completion_data [$];
  longint completion_cycle [$];
  logic credit_q = 1'b0;
  longint credit_due_cycle [$];
  int credit_due_count [$];

  // rst_n here is the endpoints' own, released by the testbench
  int since_release = 0;

  int errors = 0;
  int unsigned random_state = 32'h0BAD_5EED;

  assign cmpl_credit = credit_q & rst_n;

  function automatic bit chance(int percent);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (random_state % 100) < percent;
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR link: %s (cycle %0d)", text, cycle);
    end
  endfunction

  function automatic void push_descriptor(logic [63:0] first, logic [63:0] second);
    flits.push_back(first);
    flits.push_back(second);
  endfunction

  function automatic void configure(int gap, int target, int unsigned seed);
    gap_percent = gap;
    credit_target = target;
    if (seed != 0) begin
      random_state = seed;
    end
  endfunction

  function automatic longint pop_accepted();
    if (accepted_cycle.size() == 0) begin
      return -1;
    end
    return accepted_cycle.pop_front();
  endfunction

  function automatic bit pop_completion(output logic [63:0] data, output longint at);
    if (completion_data.size() == 0) begin
      return 1'b0;
    end
    data = completion_data.pop_front();
    at = completion_cycle.pop_front();
    return 1'b1;
  endfunction

  function automatic int waiting_flits();
    return flits.size();
  endfunction

  // the endpoint resets at the clock, so a flit driven before rst_n falls is
  // still offered at the first edge of the reset, which the engine must ignore
  always @(posedge clk) begin
    if (!rst_n) begin
      if (desc_credit && cycle >= 4) begin
        report("desc_credit while the link endpoint is in reset, the credit is lost");
      end

      // whole descriptors not yet sent stay queued, the rest of a half-sent one is dropped
      if (flits_sent % 2 == 1 && flits.size() > 0) begin
        void'(flits.pop_front());
      end
      accepted_cycle.delete();
      completion_data.delete();
      completion_cycle.delete();
      credit_due_cycle.delete();
      credit_due_count.delete();
      desc_valid <= 1'b0;
      sending_second <= 1'b0;
      credit_q <= 1'b0;
      desc_credits = 0;
      credits_received = 0;
      flits_sent = 0;
      accepted = 0;
      engine_credits = 0;
      completions = 0;
      since_release = 0;
    end else begin
      since_release++;

      // descriptor flits and credits
      if (desc_valid && sending_second) begin
        accepted++;
        accepted_cycle.push_back(cycle);
      end
      if (desc_credit) begin
        credits_received++;
        desc_credits++;
        if (credits_received > 4 + 2 * accepted) begin
          report($sformatf("%0d descriptor credits for %0d accepted descriptors", credits_received, accepted));
        end
      end
      desc_valid <= 1'b0;
      sending_second <= 1'b0;
      if (!hold && desc_credits > 0 && flits.size() > 0 && !chance(gap_percent)) begin
        desc_valid <= 1'b1;
        desc_data <= flits.pop_front();
        sending_second <= flits_sent % 2 == 1;
        desc_credits--;
        flits_sent++;
      end else begin
        desc_data <= {$urandom(), $urandom()};
      end

      // completions
      if (cmpl_valid) begin
        if (engine_credits == 0) begin
          report("completion sent without a credit");
        end else begin
          engine_credits--;
        end
        completions++;
        completion_data.push_back(cmpl_data);
        completion_cycle.push_back(cycle);
        credit_due_cycle.push_back(cycle + 4);
        credit_due_count.push_back(4 + 2 * completions);
      end
      if (credit_q) begin
        engine_credits++;
      end
      while (credit_due_cycle.size() > 0 && credit_due_cycle[0] <= cycle) begin
        if (credits_received < credit_due_count[0]) begin
          report("descriptor credits not returned by the completion");
        end
        void'(credit_due_cycle.pop_front());
        void'(credit_due_count.pop_front());
      end

      // completion credits, the first transferred 16 cycles after the release
      credit_q <= 1'b0;
      if (since_release >= 15 && engine_credits < credit_target && engine_credits < 15) begin
        credit_q <= 1'b1;
      end
    end
  end

endmodule
