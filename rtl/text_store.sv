module text_store
  import bwt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // one access per bank and cycle, from the crossbar
  input  logic [BANKS-1:0]                   bank_enable,
  input  logic [BANKS-1:0]                   bank_write,
  input  logic [BANKS-1:0][ROW_BITS-1:0]     bank_row,
  input  logic [BANKS-1:0][63:0]             bank_write_data,
  output logic [BANKS-1:0][63:0]             bank_read_data
);

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic bank_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable[b] | rst),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    text_bank u_bank (
      .clk        (bank_clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .row        (bank_row[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

endmodule
