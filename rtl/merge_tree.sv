module merge_tree
  import bwt_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic                                          tree_active,

  // leaf heads
  input  logic [LEAVES-1:0]                             leaf_valid,
  input  logic [LEAVES-1:0][63:0]                       leaf_record,
  input  logic [LEAVES-1:0]                             leaf_last,
  input  logic [LEAVES-1:0]                             leaf_empty,
  output logic [LEAVES-1:0]                             leaf_pop,

  // root output
  output logic                                          root_valid,
  output logic [63:0]                                   root_record,
  output logic                                          root_last,
  output logic                                          root_empty,
  input  logic                                          root_pop,

  // crossbar requester ports 0 to 3, one per level (reads only)
  output logic [LEVELS-1:0]                             tie_req_valid,
  output logic [LEVELS-1:0][3:0][WORD_ADDR_BITS-1:0]    tie_req_word,
  output logic [LEVELS-1:0][3:0]                        tie_req_use,
  input  logic [LEVELS-1:0]                             tie_req_grant,
  input  logic [LEVELS-1:0]                             tie_rsp_valid,
  input  logic [LEVELS-1:0][3:0][63:0]                  tie_rsp_data,

  // block parameters; a window starts before N, so only H[0] to H[6] can be needed
  input  logic [LEN_BITS-1:0]                           block_len,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                                  head_bytes,
  /* verilator lint_on UNUSEDSIGNAL */

  // refetch probes, one per level
  output logic [LEVELS-1:0]                             probe_valid,
  output logic [LEVELS-1:0][BANK_BITS-1:0]              probe_bank,
  output logic [LEVELS-1:0][3:0]                        probe_cycles,
  output logic [LEVELS-1:0]                             probe_waited
);

  localparam int WIDEST = LEAVES / 2;

  // block length terms, registered once for the nodes and ports
  logic [LEN_BITS:0]   length_less_key;
  logic [LEN_BITS-1:1] double_length_less_key;
  logic [LEN_BITS-1:0] length_less_step;
  logic                length_short;

  always_ff @(posedge clk) begin
    length_less_key <= {1'b0, block_len} - (LEN_BITS + 1)'(KEY_BYTES);
    double_length_less_key <= block_len[LEN_BITS-2:0] - (LEN_BITS - 1)'(KEY_BYTES / 2);
    length_less_step <= block_len - LEN_BITS'(8);
    length_short <= block_len <= LEN_BITS'(KEY_BYTES);
  end

  // node outputs by level and node
  logic        node_valid [LEVELS][WIDEST];
  logic [63:0] node_record [LEVELS][WIDEST];
  logic        node_last [LEVELS][WIDEST];
  logic        node_empty [LEVELS][WIDEST];
  logic        node_pop [LEVELS][WIDEST];

  // tie links by level and node
  logic [LEVELS-1:0]                             level_clk;
  logic [LEVELS-1:0]                             port_req_valid;
  logic [LEVELS-1:0][WIDEST-1:0]                 tie_request;
  logic [LEVELS-1:0][WIDEST-1:0][LEN_BITS-1:0]   tie_position_a;
  logic [LEVELS-1:0][WIDEST-1:0][LEN_BITS-1:0]   tie_room_a;
  logic [LEVELS-1:0][WIDEST-1:0][LEN_BITS-1:0]   tie_position_b;
  logic [LEVELS-1:0][WIDEST-1:0][LEN_BITS-1:0]   tie_room_b;
  logic [LEVELS-1:0][WIDEST-1:0]                 tie_index_less;
  logic [LEVELS-1:0][WIDEST-1:0]                 tie_result_valid;
  logic [LEVELS-1:0][WIDEST-1:0]                 tie_result_less;

  for (genvar v = 0; v < LEVELS; v++) begin : gen_level
    localparam int NODES_AT_LEVEL = LEAVES >> (v + 1);

    // the gate stays open in reset, so every register of the level resets
    clock_gate u_gate (
      .clk         (clk),
      .enable      (tree_active | rst),
      .test_enable (scan_en),
      .gated_clk   (level_clk[v])
    );

    for (genvar k = 0; k < NODES_AT_LEVEL; k++) begin : gen_node
      logic        a_valid;
      logic [63:0] a_record;
      logic        a_last;
      logic        a_empty;
      logic        a_pop;
      logic        b_valid;
      logic [63:0] b_record;
      logic        b_last;
      logic        b_empty;
      logic        b_pop;

      if (v == 0) begin : gen_leaf_input
        assign a_valid = leaf_valid[2*k];
        assign a_record = leaf_record[2*k];
        assign a_last = leaf_last[2*k];
        assign a_empty = leaf_empty[2*k];
        assign b_valid = leaf_valid[2*k+1];
        assign b_record = leaf_record[2*k+1];
        assign b_last = leaf_last[2*k+1];
        assign b_empty = leaf_empty[2*k+1];
        assign leaf_pop[2*k] = a_pop;
        assign leaf_pop[2*k+1] = b_pop;
      end else begin : gen_node_input
        assign a_valid = node_valid[v-1][2*k];
        assign a_record = node_record[v-1][2*k];
        assign a_last = node_last[v-1][2*k];
        assign a_empty = node_empty[v-1][2*k];
        assign b_valid = node_valid[v-1][2*k+1];
        assign b_record = node_record[v-1][2*k+1];
        assign b_last = node_last[v-1][2*k+1];
        assign b_empty = node_empty[v-1][2*k+1];
        assign node_pop[v-1][2*k] = a_pop;
        assign node_pop[v-1][2*k+1] = b_pop;
      end

      merge_node u_node (
        .clk                    (level_clk[v]),
        .rst                    (rst),
        .length_less_key        (length_less_key),
        .double_length_less_key ({double_length_less_key, 1'b0}),
        .a_valid                (a_valid),
        .a_record               (a_record),
        .a_last                 (a_last),
        .a_empty                (a_empty),
        .a_pop                  (a_pop),
        .b_valid                (b_valid),
        .b_record               (b_record),
        .b_last                 (b_last),
        .b_empty                (b_empty),
        .b_pop                  (b_pop),
        .out_valid              (node_valid[v][k]),
        .out_record             (node_record[v][k]),
        .out_last               (node_last[v][k]),
        .out_empty              (node_empty[v][k]),
        .out_pop                (node_pop[v][k]),
        .tie_request            (tie_request[v][k]),
        .tie_position_a         (tie_position_a[v][k]),
        .tie_room_a             (tie_room_a[v][k]),
        .tie_position_b         (tie_position_b[v][k]),
        .tie_room_b             (tie_room_b[v][k]),
        .tie_index_less         (tie_index_less[v][k]),
        .tie_result_valid       (tie_result_valid[v][k]),
        .tie_result_less        (tie_result_less[v][k])
      );
    end

    // array slots beyond the level's node count
    for (genvar k = NODES_AT_LEVEL; k < WIDEST; k++) begin : gen_spare
      assign node_valid[v][k] = 1'b0;
      assign node_record[v][k] = '0;
      assign node_last[v][k] = 1'b0;
      assign node_empty[v][k] = 1'b0;
      assign node_pop[v][k] = 1'b0;
      assign tie_request[v][k] = 1'b0;
      assign tie_position_a[v][k] = '0;
      assign tie_room_a[v][k] = '0;
      assign tie_position_b[v][k] = '0;
      assign tie_room_b[v][k] = '0;
      assign tie_index_less[v][k] = 1'b0;
      assign tie_result_valid[v][k] = 1'b0;
      assign tie_result_less[v][k] = 1'b0;
    end
  end

  for (genvar v = 0; v < LEVELS; v++) begin : gen_tie
    localparam int CONTEXTS = LEAVES >> (v + 1);

    tie_port #(
      .CONTEXTS (CONTEXTS)
    ) u_tie_port (
      .clk              (level_clk[v]),
      .rst              (rst),
      .length_less_key  (length_less_key),
      .length_less_step (length_less_step),
      .length_short     (length_short),
      .head_bytes       (head_bytes[63:0]),
      .tie_request      (tie_request[v][CONTEXTS-1:0]),
      .tie_position_a   (tie_position_a[v][CONTEXTS-1:0]),
      .tie_room_a       (tie_room_a[v][CONTEXTS-1:0]),
      .tie_position_b   (tie_position_b[v][CONTEXTS-1:0]),
      .tie_room_b       (tie_room_b[v][CONTEXTS-1:0]),
      .tie_index_less   (tie_index_less[v][CONTEXTS-1:0]),
      .tie_result_valid (tie_result_valid[v][CONTEXTS-1:0]),
      .tie_result_less  (tie_result_less[v][CONTEXTS-1:0]),
      .req_valid        (port_req_valid[v]),
      .req_word         (tie_req_word[v]),
      .req_use          (tie_req_use[v]),
      .req_grant        (tie_req_grant[v]),
      .rsp_valid        (tie_rsp_valid[v]),
      .rsp_data         (tie_rsp_data[v]),
      .probe_valid      (probe_valid[v]),
      .probe_bank       (probe_bank[v]),
      .probe_cycles     (probe_cycles[v]),
      .probe_waited     (probe_waited[v])
    );
  end

  // a port stopped by its level gate holds its request, which must not take banks from the control side
  assign tie_req_valid = port_req_valid & {LEVELS{tree_active}};

  // root
  assign root_valid = node_valid[LEVELS-1][0];
  assign root_record = node_record[LEVELS-1][0];
  assign root_last = node_last[LEVELS-1][0];
  assign root_empty = node_empty[LEVELS-1][0];
  assign node_pop[LEVELS-1][0] = root_pop;

endmodule
