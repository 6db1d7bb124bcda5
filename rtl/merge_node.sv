module merge_node
  import bwt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LEN_BITS:0]     length_less_key,
  input  logic [LEN_BITS-1:0]   double_length_less_key,

  // input a
  input  logic                  a_valid,
  input  logic [63:0]           a_record,
  input  logic                  a_last,
  input  logic                  a_empty,
  output logic                  a_pop,

  // input b
  input  logic                  b_valid,
  input  logic [63:0]           b_record,
  input  logic                  b_last,
  input  logic                  b_empty,
  output logic                  b_pop,

  // output fifo head
  output logic                  out_valid,
  output logic [63:0]           out_record,
  output logic                  out_last,
  output logic                  out_empty,
  input  logic                  out_pop,

  // tie request to the level's tie port: first positions (index + 6) mod N and the bytes left to N
  output logic                  tie_request,
  output logic [LEN_BITS-1:0]   tie_position_a,
  output logic [LEN_BITS-1:0]   tie_room_a,
  output logic [LEN_BITS-1:0]   tie_position_b,
  output logic [LEN_BITS-1:0]   tie_room_b,
  output logic                  tie_index_less,
  input  logic                  tie_result_valid,
  input  logic                  tie_result_less
);

  logic [KEY_BITS-1:0] key_a;
  logic [KEY_BITS-1:0] key_b;
  logic                key_less;
  logic                key_equal;

  logic a_done;
  logic b_done;
  logic a_live;
  logic b_live;
  logic a_marker;
  logic b_marker;
  logic a_has_record;
  logic b_has_record;

  logic tie_waiting;
  logic tie_held;
  logic tie_held_less;
  logic tie_decided;
  logic tie_decided_less;
  logic tie_start;

  logic space;
  logic take_a;
  logic take_b;
  logic push_marker;
  logic push;
  logic [63:0] push_record;
  logic push_last;
  logic a_done_next;
  logic b_done_next;

  logic out_full;
  logic [65:0] out_head;

  // compare the registered heads
  assign key_a = a_record[63:16];
  assign key_b = b_record[63:16];
  assign key_less = key_a < key_b;
  assign key_equal = key_a == key_b;

  // an input that closed its run waits for the other one
  assign a_live = a_valid && !a_done;
  assign b_live = b_valid && !b_done;
  assign a_marker = a_live && a_empty;
  assign b_marker = b_live && b_empty;
  assign a_has_record = a_live && !a_empty;
  assign b_has_record = b_live && !b_empty;

  // tie result, taken at once or held while the output is full
  assign tie_decided = tie_result_valid || tie_held;
  assign tie_decided_less = tie_result_valid ? tie_result_less : tie_held_less;

  assign space = !out_full;

  // select
  always_comb begin
    take_a = 1'b0;
    take_b = 1'b0;
    push_marker = 1'b0;
    a_pop = 1'b0;
    b_pop = 1'b0;
    tie_start = 1'b0;

    if (a_has_record && b_has_record) begin
      if (!key_equal) begin
        take_a = space && key_less;
        take_b = space && !key_less;
      end else if (tie_decided) begin
        take_a = space && tie_decided_less;
        take_b = space && !tie_decided_less;
      end else begin
        tie_start = !tie_waiting;
      end
    end else if (a_has_record && b_done) begin
      take_a = space;
    end else if (b_has_record && a_done) begin
      take_b = space;
    end else if (a_marker && b_marker) begin
      push_marker = space;
      a_pop = space;
      b_pop = space;
    end else if (a_marker && b_has_record) begin
      // an empty marker leaves only together with the other side's first head, so that two
      // empty runs still give one marker when their heads arrive in different cycles
      take_b = space;
      a_pop = space;
    end else if (b_marker && a_has_record) begin
      take_a = space;
      b_pop = space;
    end

    if (take_a) begin
      a_pop = 1'b1;
    end
    if (take_b) begin
      b_pop = 1'b1;
    end
  end

  // run bookkeeping
  always_comb begin
    a_done_next = a_done;
    b_done_next = b_done;
    push_last = 1'b0;

    if (push_marker) begin
      push_last = 1'b1;
    end else if (take_a) begin
      a_done_next = a_last;
      if (a_marker || b_marker) begin
        b_done_next = 1'b1;
      end
    end else if (take_b) begin
      b_done_next = b_last;
      if (a_marker || b_marker) begin
        a_done_next = 1'b1;
      end
    end

    // the group closes when both inputs have delivered their last flag
    if (a_done_next && b_done_next) begin
      push_last = push;
      a_done_next = 1'b0;
      b_done_next = 1'b0;
    end
  end

  assign push = take_a || take_b || push_marker;
  assign push_record = take_b ? b_record : a_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_done <= 1'b0;
      b_done <= 1'b0;
    end else begin
      a_done <= a_done_next;
      b_done <= b_done_next;
    end
  end

  // tie request register
  always_ff @(posedge clk) begin
    if (rst) begin
      tie_request <= 1'b0;
      tie_waiting <= 1'b0;
      tie_held <= 1'b0;
      tie_held_less <= 1'b0;
    end else begin
      tie_request <= tie_start;
      if (tie_start) begin
        tie_waiting <= 1'b1;
      end else if (tie_result_valid) begin
        tie_waiting <= 1'b0;
      end
      if (tie_result_valid && !space) begin
        tie_held <= 1'b1;
        tie_held_less <= tie_result_less;
      end else if (space) begin
        tie_held <= 1'b0;
      end
    end
  end

  // first step position of each rotation, beside the key compare: (index + 6) mod N and N minus it
  function automatic logic [2*LEN_BITS-1:0] first_position(input logic [INDEX_BITS-1:0] index,
                                                           input logic [LEN_BITS:0]     end_less_key,
                                                           input logic [LEN_BITS-1:0]   wrapped_end);
    logic [LEN_BITS+1:0] to_end;
    logic [LEN_BITS-1:0] wrapped_room;
    logic [LEN_BITS-1:0] wrapped_position;
    to_end = {1'b0, end_less_key} - {2'b00, index};
    wrapped_room = wrapped_end - index;
    wrapped_position = index - end_less_key[LEN_BITS-1:0];
    if (!to_end[LEN_BITS+1] && to_end != '0) begin
      return {index + LEN_BITS'(KEY_BYTES), to_end[LEN_BITS-1:0]};
    end
    return {wrapped_position, wrapped_room};
  endfunction

  always_ff @(posedge clk) begin
    if (tie_start) begin
      {tie_position_a, tie_room_a} <= first_position(a_record[INDEX_BITS-1:0], length_less_key,
                                                     double_length_less_key);
      {tie_position_b, tie_room_b} <= first_position(b_record[INDEX_BITS-1:0], length_less_key,
                                                     double_length_less_key);
      tie_index_less <= a_record[INDEX_BITS-1:0] < b_record[INDEX_BITS-1:0];
    end
  end

  // output fifo
  node_fifo #(
    .WIDTH (66),
    .DEPTH (4)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data ({push_last, push_marker, push_record}),
    .pop       (out_pop),
    .valid     (out_valid),
    .head      (out_head),
    .full      (out_full)
  );

  assign out_last = out_head[65];
  assign out_empty = out_head[64];
  assign out_record = out_head[63:0];

endmodule
