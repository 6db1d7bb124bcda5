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
  longint reset_release = 0;
  longint first_credit_cycle [$];
  logic in_reset = 1'b1;

  // completion side
  int credit_target = 4;
  int engine_credits = 0;
  int completions = 0;
  logic [63:0] completion_data [$];
  longint completion_cycle [$];
  logic credit_q = 1'b0;
  longint credit_due_cycle [$];
  int credit_due_count [$];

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
      flits.delete();
      accepted_cycle.delete();
      completion_data.delete();
      completion_cycle.delete();
      first_credit_cycle.delete();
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
      in_reset <= 1'b1;
    end else begin
      if (in_reset) begin
        reset_release = cycle;
      end
      in_reset <= 1'b0;

      // descriptor flits and credits
      if (desc_valid && sending_second) begin
        accepted++;
        accepted_cycle.push_back(cycle);
      end
      if (desc_credit) begin
        credits_received++;
        desc_credits++;
        if (first_credit_cycle.size() < 4) begin
          first_credit_cycle.push_back(cycle);
          if (first_credit_cycle.size() == 1 && cycle - reset_release > 32) begin
            report($sformatf("first descriptor credit %0d cycles after the reset", cycle - reset_release));
          end
          if (first_credit_cycle.size() > 1 && cycle != first_credit_cycle[first_credit_cycle.size() - 2] + 1) begin
            report("initial descriptor credits not in consecutive cycles");
          end
        end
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

      // initial and later completion credits, once the engine has shown it is out of reset
      credit_q <= 1'b0;
      if (credits_received > 0 && engine_credits < credit_target && engine_credits < 15) begin
        credit_q <= 1'b1;
      end
    end
  end

endmodule
