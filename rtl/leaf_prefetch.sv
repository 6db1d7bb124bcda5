module leaf_prefetch
  import bwt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  // pass configuration
  input  logic                              pass_start,
  input  logic                              pass_first,
  // the base is line aligned and the run length a power of 16, so their low bits are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FAB_ADDR_BITS-1:0]          pass_in_base,
  input  logic [3:0]                        pass_run_log2,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LEN_BITS-1:0]               block_len,

  // line reads through the fabric port
  output logic                              lp_rd_valid,
  output logic [FAB_ADDR_BITS-1:0]          lp_rd_addr,
  input  logic                              lp_rd_ready,
  input  logic                              lp_rsp_valid,
  input  logic [FAB_DATA_BITS-1:0]          lp_rsp_data,
  output logic                              lp_rsp_ready,

  // pass-1 records from the record builder
  input  logic                              build_valid,
  input  logic [63:0]                       build_record,
  input  logic [3:0]                        build_leaf,
  output logic                              build_ready,

  // leaf heads
  output logic [LEAVES-1:0]                 leaf_valid,
  output logic [LEAVES-1:0][63:0]           leaf_record,
  output logic [LEAVES-1:0]                 leaf_last,
  output logic [LEAVES-1:0]                 leaf_empty,
  input  logic [LEAVES-1:0]                 leaf_pop
);

  localparam int POS_BITS = 17;

  // pass configuration, taken at the start pulse
  logic                       starting;
  logic                       active;
  logic                       first;
  logic [1:0]                 run_select;
  logic [LEN_BITS-1:0]        length;
  logic [FAB_ADDR_BITS-1:6]   base_line;
  logic [LEN_BITS-1:0]        last_index;
  logic [POS_BITS-1:0]        pass_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      starting <= 1'b0;
      active <= 1'b0;
      first <= 1'b0;
      run_select <= '0;
      length <= '0;
      base_line <= '0;
    end else if (pass_start) begin
      starting <= 1'b1;
      active <= 1'b0;
      first <= pass_first;
      run_select <= pass_run_log2[3:2];
      length <= block_len;
      base_line <= pass_in_base[FAB_ADDR_BITS-1:6];
    end else if (starting) begin
      starting <= 1'b0;
      active <= 1'b1;
    end
  end

  // runs in the pass and the end of its last group
  logic [POS_BITS-1:0] rounded_run;
  logic [POS_BITS-1:0] rounded_group;
  logic [LEN_BITS-1:0] run_total;
  logic [LEAVES-1:0]   init_empty;

  always_comb begin
    case (run_select)
      2'd1: begin
        rounded_run = {1'b0, length} + POS_BITS'(15);
        run_total = LEN_BITS'(rounded_run >> 4);
        rounded_group = {1'b0, length} + POS_BITS'(255);
        rounded_group[7:0] = '0;
      end
      2'd2: begin
        rounded_run = {1'b0, length} + POS_BITS'(255);
        run_total = LEN_BITS'(rounded_run >> 8);
        rounded_group = {1'b0, length} + POS_BITS'(4095);
        rounded_group[11:0] = '0;
      end
      2'd3: begin
        rounded_run = {1'b0, length} + POS_BITS'(4095);
        run_total = LEN_BITS'(rounded_run >> 12);
        rounded_group = {1'b0, length} + POS_BITS'(65535);
        rounded_group[15:0] = '0;
      end
      default: begin
        rounded_run = {1'b0, length};
        run_total = length;
        rounded_group = {1'b0, length} + POS_BITS'(15);
        rounded_group[3:0] = '0;
      end
    endcase
  end

  // a leaf whose first run lies past the block starts with an empty marker
  for (genvar l = 0; l < LEAVES; l++) begin : gen_init
    logic [3:0] run;

    assign run = first ? 4'(l) : 4'(4 * (l % 4) + l / 4);
    assign init_empty[l] = run_total <= LEN_BITS'(run);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_index <= '0;
      pass_end <= '0;
    end else if (starting) begin
      last_index <= length - 1'b1;
      pass_end <= rounded_group;
    end
  end

  // line requests
  logic [LEAVES-1:0] room;
  logic [LEAVES-1:0] grant;
  logic              tag_valid;
  logic [3:0]        tag_leaf;
  logic [3:0]        tag_count;
  logic              tag_pop;

  leaf_request u_request (
    .clk         (clk),
    .rst         (rst),
    .clear       (pass_start),
    .init        (starting),
    .active      (active && !first),
    .block_len   (length),
    .run_select  (run_select),
    .base_line   (base_line),
    .init_done   (init_empty),
    .room        (room),
    .grant       (grant),
    .lp_rd_valid (lp_rd_valid),
    .lp_rd_addr  (lp_rd_addr),
    .lp_rd_ready (lp_rd_ready),
    .tag_valid   (tag_valid),
    .tag_leaf    (tag_leaf),
    .tag_count   (tag_count),
    .tag_pop     (tag_pop)
  );

  // response steering: each beat carries four records of the tag's leaf
  logic                      second_beat;
  logic [2:0]                beat_records;
  logic [LEAF_RAMS-1:0]      bank_ready;
  logic                      accept;

  always_comb begin
    if (second_beat) begin
      beat_records = (tag_count > 4'd4) ? 3'(tag_count - 4'd4) : 3'd0;
    end else begin
      beat_records = (tag_count > 4'd4) ? 3'd4 : 3'(tag_count);
    end
  end

  assign lp_rsp_ready = tag_valid && (beat_records == '0 || bank_ready[tag_leaf[3:2]]);
  assign accept = lp_rsp_valid && lp_rsp_ready;
  assign tag_pop = accept && second_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
    end else if (accept) begin
      second_beat <= !second_beat;
    end
  end

  // pass-1 records are held one cycle before the ram write
  logic [LEAVES-1:0] build_room;
  logic              build_take;
  logic              hold_valid;
  logic [3:0]        hold_leaf;
  logic [63:0]       hold_record;

  assign build_ready = active && first && build_room[build_leaf];
  assign build_take = build_valid && build_ready;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      hold_valid <= 1'b0;
      hold_leaf <= '0;
    end else begin
      hold_valid <= build_take;
      if (build_take) begin
        hold_leaf <= build_leaf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_take) begin
      hold_record <= build_record;
    end
  end

  // four leaf rams, four leaves each
  for (genvar k = 0; k < LEAF_RAMS; k++) begin : gen_ram
    localparam int LOW = k * LEAVES_PER_RAM;

    logic                          read_enable;
    logic [LEAF_RAM_ADDR_BITS-1:0] read_address;
    logic [63:0]                   read_data;
    logic                          write_enable;
    logic [LEAF_RAM_ADDR_BITS-1:0] write_address;
    logic [63:0]                   write_data;
    leaf_bank #(
      .BANK (k)
    ) u_bank (
      .clk               (clk),
      .rst               (rst),
      .clear             (pass_start),
      .init              (starting),
      .active            (active),
      .first             (first),
      .block_len         (length),
      .last_index        (last_index),
      .pass_end          (pass_end),
      .run_select        (run_select),
      .init_empty        (init_empty[LOW +: LEAVES_PER_RAM]),
      .grant             (grant[LOW +: LEAVES_PER_RAM]),
      .room              (room[LOW +: LEAVES_PER_RAM]),
      .beat_valid        (accept && beat_records != '0 && tag_leaf[3:2] == 2'(k)),
      .beat_leaf         (tag_leaf[1:0]),
      .beat_records      (beat_records),
      .beat_data         (lp_rsp_data),
      .beat_ready        (bank_ready[k]),
      .build_room        (build_room[LOW +: LEAVES_PER_RAM]),
      .build_write       (hold_valid && hold_leaf[3:2] == 2'(k)),
      .build_leaf        (hold_leaf[1:0]),
      .build_record      (hold_record),
      .ram_read_enable   (read_enable),
      .ram_read_address  (read_address),
      .ram_read_data     (read_data),
      .ram_write_enable  (write_enable),
      .ram_write_address (write_address),
      .ram_write_data    (write_data),
      .leaf_valid        (leaf_valid[LOW +: LEAVES_PER_RAM]),
      .leaf_record       (leaf_record[LOW +: LEAVES_PER_RAM]),
      .leaf_last         (leaf_last[LOW +: LEAVES_PER_RAM]),
      .leaf_empty        (leaf_empty[LOW +: LEAVES_PER_RAM]),
      .leaf_pop          (leaf_pop[LOW +: LEAVES_PER_RAM])
    );

    leaf_ram u_leaf_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

endmodule
