module tie_port
  import bwt_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic                                   clk,
  input  logic                                   rst,

  // block parameters
  input  logic [LEN_BITS-1:0]                    block_len,
  input  logic [127:0]                           head_bytes,

  // one context per node of the level
  input  logic [CONTEXTS-1:0]                    tie_request,
  input  logic [CONTEXTS-1:0][INDEX_BITS-1:0]    tie_index_a,
  input  logic [CONTEXTS-1:0][INDEX_BITS-1:0]    tie_index_b,
  output logic [CONTEXTS-1:0]                    tie_result_valid,
  output logic [CONTEXTS-1:0]                    tie_result_less,

  // crossbar requester port
  output logic                                   req_valid,
  output logic [3:0][WORD_ADDR_BITS-1:0]         req_word,
  output logic [3:0]                             req_use,
  input  logic                                   req_grant,
  input  logic                                   rsp_valid,
  input  logic [3:0][63:0]                       rsp_data,

  // refetch probe
  output logic                                   probe_valid,
  output logic [BANK_BITS-1:0]                   probe_bank,
  output logic [3:0]                             probe_cycles,
  output logic                                   probe_waited
);

endmodule
