module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  // no reset, so the crossing stays a plain two-flop chain
  always_ff @(posedge clk) begin
    meta <= data_in;
    data_out <= meta;
  end

endmodule
