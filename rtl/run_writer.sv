module run_writer
  import bwt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // pass control and block parameters
  input  logic                           pass_start,
  input  logic                           pass_last,
  input  logic [FAB_ADDR_BITS-1:0]       pass_out_base,
  input  logic [FAB_ADDR_BITS-1:0]       block_dst,
  input  logic [LEN_BITS-1:0]            block_len,
  input  logic [7:0]                     block_tag,
  output logic                           pass_done,
  output logic [INDEX_BITS-1:0]          primary_index,

  // root of the merge tree
  input  logic                           root_valid,
  input  logic [63:0]                    root_record,
  // runs are delimited by the record count, so the last flag is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                           root_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                           root_empty,
  output logic                           root_pop,

  // crossbar port 4, preceding-byte lookups
  output logic                           req_valid,
  output logic [3:0][WORD_ADDR_BITS-1:0] req_word,
  output logic [3:0]                     req_use,
  input  logic                           req_grant,
  input  logic [3:0][63:0]               rsp_data,

  // writes to the fabric port
  output logic                           wr_valid,
  output logic [FAB_ADDR_BITS-1:0]       wr_addr,
  output logic [FAB_DATA_BITS-1:0]       wr_data,
  output logic [FAB_STRB_BITS-1:0]       wr_strb,
  input  logic                           wr_ready
);

  localparam int QUEUE_DEPTH = 2;

  logic                     active;
  logic                     last_mode;
  logic [LEN_BITS-1:0]      count;
  logic [LEN_BITS-1:0]      left;
  logic [LEN_BITS-1:0]      len;
  logic [7:0]               tag;

  // beat address
  // A region spans less than 256 KB, so the beat count carries into the upper bits at
  // most once, long after the pass start, and the upper bits then take a copy incremented
  // in the cycle before.
  localparam int LOW_TOP = 17;

  logic [FAB_ADDR_BITS-1:LOW_TOP+1] beat_high;
  logic [FAB_ADDR_BITS-1:LOW_TOP+1] beat_high_next;
  logic [LOW_TOP:5]                 beat_low;
  logic [FAB_ADDR_BITS-1:0]         beat_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FAB_ADDR_BITS-1:0]         pass_base;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                             beat_advance;

  assign beat_addr = {beat_high, beat_low, 5'd0};
  assign pass_base = pass_last ? block_dst : pass_out_base;

  logic                     write_free;
  logic                     record_pop;
  logic                     marker_pop;
  logic                     completing;
  logic                     finishing;

  // root records, the output register is free when empty or being taken
  assign write_free = !wr_valid || wr_ready;
  assign completing = left == LEN_BITS'(1) || (last_mode ? count[4:0] == 5'd31 : count[1:0] == 2'd3);

  logic queue_room;
  logic reserved;

  always_comb begin
    marker_pop = 1'b0;
    record_pop = 1'b0;
    if (active && root_valid && left != '0) begin
      if (root_empty) begin
        marker_pop = 1'b1;
      end else if (!last_mode) begin
        record_pop = !completing || write_free;
      end else begin
        record_pop = queue_room && (!completing || !reserved);
      end
    end
  end

  assign root_pop = marker_pop || record_pop;

  // beat assembly, 4 records or 32 output bytes
  logic [FAB_DATA_BITS-1:0] assembly;
  logic [FAB_DATA_BITS-1:0] scratch_beat;
  logic [FAB_DATA_BITS-1:0] byte_beat;
  logic [FAB_STRB_BITS-1:0] scratch_strb;
  logic [FAB_STRB_BITS-1:0] byte_strb;

  // the slot and lane are decoded because a variable part-select target can be misread by
  // a simulator once the design is converted to a netlist
  always_comb begin
    scratch_beat = assembly;
    for (int k = 0; k < 4; k++) begin
      if (count[1:0] == 2'(k)) begin
        scratch_beat[64 * k +: 64] = root_record;
      end
    end
    for (int k = 0; k < FAB_STRB_BITS; k++) begin
      scratch_strb[k] = k / 8 <= int'(count[1:0]);
    end
  end

  // lookup queue
  // Its registered room keeps root_pop off the crossbar grant path.
  logic [QUEUE_DEPTH-1:0][WORD_ADDR_BITS+10-1:0] queue_entry;
  logic [1:0]                                    queue_count;
  logic [1:0]                                    queue_count_next;
  logic                                          queue_push;
  logic                                          queue_pop;
  logic [WORD_ADDR_BITS+10-1:0]                  queue_in;
  logic [WORD_ADDR_BITS+2:0]                     previous;

  assign previous = root_record[INDEX_BITS-1:0] == '0 ? 15'(len - 1'b1) : 15'(root_record[INDEX_BITS-1:0] - 1'b1);
  assign queue_in = {previous[WORD_ADDR_BITS+2:0], count[4:0], completing, left == LEN_BITS'(1)};
  assign queue_push = record_pop && last_mode;
  assign queue_pop = queue_count != '0 && (!req_valid || req_grant);

  always_comb begin
    queue_count_next = queue_count;
    if (queue_push && !queue_pop) begin
      queue_count_next = queue_count + 1'b1;
    end
    if (queue_pop && !queue_push) begin
      queue_count_next = queue_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && (queue_pop ? queue_count - 1'b1 : queue_count) == 2'(i)) begin
        queue_entry[i] <= queue_in;
      end else if (queue_pop && i < QUEUE_DEPTH - 1) begin
        queue_entry[i] <= queue_entry[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_room <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_room <= queue_count_next < 2'(QUEUE_DEPTH);
    end
  end

  // lookup request, one word in its parity slot
  logic [WORD_ADDR_BITS-1:0] lookup_word;
  logic [2:0]                lookup_byte;
  logic [4:0]                lookup_lane;
  logic                      lookup_completing;
  logic                      lookup_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else if (queue_pop) begin
      req_valid <= 1'b1;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {lookup_word, lookup_byte, lookup_lane, lookup_completing, lookup_final} <= queue_entry[0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      req_word[k] = lookup_word;
      req_use[k] = 1'b0;
    end
    req_use[{1'b0, lookup_word[0]}] = req_valid;
  end

  // byte return, two cycles after the grant
  logic       stage1_valid;
  logic       stage1_parity;
  logic [2:0] stage1_byte;
  logic [4:0] stage1_lane;
  logic       stage1_completing;
  logic       stage1_final;
  logic       stage2_valid;
  logic       stage2_parity;
  logic [2:0] stage2_byte;
  logic [4:0] stage2_lane;
  logic       stage2_completing;
  logic       stage2_final;
  logic [7:0] out_byte;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= req_valid && req_grant;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_grant) begin
      stage1_parity <= lookup_word[0];
      stage1_byte <= lookup_byte;
      stage1_lane <= lookup_lane;
      stage1_completing <= lookup_completing;
      stage1_final <= lookup_final;
    end
    if (stage1_valid) begin
      stage2_parity <= stage1_parity;
      stage2_byte <= stage1_byte;
      stage2_lane <= stage1_lane;
      stage2_completing <= stage1_completing;
      stage2_final <= stage1_final;
    end
  end

  assign out_byte = rsp_data[stage2_parity][8 * stage2_byte +: 8];

  always_comb begin
    byte_beat = assembly;
    for (int k = 0; k < FAB_STRB_BITS; k++) begin
      if (stage2_lane == 5'(k)) begin
        byte_beat[8 * k +: 8] = out_byte;
      end
    end
    for (int k = 0; k < FAB_STRB_BITS; k++) begin
      byte_strb[k] = k <= int'(stage2_lane);
    end
  end

  // a beat-completing lookup reserves the output register until its beat has gone to the
  // fabric port, because the byte arrives from the text store and cannot wait
  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 1'b0;
    end else if (record_pop && last_mode && completing) begin
      reserved <= 1'b1;
    end else if (wr_valid && wr_ready) begin
      reserved <= 1'b0;
    end
  end

  // trailer after the last output beat
  logic       trailer_pending;
  logic       trailer_beat;
  logic       trailer_load;
  logic [FAB_DATA_BITS-1:0] trailer_data;

  // the trailer line follows the last output beat, one beat further when that beat ends an odd count
  logic       trailer_align;

  assign trailer_align = trailer_pending && !trailer_beat && beat_low[5];
  assign trailer_load = trailer_pending && !trailer_align && write_free;

  always_comb begin
    trailer_data = '0;
    if (!trailer_beat) begin
      trailer_data[15:0] = primary_index;
      trailer_data[23:16] = tag;
    end
  end

  // writer output register
  logic scratch_load;
  logic byte_load;

  assign scratch_load = record_pop && !last_mode && completing;
  assign byte_load = stage2_valid && stage2_completing;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (scratch_load || byte_load || trailer_load) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scratch_load) begin
      wr_data <= scratch_beat;
      wr_strb <= scratch_strb;
      wr_addr <= beat_addr;
    end else if (byte_load) begin
      wr_data <= byte_beat;
      wr_strb <= byte_strb;
      wr_addr <= beat_addr;
    end else if (trailer_load) begin
      wr_data <= trailer_data;
      wr_strb <= '1;
      wr_addr <= beat_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (record_pop && !last_mode) begin
      assembly <= scratch_beat;
    end else if (stage2_valid) begin
      assembly <= byte_beat;
    end
  end

  // sequencing
  assign finishing = last_mode ? !trailer_pending && trailer_beat : left == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      last_mode <= 1'b0;
      pass_done <= 1'b0;
      trailer_pending <= 1'b0;
      trailer_beat <= 1'b0;
      count <= '0;
      left <= '0;
      primary_index <= '0;
    end else if (pass_start) begin
      active <= 1'b1;
      last_mode <= pass_last;
      pass_done <= 1'b0;
      trailer_pending <= 1'b0;
      trailer_beat <= 1'b0;
      count <= '0;
      left <= block_len;
      primary_index <= '0;
    end else begin
      if (record_pop) begin
        count <= count + 1'b1;
        left <= left - 1'b1;
        if (root_record[INDEX_BITS-1:0] == '0) begin
          primary_index <= count;
        end
      end
      if (byte_load && stage2_final) begin
        trailer_pending <= 1'b1;
      end else if (trailer_load) begin
        trailer_pending <= !trailer_beat;
        trailer_beat <= 1'b1;
      end
      if (active && finishing && !wr_valid && !stage2_valid) begin
        active <= 1'b0;
        pass_done <= 1'b1;
      end
    end
  end

  assign beat_advance = scratch_load || byte_load || trailer_load || trailer_align;

  always_ff @(posedge clk) begin
    beat_high_next <= beat_high + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_high <= '0;
      beat_low <= '0;
      len <= '0;
      tag <= '0;
    end else if (pass_start) begin
      beat_high <= pass_base[FAB_ADDR_BITS-1:LOW_TOP+1];
      beat_low <= pass_base[LOW_TOP:5];
      len <= block_len;
      tag <= block_tag;
    end else if (beat_advance) begin
      beat_low <= beat_low + 1'b1;
      if (beat_low == '1) begin
        beat_high <= beat_high_next;
      end
    end
  end

endmodule
