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

  // block parameters
  input  logic [LEN_BITS-1:0]                           block_len,
  input  logic [127:0]                                  head_bytes,

  // refetch probes, one per level
  output logic [LEVELS-1:0]                             probe_valid,
  output logic [LEVELS-1:0][BANK_BITS-1:0]              probe_bank,
  output logic [LEVELS-1:0][3:0]                        probe_cycles,
  output logic [LEVELS-1:0]                             probe_waited
);

endmodule
