module record_builder
  import bwt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // pass control and block parameters
  input  logic                           pass_start,
  input  logic                           pass_first,
  input  logic [LEN_BITS-1:0]            block_len,
  input  logic [127:0]                   head_bytes,

  // crossbar port 4, reads only
  output logic                           req_valid,
  output logic [3:0][WORD_ADDR_BITS-1:0] req_word,
  output logic [3:0]                     req_use,
  input  logic                           req_grant,
  input  logic [3:0][63:0]               rsp_data,

  // the builder owns port 4 while active
  output logic                           active,

  // records to the leaf prefetch
  output logic                           build_valid,
  output logic [63:0]                    build_record,
  output logic [BANK_BITS-1:0]           build_leaf,
  input  logic                           build_ready
);

  localparam int SLOTS = 4;
  localparam int WORD_BITS = LEN_BITS - 3;

  logic [LEN_BITS-1:0]         index;
  logic [LEN_BITS-1:0]         remain;
  logic [WORD_BITS-1:0]        last_word;
  logic [WORD_BITS-1:0]        fetch_word;
  logic [WORD_BITS-1:0]        window_word;
  logic [1:0]                  window_next;

  // four word slots, word w in slot w mod 4
  logic [SLOTS-1:0][63:0]      slot_data;
  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0]            slot_fill;
  logic [SLOTS-1:0]            slot_free;

  assign window_word = index[LEN_BITS-1:3];
  assign window_next = window_word[1:0] + 1'b1;

  // fetch the words of the block in order, at most four ahead of the window
  logic fetch_more;
  logic fetch_room;
  logic fetch_load;

  assign fetch_more = active && fetch_word <= last_word;
  assign fetch_room = fetch_word - window_word < WORD_BITS'(SLOTS);
  assign fetch_load = fetch_more && fetch_room && (!req_valid || req_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (pass_start) begin
      req_valid <= 1'b0;
    end else if (fetch_load) begin
      req_valid <= 1'b1;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  // the word goes in its parity slot, so one crossbar slot is used
  logic [WORD_ADDR_BITS-1:0] request_word;

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      request_word <= fetch_word[WORD_ADDR_BITS-1:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      req_word[k] = request_word;
      req_use[k] = 1'b0;
    end
    req_use[{1'b0, request_word[0]}] = req_valid;
  end

  // read return, two cycles after the grant
  logic       return1_valid;
  logic [1:0] return1_slot;
  logic       return1_parity;
  logic       return2_valid;
  logic [1:0] return2_slot;
  logic       return2_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
    end else begin
      return1_valid <= req_valid && req_grant;
      return2_valid <= return1_valid;
    end
  end

  always_ff @(posedge clk) begin
    return1_slot <= request_word[1:0];
    return1_parity <= request_word[0];
    return2_slot <= return1_slot;
    return2_parity <= return1_parity;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_fill[s] = return2_valid && return2_slot == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_fill[s]) begin
        slot_data[s] <= rsp_data[return2_parity];
      end
    end
  end

  // two-word window
  // A word at or past the block end is never read. Its bytes come from the head register.
  logic        window_ready;
  logic [63:0] window_low;
  logic [63:0] window_high;
  logic [127:0] window;

  assign window_ready = slot_valid[window_word[1:0]] && (window_word == last_word || slot_valid[window_next]);
  assign window_low = slot_data[window_word[1:0]];
  assign window_high = slot_data[window_next];
  assign window = {window_high, window_low};

  // key bytes, those at or past N taken from the head register
  logic [2:0]  offset;
  logic [2:0]  head_start;
  logic [47:0] key;

  assign offset = index[2:0];
  assign head_start = remain < LEN_BITS'(KEY_BYTES) ? remain[2:0] : 3'(KEY_BYTES);

  always_comb begin
    for (int j = 0; j < KEY_BYTES; j++) begin
      logic [7:0] text_byte;
      logic [7:0] wrap_byte;
      text_byte = window[8 * (int'(offset) + j) +: 8];
      wrap_byte = 8'h00;
      for (int h = 0; h < j; h++) begin
        if (int'(head_start) == j - h) begin
          wrap_byte = head_bytes[8 * h +: 8];
        end
      end
      key[8 * (KEY_BYTES - 1 - j) +: 8] = j >= int'(head_start) ? wrap_byte : text_byte;
    end
  end

  // record output register
  logic produce;
  logic window_done;

  assign produce = active && window_ready && (!build_valid || build_ready);
  assign window_done = produce && (offset == 3'd7 || remain == LEN_BITS'(1));

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_free[s] = window_done && window_word[1:0] == 2'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_valid <= 1'b0;
    end else if (produce) begin
      build_valid <= 1'b1;
    end else if (build_ready) begin
      build_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      build_record <= {key, index};
      build_leaf <= index[BANK_BITS-1:0];
    end
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      slot_valid <= '0;
    end else if (pass_start) begin
      active <= pass_first;
      slot_valid <= '0;
    end else begin
      if (produce && remain == LEN_BITS'(1)) begin
        active <= 1'b0;
      end
      slot_valid <= (slot_valid & ~slot_free) | slot_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      remain <= '0;
      fetch_word <= '0;
      last_word <= '0;
    end else if (pass_start) begin
      index <= '0;
      remain <= block_len;
      fetch_word <= '0;
      last_word <= WORD_BITS'((block_len - 1'b1) >> 3);
    end else begin
      if (produce) begin
        index <= index + 1'b1;
        remain <= remain - 1'b1;
      end
      if (fetch_load) begin
        fetch_word <= fetch_word + 1'b1;
      end
    end
  end

endmodule
