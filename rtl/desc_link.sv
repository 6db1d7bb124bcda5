module desc_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // a commit has been written since the core reset
  input  logic        configured,

  // descriptor link port
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_credit,

  // completion link port
  output logic        cmpl_valid,
  output logic [63:0] cmpl_data,
  input  logic        cmpl_credit,

  // oldest buffered descriptor
  output logic        desc_present,
  output logic [39:0] desc_src,
  output logic [15:0] desc_len,
  output logic [7:0]  desc_tag,
  output logic [39:0] desc_dst,
  output logic [31:0] desc_stamp,
  input  logic        desc_take,

  // free-running cycle count
  output logic [31:0] cycle_count,

  // completion from the engine
  input  logic        cmpl_in_valid,
  input  logic [63:0] cmpl_in_word,
  output logic        cmpl_in_ready
);

  localparam logic [2:0] LINK_CREDITS = 3'd4;
  localparam logic [4:0] CREDIT_HOLDOFF = 5'd16;

  logic        flit_valid;
  logic [63:0] flit_data;
  logic        credit_in;

  // head and second descriptor, each with its count of received flits
  logic [1:0]  head_flits;
  logic [1:0]  tail_flits;
  logic [39:0] tail_src;
  logic [15:0] tail_len;
  logic [7:0]  tail_tag;
  logic [39:0] tail_dst;
  logic [31:0] tail_stamp;

  logic        take;
  logic [1:0]  shift_flits;
  logic        to_head;
  logic [1:0]  slot_flits;
  logic        first_flit;
  logic [2:0]  credits_owed;
  logic        credit_q;
  logic [4:0]  holdoff;
  logic        grant_open;
  logic [3:0]  cmpl_credits;
  logic        cmpl_send;

  // port input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
      flit_data <= '0;
      credit_in <= 1'b0;
    end else begin
      flit_valid <= desc_valid;
      flit_data <= desc_data;
      credit_in <= cmpl_credit;
    end
  end

  // cycle count for the acceptance stamps
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // descriptor buffer
  // A take moves the second descriptor, whole or partial, to the head in the
  // same edge, and a flit arriving then goes where the move leaves room.
  assign desc_present = head_flits[1];
  assign take = desc_take & desc_present;
  assign shift_flits = take ? tail_flits : head_flits;
  assign to_head = ~shift_flits[1];
  assign slot_flits = to_head ? shift_flits : (take ? 2'd0 : tail_flits);
  assign first_flit = (slot_flits == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_flits <= '0;
      tail_flits <= '0;
      desc_src <= '0;
      desc_len <= '0;
      desc_tag <= '0;
      desc_dst <= '0;
      desc_stamp <= '0;
      tail_src <= '0;
      tail_len <= '0;
      tail_tag <= '0;
      tail_dst <= '0;
      tail_stamp <= '0;
    end else begin
      if (take) begin
        head_flits <= tail_flits;
        tail_flits <= '0;
        desc_src <= tail_src;
        desc_len <= tail_len;
        desc_tag <= tail_tag;
        desc_dst <= tail_dst;
        desc_stamp <= tail_stamp;
      end

      if (flit_valid && to_head) begin
        head_flits <= shift_flits + 2'd1;
        if (first_flit) begin
          desc_src <= flit_data[39:0];
          desc_len <= flit_data[55:40];
          desc_tag <= flit_data[63:56];
        end else begin
          desc_dst <= flit_data[39:0];
          desc_stamp <= cycle_count;
        end
      end

      if (flit_valid && !to_head) begin
        tail_flits <= slot_flits + 2'd1;
        if (first_flit) begin
          tail_src <= flit_data[39:0];
          tail_len <= flit_data[55:40];
          tail_tag <= flit_data[63:56];
        end else begin
          tail_dst <= flit_data[39:0];
          tail_stamp <= cycle_count;
        end
      end
    end
  end

  // credit hold-off
  // The queue manager's endpoint leaves reset within eight cycles of the
  // engine, so no credit goes out in the first 16 cycles after the reset. No
  // credit goes out either before the scratch bases have been committed.
  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff <= '0;
    end else if (holdoff != CREDIT_HOLDOFF) begin
      holdoff <= holdoff + 5'd1;
    end
  end

  assign grant_open = (holdoff == CREDIT_HOLDOFF) & configured;

  // descriptor credits
  // The buffer and the credits held by the queue manager never exceed four
  // flits, so at most four credits are ever owed.
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_owed <= LINK_CREDITS;
      credit_q <= 1'b0;
    end else begin
      credit_q <= grant_open & (credits_owed != 3'd0);
      credits_owed <= credits_owed - {2'd0, grant_open & (credits_owed != 3'd0)} + (take ? 3'd2 : 3'd0);
    end
  end

  // low from the first edge of the core reset
  assign desc_credit = credit_q & ~port_rst;

  // completion sender
  // A flit leaves in one cycle, so the output register is free every cycle and
  // only the credit count holds a completion back.
  assign cmpl_in_ready = (cmpl_credits != 4'd0);
  assign cmpl_send = cmpl_in_valid & cmpl_in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmpl_credits <= '0;
      cmpl_valid <= 1'b0;
      cmpl_data <= '0;
    end else begin
      cmpl_credits <= cmpl_credits + {3'd0, credit_in} - {3'd0, cmpl_send};
      cmpl_valid <= cmpl_send;
      if (cmpl_send) begin
        cmpl_data <= cmpl_in_word;
      end
    end
  end

endmodule
