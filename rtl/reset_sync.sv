module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out,
  output logic port_reset_out
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // assert at once, release two edges after the input rises
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The registers sample their reset synchronously, so it must also assert
  // at a clock edge: a reset that falls between two edges would reach some
  // registers at one edge and others at the next. Two plain stages carry the
  // asynchronously asserted stage2 into the clock domain, so the registers
  // enter reset two or three edges after the input falls and leave it four
  // edges after the input rises.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign reset_out = ~stage4;

  // The ports' ready, credit and pready are gated from the moment the input
  // falls until the registers leave reset.
  assign port_reset_out = ~(stage2 & stage4);

endmodule
