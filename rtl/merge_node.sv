module merge_node
  import bwt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // input a (smaller side on equal rotations with lower index)
  input  logic                  a_valid,
  input  logic [63:0]           a_record,
  input  logic                  a_last,
  input  logic                  a_empty,
  output logic                  a_pop,

  // input b
  input  logic                  b_valid,
  input  logic [63:0]           b_record,
  input  logic                  b_last,
  input  logic                  b_empty,
  output logic                  b_pop,

  // output fifo head
  output logic                  out_valid,
  output logic [63:0]           out_record,
  output logic                  out_last,
  output logic                  out_empty,
  input  logic                  out_pop,

  // tie request to the level's tie port, and its result
  output logic                  tie_request,
  output logic [INDEX_BITS-1:0] tie_index_a,
  output logic [INDEX_BITS-1:0] tie_index_b,
  input  logic                  tie_result_valid,
  input  logic                  tie_result_less
);

endmodule
