module tie_port
  import bwt_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst,

  // block parameters
  input  logic [LEN_BITS:0]                      length_less_key,
  input  logic [LEN_BITS-1:0]                    length_less_step,
  input  logic                                   length_short,
  input  logic [63:0]                            head_bytes,

  // one context per node of the level
  input  logic [CONTEXTS-1:0]                    tie_request,
  input  logic [CONTEXTS-1:0][LEN_BITS-1:0]      tie_position_a,
  input  logic [CONTEXTS-1:0][LEN_BITS-1:0]      tie_room_a,
  input  logic [CONTEXTS-1:0][LEN_BITS-1:0]      tie_position_b,
  input  logic [CONTEXTS-1:0][LEN_BITS-1:0]      tie_room_b,
  input  logic [CONTEXTS-1:0]                    tie_index_less,
  output logic [CONTEXTS-1:0]                    tie_result_valid,
  output logic [CONTEXTS-1:0]                    tie_result_less,

  // crossbar requester port
  output logic                                   req_valid,
  output logic [3:0][WORD_ADDR_BITS-1:0]         req_word,
  output logic [3:0]                             req_use,
  input  logic                                   req_grant,
  input  logic                                   rsp_valid,
  input  logic [3:0][63:0]                       rsp_data,

  // refetch probe
  output logic                                   probe_valid,
  output logic [BANK_BITS-1:0]                   probe_bank,
  output logic [3:0]                             probe_cycles,
  output logic                                   probe_waited
);

  localparam int CONTEXT_BITS = CONTEXTS > 1 ? $clog2(CONTEXTS) : 1;
  // reads by context number go through copies padded to a power of two
  localparam int ENTRIES = 1 << CONTEXT_BITS;
  localparam int POS_BITS = LEN_BITS;
  localparam int WORD_BITS = WORD_ADDR_BITS;

  typedef struct packed {
    logic [POS_BITS-1:0] position_a;
    logic [POS_BITS-1:0] room_a;
    logic [POS_BITS-1:0] position_b;
    logic [POS_BITS-1:0] room_b;
    logic [POS_BITS:0]   remain;
  } cursor_t;

  typedef struct packed {
    logic       active;
    logic       issuing;
    logic       fresh;
    logic       seq;
    logic       index_less;
    logic [3:0] age;
  } state_t;

  // contexts
  cursor_t [CONTEXTS-1:0] ctx_cursor;
  state_t  [CONTEXTS-1:0] ctx_state;
  cursor_t [ENTRIES-1:0]  entry_cursor;
  state_t  [ENTRIES-1:0]  entry_state;
  logic    [ENTRIES-1:0]  entry_request;
  logic    [ENTRIES-1:0]  candidate;

  logic [ENTRIES-1:0]      turn;

  // step register, which is the crossbar request
  logic                        step_valid;
  logic                        step_half;
  logic                        step_split;
  logic [CONTEXT_BITS-1:0]     step_context;
  logic                        step_seq;
  logic                        step_first;
  logic                        step_final;
  logic                        step_force;
  logic [3:0][WORD_BITS-1:1]   step_word;
  logic [3:0]                  step_use;
  logic [1:0]                  step_later_use;
  logic                        step_parity_a;
  logic                        step_parity_b;
  logic [2:0]                  step_offset_a;
  logic [2:0]                  step_offset_b;
  logic [3:0]                  step_room_a;
  logic [3:0]                  step_room_b;
  logic [3:0]                  step_age;
  logic                        step_waited;
  logic [BANK_BITS-1:0]        step_bank;

  // issue selection
  logic                        load;
  logic                        step_done;
  logic                        chosen_valid;
  logic [CONTEXT_BITS-1:0]     chosen;
  logic                        chosen_new;
  logic                        chosen_first;
  cursor_t                     cursor;
  cursor_t                     next_cursor;
  logic [3:0]                  chosen_age;

  // step addresses
  logic                        final_step;
  logic [WORD_BITS-1:0]        even_word_a;
  logic [WORD_BITS-1:0]        odd_word_a;
  logic [WORD_BITS-1:0]        even_word_b;
  logic [WORD_BITS-1:0]        odd_word_b;
  logic                        use_even_a;
  logic                        use_odd_a;
  logic                        use_even_b;
  logic                        use_odd_b;
  logic                        split;

  // the next step starts 8 bytes further, taken mod N
  function automatic logic [2*POS_BITS-1:0] advance(input logic [POS_BITS-1:0] position,
                                                    input logic [POS_BITS-1:0] room,
                                                    input logic [POS_BITS-1:0] wrap);
    if (room > POS_BITS'(8)) begin
      return {position + POS_BITS'(8), room - POS_BITS'(8)};
    end
    return {position - wrap, room + wrap};
  endfunction

  // words of one rotation's window, in their parity slots
  function automatic logic [2*WORD_BITS+1:0] window_words(input logic [POS_BITS-1:0] position,
                                                          input logic [POS_BITS-1:0] room);
    logic [WORD_BITS-1:0] first_word;
    logic [WORD_BITS-1:0] second_word;
    logic [2:0] offset;
    logic need_second;
    first_word = WORD_BITS'(position >> 3);
    second_word = first_word + 1'b1;
    offset = position[2:0];
    // a word at or past N is never read, its bytes come from the head register
    need_second = offset != 3'd0 && (room[POS_BITS-1:3] != '0 || room[2:0] > 3'(4'd8 - offset));
    if (first_word[0]) begin
      return {second_word, first_word, need_second, 1'b1};
    end
    return {first_word, second_word, 1'b1, need_second};
  endfunction

  // padded copies
  always_comb begin
    entry_cursor = '0;
    entry_state = '0;
    entry_request = '0;
    entry_cursor[CONTEXTS-1:0] = ctx_cursor;
    entry_state[CONTEXTS-1:0] = ctx_state;
    entry_request[CONTEXTS-1:0] = tie_request;
    // a new tie enters an idle context and may issue in the same cycle; the select is the
    // context's own active bit, so the node's request bit does not fan out over the cursor
    for (int j = 0; j < CONTEXTS; j++) begin
      if (!ctx_state[j].active) begin
        entry_cursor[j].position_a = tie_position_a[j];
        entry_cursor[j].room_a = tie_room_a[j];
        entry_cursor[j].position_b = tie_position_b[j];
        entry_cursor[j].room_b = tie_room_b[j];
        entry_cursor[j].remain = length_less_key;
      end
    end
  end

  // issue: a step per cycle, round-robin over contexts with steps to issue
  assign step_done = req_grant && (!step_split || step_half);
  assign load = !step_valid || step_done;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      candidate[j] = entry_request[j] || entry_state[j].issuing;
    end
  end

  // one-hot choice, first candidate at or after the turn
  logic [ENTRIES-1:0] pick;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic blocked;
      blocked = 1'b0;
      // entry i goes ahead of j when the turn lies on the ring from j + 1 round to i
      for (int i = 0; i < ENTRIES; i++) begin
        for (int t = 0; t < ENTRIES; t++) begin
          if (i != j && ((t <= i) ? (j < t || j > i) : (j < t && j > i))) begin
            blocked = blocked | (turn[t] & candidate[i]);
          end
        end
      end
      pick[j] = candidate[j] && !blocked;
    end
  end

  assign chosen_valid = candidate != '0;

  always_comb begin
    chosen = '0;
    chosen_new = 1'b0;
    chosen_first = 1'b0;
    chosen_age = '0;
    cursor = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (pick[j]) begin
        chosen = chosen | CONTEXT_BITS'(j);
        chosen_new = chosen_new | entry_request[j];
        chosen_first = chosen_first | entry_request[j] | entry_state[j].fresh;
        chosen_age = chosen_age | (entry_request[j] ? 4'd1 : entry_state[j].age + 4'd1);
        cursor = cursor | entry_cursor[j];
      end
    end
  end

  assign final_step = $signed(cursor.remain) <= $signed((POS_BITS + 1)'(8));
  assign {next_cursor.position_a, next_cursor.room_a} = advance(cursor.position_a, cursor.room_a, length_less_step);
  assign {next_cursor.position_b, next_cursor.room_b} = advance(cursor.position_b, cursor.room_b, length_less_step);
  assign next_cursor.remain = cursor.remain - (POS_BITS + 1)'(8);
  assign {even_word_a, odd_word_a, use_even_a, use_odd_a} = window_words(cursor.position_a, cursor.room_a);
  assign {even_word_b, odd_word_b, use_even_b, use_odd_b} = window_words(cursor.position_b, cursor.room_b);

  // only two rows of one bank in a step need two requests
  always_comb begin
    logic even_clash;
    logic odd_clash;
    even_clash = use_even_a && use_even_b
              && even_word_a[BANK_BITS-1:0] == even_word_b[BANK_BITS-1:0]
              && even_word_a[WORD_BITS-1:BANK_BITS] != even_word_b[WORD_BITS-1:BANK_BITS];
    odd_clash = use_odd_a && use_odd_b
             && odd_word_a[BANK_BITS-1:0] == odd_word_b[BANK_BITS-1:0]
             && odd_word_a[WORD_BITS-1:BANK_BITS] != odd_word_b[WORD_BITS-1:BANK_BITS];
    split = (even_clash || odd_clash) && !length_short;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_half <= 1'b0;
      step_use <= '0;
      step_later_use <= '0;
      turn <= ENTRIES'(1);
    end else begin
      if (load) begin
        step_valid <= chosen_valid;
        step_half <= 1'b0;
        // a split step asks for rotation a first, then for rotation b
        if (split) begin
          step_use <= {2'b00, use_odd_a, use_even_a};
        end else begin
          step_use <= {use_odd_b, use_even_b, use_odd_a, use_even_a} & {4{!length_short}};
        end
        step_later_use <= {use_odd_b, use_even_b};
        if (chosen_valid) begin
          turn <= {pick[ENTRIES-2:0], pick[ENTRIES-1]};
        end
      end else if (req_grant) begin
        step_half <= 1'b1;
        step_use <= {step_later_use, 2'b00};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step_split <= split;
      step_context <= chosen;
      step_seq <= entry_state[chosen].seq;
      step_first <= chosen_first;
      step_final <= final_step;
      step_force <= length_short;
      step_word <= {odd_word_b[WORD_BITS-1:1], even_word_b[WORD_BITS-1:1], odd_word_a[WORD_BITS-1:1],
                    even_word_a[WORD_BITS-1:1]};
      step_parity_a <= cursor.position_a[3];
      step_parity_b <= cursor.position_b[3];
      step_offset_a <= cursor.position_a[2:0];
      step_offset_b <= cursor.position_b[2:0];
      step_room_a <= cursor.room_a > POS_BITS'(8) ? 4'd8 : cursor.room_a[3:0];
      step_room_b <= cursor.room_b > POS_BITS'(8) ? 4'd8 : cursor.room_b[3:0];
      step_age <= chosen_age;
      step_waited <= !chosen_new || split;
      step_bank <= cursor.position_a[BANK_BITS+2:3];
    end else begin
      if (step_age != 4'hf) begin
        step_age <= step_age + 4'd1;
      end
      if (!req_grant) begin
        step_waited <= 1'b1;
      end
    end
  end

  // crossbar request, one rotation per half when split
  assign req_valid = step_valid;
  // the lowest word bit is the slot's parity
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      req_word[k] = {step_word[k], k % 2 == 1};
    end
  end
  assign req_use = step_use;

  // read pipeline: address at the bank, then data after the return selects (rsp_valid)
  logic                    read_has_a [2];
  logic                    read_has_b [2];
  logic                    read_done [2];
  logic [CONTEXT_BITS-1:0] read_context [2];
  logic                    read_seq [2];
  logic                    read_first [2];
  logic                    read_final [2];
  logic                    read_force [2];
  logic [3:0]              read_shift_a;
  logic [3:0]              read_shift_b;
  logic [3:0]              read_room_a;
  logic [3:0]              read_room_b;
  logic [3:0]              read_age [2];
  logic                    read_waited [2];
  logic [BANK_BITS-1:0]    read_bank [2];
  logic [15:0]             shift_a;
  logic [15:0]             shift_b;
  logic [7:0]              text_a;
  logic [7:0]              text_b;
  logic [7:0]              wrap_a;
  logic [7:0]              wrap_b;

  always_ff @(posedge clk) begin
    read_has_a[0] <= !step_split || !step_half;
    read_has_b[0] <= !step_split || step_half;
    read_done[0] <= !step_split || step_half;
    read_context[0] <= step_context;
    read_seq[0] <= step_seq;
    read_first[0] <= step_first;
    read_final[0] <= step_final;
    read_force[0] <= step_force;
    read_shift_a <= {step_parity_a, step_offset_a};
    read_shift_b <= {step_parity_b, step_offset_b};
    read_room_a <= step_room_a;
    read_room_b <= step_room_b;
    read_age[0] <= step_age;
    read_waited[0] <= step_waited;
    read_bank[0] <= step_bank;

    read_has_a[1] <= read_has_a[0];
    read_has_b[1] <= read_has_b[0];
    read_done[1] <= read_done[0];
    read_context[1] <= read_context[0];
    read_seq[1] <= read_seq[0];
    read_first[1] <= read_first[0];
    read_final[1] <= read_final[0];
    read_force[1] <= read_force[0];
    // decoded selects, so that the aligners see registers with no decode in front
    shift_a <= 16'(1) << read_shift_a;
    shift_b <= 16'(1) << read_shift_b;
    text_a <= byte_mask(read_room_a);
    text_b <= byte_mask(read_room_b);
    wrap_a <= 8'(1) << read_room_a[2:0];
    wrap_b <= 8'(1) << read_room_b[2:0];
    read_age[1] <= read_age[0];
    read_waited[1] <= read_waited[0];
    read_bank[1] <= read_bank[0];
  end

  // aligned 8-byte window, bytes at or past N taken from the head register
  function automatic logic [63:0] align(input logic [63:0] even_data,
                                        input logic [63:0] odd_data,
                                        input logic [15:0] shift,
                                        input logic [7:0]  text,
                                        input logic [7:0]  wrap,
                                        input logic [63:0] head);
    logic [15:0][7:0] pair;
    logic [7:0][7:0] head_byte;
    logic [7:0] from_text;
    logic [7:0] from_head;
    logic [63:0] window;
    // the even word holds bytes 0 to 7 of the pair, a window of an odd first word wraps round
    pair = {odd_data, even_data};
    head_byte = head;
    for (int k = 0; k < 8; k++) begin
      from_text = '0;
      from_head = '0;
      for (int s = 0; s < 16; s++) begin
        from_text = from_text | (pair[(s + k) % 16] & {8{shift[s]}});
      end
      for (int r = 1; r <= k; r++) begin
        from_head = from_head | (head_byte[k - r] & {8{wrap[r]}});
      end
      window[8*k +: 8] = text[k] ? from_text : from_head;
    end
    return window;
  endfunction

  function automatic logic [7:0] byte_mask(input logic [3:0] room);
    logic [7:0] mask;
    for (int k = 0; k < 8; k++) begin
      mask[k] = 4'(k) < room;
    end
    return mask;
  endfunction

  logic                    window_valid;
  logic [63:0]             window_a;
  logic [63:0]             window_b;
  logic [CONTEXT_BITS-1:0] window_context;
  logic                    window_seq;
  logic                    window_first;
  logic                    window_final;
  logic                    window_force;
  logic [3:0]              window_age;
  logic                    window_waited;
  logic [BANK_BITS-1:0]    window_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= rsp_valid && read_done[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid && read_has_a[1]) begin
      window_a <= align(rsp_data[0], rsp_data[1], shift_a, text_a, wrap_a, head_bytes);
    end
    if (rsp_valid && read_has_b[1]) begin
      window_b <= align(rsp_data[2], rsp_data[3], shift_b, text_b, wrap_b, head_bytes);
    end
    window_context <= read_context[1];
    window_seq <= read_seq[1];
    window_first <= read_first[1];
    window_final <= read_final[1];
    window_force <= read_force[1];
    window_age <= read_age[1];
    window_waited <= read_waited[1];
    window_bank <= read_bank[1];
  end

  // compare, first differing byte decides
  function automatic logic [63:0] byte_order(input logic [63:0] window);
    logic [63:0] value;
    for (int k = 0; k < 8; k++) begin
      value[8*(7-k) +: 8] = window[8*k +: 8];
    end
    return value;
  endfunction

  logic window_equal;
  logic window_less;
  logic live;
  logic resolve;
  logic result_less;

  assign window_equal = window_a == window_b;
  assign window_less = byte_order(window_a) < byte_order(window_b);
  // results of steps issued for an already resolved tie are dropped here
  assign live = window_valid && entry_state[window_context].active && entry_state[window_context].seq == window_seq;
  assign resolve = live && (window_force || !window_equal || window_final);
  assign result_less = (window_force || window_equal) ? entry_state[window_context].index_less : window_less;

  always_ff @(posedge clk) begin
    if (rst) begin
      tie_result_valid <= '0;
      probe_valid <= 1'b0;
    end else begin
      for (int j = 0; j < CONTEXTS; j++) begin
        tie_result_valid[j] <= resolve && window_context == CONTEXT_BITS'(j);
      end
      probe_valid <= window_valid && window_first && !window_force;
    end
  end

  always_ff @(posedge clk) begin
    tie_result_less <= {CONTEXTS{result_less}};
    if (window_valid && window_first) begin
      probe_bank <= window_bank;
      probe_cycles <= window_age > 4'd11 ? 4'hf : window_age + 4'd4;
      probe_waited <= window_waited;
    end
  end

  // context state
  always_ff @(posedge clk) begin
    for (int j = 0; j < CONTEXTS; j++) begin
      logic issue;
      issue = load && pick[j];

      // an idle context follows its node's request fields
      if (issue) begin
        ctx_cursor[j] <= next_cursor;
      end else begin
        ctx_cursor[j] <= entry_cursor[j];
      end
      if (!ctx_state[j].active) begin
        ctx_state[j].index_less <= tie_index_less[j];
      end

      if (rst) begin
        ctx_state[j].active <= 1'b0;
        ctx_state[j].issuing <= 1'b0;
        ctx_state[j].fresh <= 1'b0;
        ctx_state[j].seq <= 1'b0;
        ctx_state[j].age <= '0;
      end else begin
        if (issue) begin
          ctx_state[j].fresh <= 1'b0;
          ctx_state[j].issuing <= !final_step && !length_short;
        end else if (tie_request[j]) begin
          ctx_state[j].fresh <= 1'b1;
          ctx_state[j].issuing <= 1'b1;
          ctx_state[j].age <= 4'd1;
        end else if (ctx_state[j].fresh && ctx_state[j].age != 4'hf) begin
          ctx_state[j].age <= ctx_state[j].age + 4'd1;
        end

        if (tie_request[j]) begin
          ctx_state[j].active <= 1'b1;
        end else if (resolve && window_context == CONTEXT_BITS'(j)) begin
          // results of steps still in flight carry the old sequence bit and are dropped
          ctx_state[j].active <= 1'b0;
          ctx_state[j].issuing <= 1'b0;
          ctx_state[j].seq <= !ctx_state[j].seq;
        end
      end
    end
  end

endmodule
