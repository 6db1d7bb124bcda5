module leaf_request
  import bwt_pkg::*;
#(
  parameter int TAG_DEPTH = 16,
  parameter int POS_BITS = 17
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              clear,

  // pass configuration
  input  logic                              init,
  input  logic                              active,
  input  logic [LEN_BITS-1:0]               block_len,
  input  logic [1:0]                        run_select,
  input  logic [FAB_ADDR_BITS-1:6]          base_line,
  input  logic [LEAVES-1:0]                 init_done,

  // leaf buffer space
  input  logic [LEAVES-1:0]                 room,
  output logic [LEAVES-1:0]                 grant,

  // line requests
  output logic                              lp_rd_valid,
  output logic [FAB_ADDR_BITS-1:0]          lp_rd_addr,
  input  logic                              lp_rd_ready,

  // tags of the requested lines, in request order
  output logic                              tag_valid,
  output logic [3:0]                        tag_leaf,
  output logic [3:0]                        tag_count,
  input  logic                              tag_pop
);

  localparam int TAG_COUNT_BITS = $clog2(TAG_DEPTH + 1);
  localparam int LINE_BITS = FAB_ADDR_BITS - 6;

  logic [LEAVES-1:0][POS_BITS-1:0] next_line;
  logic [LEAVES-1:0]               fetch_done;

  logic                            stage_valid;
  logic [3:0]                      stage_leaf;
  logic [POS_BITS-1:0]             stage_position;

  logic [1:0]                      out_count;
  logic [TAG_COUNT_BITS-1:0]       tag_fill;
  logic [LINE_BITS-1:0]            out_line;

  // leaf arbitration
  logic                            can_grant;
  logic [LEAVES-1:0]               eligible;
  logic [LEAVES-1:0]               turn_eligible;
  logic [LEAVES-1:0]               turn_upper;
  logic [LEAVES-1:0]               turn_pick;
  logic [LEAVES-1:0]               turn_one_hot;
  logic [3:0]                      turn;
  logic [3:0]                      turn_pointer;
  logic                            grant_any;
  logic [3:0]                      grant_leaf;

  assign can_grant = active && out_count < 2'd2 && tag_fill < TAG_COUNT_BITS'(TAG_DEPTH);

  // the stage's leaf sits out one turn because its next line is written back at the end of this cycle
  for (genvar l = 0; l < LEAVES; l++) begin : gen_eligible
    assign eligible[l] = !fetch_done[l] && room[l] && !(stage_valid && stage_leaf == 4'(l));
  end

  // turn t serves leaf 4 * (t mod 4) + t / 4, so consecutive turns go to different rams
  for (genvar t = 0; t < LEAVES; t++) begin : gen_turn
    assign turn_eligible[t] = eligible[4 * (t % 4) + t / 4];
  end

  assign turn_upper = turn_eligible & ({LEAVES{1'b1}} << turn_pointer);
  assign turn_pick = (turn_upper != '0) ? turn_upper : turn_eligible;
  assign turn_one_hot = turn_pick & (~turn_pick + 1'b1);
  assign grant_any = can_grant && (turn_eligible != '0);

  always_comb begin
    turn = '0;
    for (int t = 0; t < LEAVES; t++) begin
      if (turn_one_hot[t]) begin
        turn = 4'(t);
      end
    end
  end

  assign grant_leaf = {turn[1:0], turn[3:2]};

  for (genvar l = 0; l < LEAVES; l++) begin : gen_grant
    assign grant[l] = grant_any && turn_one_hot[4 * (l % 4) + l / 4];
  end

  // address and record count of the granted leaf's line
  logic [POS_BITS-1:0] line_position;
  logic [POS_BITS-1:0] records_left;
  logic                full_line;
  logic [3:0]          line_records;

  always_comb begin
    line_position = '0;
    for (int l = 0; l < LEAVES; l++) begin
      if (turn_one_hot[4 * (l % 4) + l / 4]) begin
        line_position = line_position | next_line[l];
      end
    end
  end

  assign records_left = {1'b0, block_len} - line_position;
  assign full_line = records_left >= POS_BITS'(8);
  assign line_records = full_line ? 4'd8 : records_left[3:0];
  assign out_line = base_line + LINE_BITS'(line_position[POS_BITS-1:3]);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage_valid <= 1'b0;
      stage_leaf <= '0;
      stage_position <= '0;
      turn_pointer <= '0;
    end else begin
      stage_valid <= grant_any;
      if (grant_any) begin
        stage_leaf <= grant_leaf;
        stage_position <= line_position;
        turn_pointer <= turn + 1'b1;
      end
    end
  end

  // the granted leaf's following line, written back one cycle later
  logic                run_end;
  logic [POS_BITS-1:0] next_run;
  logic [POS_BITS-1:0] following;
  logic                following_done;

  always_comb begin
    case (run_select)
      2'd1: begin
        run_end = stage_position[3];
        next_run = {stage_position[16:8] + 1'b1, stage_position[7:4], 4'b0};
      end
      2'd2: begin
        run_end = &stage_position[7:3];
        next_run = {stage_position[16:12] + 1'b1, stage_position[11:8], 8'b0};
      end
      2'd3: begin
        run_end = &stage_position[11:3];
        next_run = {stage_position[16] + 1'b1, stage_position[15:12], 12'b0};
      end
      default: begin
        run_end = 1'b1;
        next_run = stage_position + POS_BITS'(16);
      end
    endcase
  end

  assign following = run_end ? next_run : stage_position + POS_BITS'(8);
  assign following_done = following >= {1'b0, block_len};

  for (genvar l = 0; l < LEAVES; l++) begin : gen_leaf
    always_ff @(posedge clk) begin
      if (rst || clear) begin
        next_line[l] <= '0;
        fetch_done[l] <= 1'b1;
      end else if (init) begin
        next_line[l] <= POS_BITS'(4 * (l % 4) + l / 4) << {run_select, 2'b00};
        fetch_done[l] <= init_done[l];
      end else if (stage_valid && stage_leaf == 4'(l)) begin
        next_line[l] <= following;
        fetch_done[l] <= following_done;
      end
    end
  end

  // request fifo toward the fabric port
  logic [LINE_BITS-1:0] request_line;

  shift_fifo #(
    .WIDTH (LINE_BITS),
    .DEPTH (2)
  ) u_request_fifo (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear),
    .push      (grant_any),
    .push_data (out_line),
    .pop       (lp_rd_valid && lp_rd_ready),
    .valid     (lp_rd_valid),
    .head      (request_line),
    .count     (out_count)
  );

  assign lp_rd_addr = {request_line, 6'b0};

  // tags, popped by the response steering after the second beat. A pass can end before the second beat
  // of its last line arrives when that beat holds no record, so the tags outlive the start of a pass and
  // such a beat is dropped in the next one.
  logic [7:0] tag_head;

  shift_fifo #(
    .WIDTH (8),
    .DEPTH (TAG_DEPTH)
  ) u_tag_fifo (
    .clk       (clk),
    .rst       (rst),
    .clear     (1'b0),
    .push      (grant_any),
    .push_data ({grant_leaf, line_records}),
    .pop       (tag_pop),
    .valid     (tag_valid),
    .head      (tag_head),
    .count     (tag_fill)
  );

  assign tag_leaf = tag_head[7:4];
  assign tag_count = tag_head[3:0];

endmodule
