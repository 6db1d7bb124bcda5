module bwt_engine (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // fabric read request
  output logic          fab_rd_req_valid,
  input  logic          fab_rd_req_ready,
  output logic [39:0]   fab_rd_req_addr,

  // fabric read response
  input  logic          fab_rd_rsp_valid,
  output logic          fab_rd_rsp_ready,
  input  logic [255:0]  fab_rd_rsp_data,

  // fabric write
  output logic          fab_wr_valid,
  input  logic          fab_wr_ready,
  output logic [39:0]   fab_wr_addr,
  output logic [255:0]  fab_wr_data,
  output logic [31:0]   fab_wr_strb,

  // descriptor and completion links
  input  logic          desc_valid,
  input  logic [63:0]   desc_data,
  output logic          desc_credit,
  output logic          cmpl_valid,
  output logic [63:0]   cmpl_data,
  input  logic          cmpl_credit,

  // apb
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

endmodule
