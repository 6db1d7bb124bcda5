module leaf_bank
  import bwt_pkg::*;
#(
  parameter int BANK = 0,
  parameter int POS_BITS = 17
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  clear,

  // pass configuration
  input  logic                                  init,
  input  logic                                  active,
  input  logic                                  first,
  input  logic [LEN_BITS-1:0]                   block_len,
  input  logic [LEN_BITS-1:0]                   last_index,
  input  logic [POS_BITS-1:0]                   pass_end,
  input  logic [1:0]                            run_select,
  input  logic [LEAVES_PER_RAM-1:0]             init_empty,

  // line requests
  input  logic [LEAVES_PER_RAM-1:0]             grant,
  output logic [LEAVES_PER_RAM-1:0]             room,

  // response beats
  input  logic                                  beat_valid,
  input  logic [1:0]                            beat_leaf,
  input  logic [2:0]                            beat_records,
  input  logic [FAB_DATA_BITS-1:0]              beat_data,
  output logic                                  beat_ready,

  // pass-1 records
  output logic [LEAVES_PER_RAM-1:0]             build_room,
  input  logic                                  build_write,
  input  logic [1:0]                            build_leaf,
  input  logic [63:0]                           build_record,

  // leaf ram
  output logic                                  ram_read_enable,
  output logic [LEAF_RAM_ADDR_BITS-1:0]         ram_read_address,
  input  logic [63:0]                           ram_read_data,
  output logic                                  ram_write_enable,
  output logic [LEAF_RAM_ADDR_BITS-1:0]         ram_write_address,
  output logic [63:0]                           ram_write_data,

  // leaf heads
  output logic [LEAVES_PER_RAM-1:0]             leaf_valid,
  output logic [LEAVES_PER_RAM-1:0][63:0]       leaf_record,
  output logic [LEAVES_PER_RAM-1:0]             leaf_last,
  output logic [LEAVES_PER_RAM-1:0]             leaf_empty,
  input  logic [LEAVES_PER_RAM-1:0]             leaf_pop
);

  localparam int SLOT_BITS = $clog2(LEAF_RECORDS);
  localparam int FILL_BITS = SLOT_BITS + 1;

  logic [LEAVES_PER_RAM-1:0][FILL_BITS-1:0] reserved;
  logic [LEAVES_PER_RAM-1:0][FILL_BITS-1:0] stored;
  logic [LEAVES_PER_RAM-1:0][SLOT_BITS-1:0] write_slot;
  logic [LEAVES_PER_RAM-1:0][SLOT_BITS-1:0] read_slot;
  logic [LEAVES_PER_RAM-1:0][POS_BITS-1:0]  read_position;
  logic [LEAVES_PER_RAM-1:0]                marker_next;
  logic [LEAVES_PER_RAM-1:0]                read_done;
  logic [LEAVES_PER_RAM-1:0][1:0]           head_fill;

  // line buffer: two beat slots of four records
  logic [1:0]                               beat_full;
  logic [1:0][1:0]                          beat_leaf_held;
  logic [1:0][2:0]                          beat_records_held;
  logic [1:0][3:0][63:0]                    beat_held;
  logic                                     fill_slot;
  logic                                     drain_slot;
  logic [1:0]                               drain_index;
  logic                                     drain_write;
  logic                                     drain_last;
  logic                                     bypass;

  assign beat_ready = !beat_full[fill_slot];
  assign drain_write = beat_full[drain_slot];
  assign drain_last = {1'b0, drain_index} == beat_records_held[drain_slot] - 3'd1;

  // the first record of a beat goes straight to the ram when nothing drains, to save a cycle of refill
  assign bypass = beat_valid && !drain_write && !build_write;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_full <= '0;
      fill_slot <= 1'b0;
      drain_slot <= 1'b0;
      drain_index <= '0;
    end else begin
      if (drain_write) begin
        if (drain_last) begin
          beat_full[drain_slot] <= 1'b0;
          drain_slot <= !drain_slot;
          drain_index <= '0;
        end else begin
          drain_index <= drain_index + 1'b1;
        end
      end
      if (bypass) begin
        if (beat_records != 3'd1) begin
          beat_full[fill_slot] <= 1'b1;
          fill_slot <= !fill_slot;
          drain_index <= 2'd1;
        end
      end else if (beat_valid) begin
        beat_full[fill_slot] <= 1'b1;
        fill_slot <= !fill_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_leaf_held <= '0;
      beat_records_held <= '0;
    end else if (beat_valid) begin
      beat_leaf_held[fill_slot] <= beat_leaf;
      beat_records_held[fill_slot] <= beat_records;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      beat_held[fill_slot] <= beat_data;
    end
  end

  // ram write, from the record builder, the line buffer or the arriving beat
  logic [1:0] write_leaf;

  assign ram_write_enable = build_write || drain_write || bypass;

  always_comb begin
    if (build_write) begin
      write_leaf = build_leaf;
      ram_write_data = build_record;
    end else if (drain_write) begin
      write_leaf = beat_leaf_held[drain_slot];
      ram_write_data = beat_held[drain_slot][drain_index];
    end else begin
      write_leaf = beat_leaf;
      ram_write_data = beat_data[63:0];
    end
  end

  assign ram_write_address = {write_leaf, write_slot[write_leaf]};

  // ram read: a leaf asks while its head fifo and the read in flight leave an entry free. The head fifo
  // holds three records so that the read is issued from a registered fill count, away from the late pop,
  // and one pop per cycle is still sustained.
  logic [LEAVES_PER_RAM-1:0]      can_read;
  logic [LEAVES_PER_RAM-1:0]      urgent;
  logic [LEAVES_PER_RAM-1:0]      candidates;
  logic [1:0]                     read_pointer;
  logic                           read_any;
  logic [1:0]                     read_leaf;

  for (genvar j = 0; j < LEAVES_PER_RAM; j++) begin : gen_request
    assign can_read[j] = active && !read_done[j] && head_fill[j] != 2'd3 && (marker_next[j] || stored[j] != '0);
    assign urgent[j] = can_read[j] && head_fill[j] < 2'd2;
  end

  assign candidates = (urgent != '0) ? urgent : can_read;
  assign read_any = candidates != '0;

  // rotating priority among the candidates
  always_comb begin
    read_leaf = read_pointer;
    for (int offset = LEAVES_PER_RAM - 1; offset >= 0; offset--) begin
      if (candidates[read_pointer + 2'(offset)]) begin
        read_leaf = read_pointer + 2'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_pointer <= '0;
    end else if (read_any) begin
      read_pointer <= read_leaf + 1'b1;
    end
  end

  // run bookkeeping for the chosen leaf
  logic [POS_BITS-1:0] position;
  logic                marker;
  logic                run_end;
  logic [POS_BITS-1:0] next_run;
  logic                record_last;
  logic [POS_BITS-1:0] following;
  logic                read_record;

  assign position = read_position[read_leaf];
  assign marker = marker_next[read_leaf];
  assign read_record = read_any && !marker;

  always_comb begin
    case (run_select)
      2'd1: begin
        run_end = &position[3:0];
        next_run = {position[16:8] + 1'b1, position[7:4], 4'b0};
      end
      2'd2: begin
        run_end = &position[7:0];
        next_run = {position[16:12] + 1'b1, position[11:8], 8'b0};
      end
      2'd3: begin
        run_end = &position[11:0];
        next_run = {position[16] + 1'b1, position[15:12], 12'b0};
      end
      default: begin
        run_end = 1'b1;
        next_run = position + POS_BITS'(16);
      end
    endcase
  end

  assign record_last = marker || run_end || position == {1'b0, last_index};
  assign following = record_last ? next_run : position + 1'b1;

  assign ram_read_enable = read_record;
  assign ram_read_address = {read_leaf, read_slot[read_leaf]};

  // read data lands in the head fifo one cycle after the read
  logic        land_valid;
  logic [1:0]  land_leaf;
  logic        land_last;
  logic        land_empty;
  logic [63:0] land_record;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      land_valid <= 1'b0;
      land_leaf <= '0;
      land_last <= 1'b0;
      land_empty <= 1'b0;
    end else begin
      land_valid <= read_any;
      land_leaf <= read_leaf;
      land_last <= record_last;
      land_empty <= marker;
    end
  end

  assign land_record = land_empty ? '0 : ram_read_data;

  // per-leaf counters and head fifos
  for (genvar j = 0; j < LEAVES_PER_RAM; j++) begin : gen_leaf
    logic take;
    logic wrote;
    logic held;
    logic [65:0] head;

    assign take = read_record && read_leaf == 2'(j);
    assign wrote = ram_write_enable && write_leaf == 2'(j);
    assign room[j] = reserved[j] <= FILL_BITS'(LEAF_RECORDS - 8);
    assign held = build_write && build_leaf == 2'(j);

    // the held record is reserved as it is written, so the room counts it already
    assign build_room[j] = reserved[j] + FILL_BITS'(held) < FILL_BITS'(LEAF_RECORDS);

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        reserved[j] <= '0;
        stored[j] <= '0;
        write_slot[j] <= '0;
        read_slot[j] <= '0;
        head_fill[j] <= '0;
      end else begin
        reserved[j] <= reserved[j] + (grant[j] ? FILL_BITS'(8) : '0) + FILL_BITS'(held) - FILL_BITS'(take);
        stored[j] <= stored[j] + FILL_BITS'(wrote) - FILL_BITS'(take);
        if (wrote) begin
          write_slot[j] <= write_slot[j] + 1'b1;
        end
        if (take) begin
          read_slot[j] <= read_slot[j] + 1'b1;
        end
        head_fill[j] <= head_fill[j] + 2'(read_any && read_leaf == 2'(j)) - 2'(leaf_pop[j]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        read_position[j] <= '0;
        marker_next[j] <= 1'b0;
        read_done[j] <= 1'b1;
      end else if (init) begin
        read_position[j] <= first ? POS_BITS'(4 * BANK + j) : POS_BITS'(4 * j + BANK) << {run_select, 2'b00};
        marker_next[j] <= init_empty[j];
        read_done[j] <= 1'b0;
      end else if (read_any && read_leaf == 2'(j)) begin
        read_position[j] <= following;
        marker_next[j] <= record_last && next_run >= {1'b0, block_len};
        read_done[j] <= record_last && next_run >= pass_end;
      end
    end

    // the fifo's own count is not read, because head_fill also counts the read in flight
    /* verilator lint_off PINCONNECTEMPTY */
    shift_fifo #(
      .WIDTH (66),
      .DEPTH (3)
    ) u_head_fifo (
      .clk       (clk),
      .rst       (rst),
      .clear     (clear),
      .push      (land_valid && land_leaf == 2'(j)),
      .push_data ({land_empty, land_last, land_record}),
      .pop       (leaf_pop[j]),
      .valid     (leaf_valid[j]),
      .head      (head),
      .count     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign leaf_record[j] = head[63:0];
    assign leaf_last[j] = head[64];
    assign leaf_empty[j] = head[65];
  end

endmodule
