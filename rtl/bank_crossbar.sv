module bank_crossbar
  import bwt_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,

  // requesters: ports 0 to 3 tie ports by level, port 4 the control side
  input  logic [REQUESTERS-1:0]                          req_valid,
  input  logic [REQUESTERS-1:0]                          req_write,
  input  logic [REQUESTERS-1:0][3:0][WORD_ADDR_BITS-1:0] req_word,
  input  logic [REQUESTERS-1:0][3:0]                     req_use,
  input  logic [REQUESTERS-1:0][3:0][63:0]               req_wdata,
  output logic [REQUESTERS-1:0]                          req_grant,
  output logic [REQUESTERS-1:0]                          rsp_valid,
  output logic [REQUESTERS-1:0][3:0][63:0]               rsp_data,

  // text store banks
  output logic [BANKS-1:0]                               bank_enable,
  output logic [BANKS-1:0]                               bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]                 bank_row,
  output logic [BANKS-1:0][63:0]                         bank_write_data,
  input  logic [BANKS-1:0][63:0]                         bank_read_data
);

endmodule
