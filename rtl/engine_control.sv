module engine_control
  import bwt_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,

  // descriptor link
  input  logic                           desc_present,
  input  logic [FAB_ADDR_BITS-1:0]       desc_src,
  input  logic [LEN_BITS-1:0]            desc_len,
  input  logic [7:0]                     desc_tag,
  input  logic [FAB_ADDR_BITS-1:0]       desc_dst,
  input  logic [31:0]                    desc_stamp,
  input  logic [31:0]                    cycle_count,
  output logic                           desc_take,
  output logic                           cmpl_in_valid,
  output logic [63:0]                    cmpl_in_word,
  input  logic                           cmpl_in_ready,

  // register block
  input  logic [FAB_ADDR_BITS-1:0]       cfg_scratch_a,
  input  logic [FAB_ADDR_BITS-1:0]       cfg_scratch_b,
  output logic                           status_busy,
  output logic [3:0]                     status_pass,
  output logic                           done_pulse,
  output logic [7:0]                     done_status,
  output logic [INDEX_BITS-1:0]          done_index,
  output logic [7:0]                     done_tag,
  output logic [31:0]                    done_cycles,

  // text load over the fabric port
  output logic                           load_phase,
  output logic                           load_rd_valid,
  output logic [FAB_ADDR_BITS-1:0]       load_rd_addr,
  input  logic                           load_rd_ready,
  input  logic                           load_rsp_valid,
  input  logic [FAB_DATA_BITS-1:0]       load_rsp_data,
  output logic                           load_rsp_ready,
  input  logic                           wr_idle,

  // crossbar port 4, text load writes
  output logic                           req_valid,
  output logic [3:0][WORD_ADDR_BITS-1:0] req_word,
  output logic [3:0]                     req_use,
  output logic [3:0][63:0]               req_wdata,
  input  logic                           req_grant,

  // block parameters
  output logic [LEN_BITS-1:0]            block_len,
  output logic [127:0]                   head_bytes,
  output logic [FAB_ADDR_BITS-1:0]       block_dst,
  output logic [7:0]                     block_tag,

  // pass control
  output logic                           pass_start,
  output logic                           pass_first,
  output logic                           pass_last,
  output logic [FAB_ADDR_BITS-1:0]       pass_in_base,
  output logic [FAB_ADDR_BITS-1:0]       pass_out_base,
  output logic [3:0]                     pass_run_log2,
  input  logic                           writer_done,
  input  logic [INDEX_BITS-1:0]          writer_index,
  output logic                           tree_active
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    LOAD,
    PASS_START,
    PASS,
    COMPLETE
  } state_t;

  state_t state;

  // block copy of the descriptor and the committed configuration
  logic [FAB_ADDR_BITS-1:0] block_src;
  logic [FAB_ADDR_BITS-1:0] scratch_a;
  logic [FAB_ADDR_BITS-1:0] scratch_b;
  logic [2:0]               passes;
  logic [2:0]               pass;
  logic [3:0]               status;
  logic [31:0]              block_stamp;

  logic len_bad;
  logic align_bad;
  logic [2:0] pass_count;

  assign len_bad = block_len == '0 || block_len > LEN_BITS'(MAX_LEN);
  assign align_bad = (block_src[5:0] | block_dst[5:0] | scratch_a[5:0] | scratch_b[5:0]) != '0;

  always_comb begin
    if (block_len <= 16'd16) begin
      pass_count = 3'd1;
    end else if (block_len <= 16'd256) begin
      pass_count = 3'd2;
    end else if (block_len <= 16'd4096) begin
      pass_count = 3'd3;
    end else begin
      pass_count = 3'd4;
    end
  end

  // text load counters
  logic [9:0]                lines_left;
  logic [10:0]               beats_left;
  logic [9:0]                beat_index;
  logic                      head_loaded;
  logic                      head_fixing;
  logic [3:0]                head_position;
  logic                      load_done;
  logic                      beat_take;

  assign load_phase = state == LOAD;
  assign load_rd_valid = state == LOAD && lines_left != '0;
  assign load_done = beats_left == '0 && head_loaded && !head_fixing;

  // the head beat of the fabric port's response buffer is the write request itself, so the
  // grant only advances the buffer pointer and the beat count, and no wide register waits on it
  assign req_valid = load_rsp_valid;
  assign req_use = {4{load_rsp_valid}};
  assign load_rsp_ready = req_grant;
  assign beat_take = load_rsp_valid && req_grant;

  // a beat is four words, w a multiple of 4, in slots 0 to 3
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      req_word[k] = {beat_index, 2'(k)};
      req_wdata[k] = load_rsp_data[64 * k +: 64];
    end
  end

  // head register H[k] = T[k mod N]
  // It takes bytes 0 to 15 of the first beat. For N < 16 the bytes from N upward are then
  // copied from N places below, one byte per cycle.
  logic [3:0] head_offset;
  logic [7:0] head_source;

  assign head_offset = head_position - block_len[3:0];
  assign head_source = head_bytes[8 * head_offset +: 8];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bytes <= '0;
      head_loaded <= 1'b0;
      head_fixing <= 1'b0;
      head_position <= '0;
    end else if (state == CHECK) begin
      head_loaded <= 1'b0;
      head_fixing <= 1'b0;
      head_position <= block_len[3:0];
    end else if (load_rsp_valid && beat_index == '0 && !head_loaded) begin
      head_bytes <= load_rsp_data[127:0];
      head_loaded <= 1'b1;
      head_fixing <= block_len < 16'd16;
    end else if (head_fixing) begin
      // the byte is decoded because a variable part-select target can be misread by a simulator
      // once the design is converted to a netlist
      for (int b = 0; b < 16; b++) begin
        if (head_position == 4'(b)) begin
          head_bytes[8 * b +: 8] <= head_source;
        end
      end
      head_position <= head_position + 1'b1;
      head_fixing <= head_position != 4'd15;
    end
  end

  // source line address
  // A block spans at most 512 lines, so the line count carries into the upper bits at most
  // once, and the upper bits take a value incremented when the block is checked.
  logic [FAB_ADDR_BITS-1:16] load_high;
  logic [FAB_ADDR_BITS-1:16] load_high_next;
  logic [15:6]               load_low;

  assign load_rd_addr = {load_high, load_low, 6'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_left <= '0;
      beats_left <= '0;
      beat_index <= '0;
      load_high <= '0;
      load_high_next <= '0;
      load_low <= '0;
    end else if (state == CHECK) begin
      lines_left <= 10'((block_len + 16'd63) >> 6);
      beats_left <= {10'((block_len + 16'd63) >> 6), 1'b0};
      beat_index <= '0;
      load_high <= block_src[FAB_ADDR_BITS-1:16];
      load_high_next <= block_src[FAB_ADDR_BITS-1:16] + 1'b1;
      load_low <= block_src[15:6];
    end else begin
      if (load_rd_valid && load_rd_ready) begin
        lines_left <= lines_left - 1'b1;
        load_low <= load_low + 1'b1;
        if (load_low == '1) begin
          load_high <= load_high_next;
        end
      end
      if (beat_take) begin
        beat_index <= beat_index + 1'b1;
      end
      if (beat_take) begin
        beats_left <= beats_left - 1'b1;
      end
    end
  end

  // pass fields, odd passes write scratch A and even passes scratch B
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
      pass_in_base <= '0;
      pass_out_base <= '0;
      pass_run_log2 <= '0;
    end else begin
      pass_start <= state == PASS_START;
      if (state == PASS_START) begin
        pass_first <= pass == 3'd1;
        pass_last <= pass == passes;
        pass_in_base <= pass[0] ? scratch_b : scratch_a;
        pass_out_base <= pass[0] ? scratch_a : scratch_b;
        pass_run_log2 <= {pass[1:0] - 2'd1, 2'b00};
      end
    end
  end

  // block sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      desc_take <= 1'b0;
      block_src <= '0;
      block_dst <= '0;
      block_len <= '0;
      block_tag <= '0;
      scratch_a <= '0;
      scratch_b <= '0;
      passes <= '0;
      pass <= '0;
      status <= '0;
      block_stamp <= '0;
      tree_active <= 1'b0;
    end else begin
      desc_take <= 1'b0;
      case (state)
        IDLE: begin
          if (desc_present) begin
            desc_take <= 1'b1;
            block_src <= desc_src;
            block_dst <= desc_dst;
            block_len <= desc_len;
            block_tag <= desc_tag;
            scratch_a <= cfg_scratch_a;
            scratch_b <= cfg_scratch_b;
            // The stamp is taken in the cycle after the second flit crosses the port, and the
            // completion is sent in the cycle before cmpl_valid rises, so it moves two cycles back.
            block_stamp <= desc_stamp - 32'd2;
            state <= CHECK;
          end
        end
        CHECK: begin
          pass <= 3'd1;
          if (len_bad) begin
            status <= 4'd1;
            passes <= '0;
            state <= COMPLETE;
          end else if (align_bad) begin
            status <= 4'd2;
            passes <= '0;
            state <= COMPLETE;
          end else begin
            status <= 4'd0;
            passes <= pass_count;
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_done) begin
            state <= PASS_START;
          end
        end
        PASS_START: begin
          tree_active <= 1'b1;
          state <= PASS;
        end
        PASS: begin
          if (writer_done && wr_idle && !pass_start) begin
            if (pass == passes) begin
              tree_active <= 1'b0;
              state <= COMPLETE;
            end else begin
              pass <= pass + 1'b1;
              state <= PASS_START;
            end
          end
        end
        COMPLETE: begin
          if (cmpl_in_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // completion
  logic [INDEX_BITS-1:0] index;

  assign index = status == '0 ? writer_index : '0;
  assign cmpl_in_valid = state == COMPLETE;
  assign cmpl_in_word = {32'd0, 1'b0, passes, status, block_tag, index};

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pulse <= 1'b0;
      done_status <= '0;
      done_index <= '0;
      done_tag <= '0;
      done_cycles <= '0;
    end else begin
      done_pulse <= cmpl_in_valid && cmpl_in_ready;
      if (cmpl_in_valid && cmpl_in_ready) begin
        done_status <= {1'b0, passes, status};
        done_index <= index;
        done_tag <= block_tag;
        done_cycles <= cycle_count - block_stamp;
      end
    end
  end

  // status
  assign status_busy = state != IDLE;
  assign status_pass = state == PASS_START || state == PASS ? {1'b0, pass} : 4'd0;

endmodule
