module node_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic             full
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       count;
  logic [COUNT_BITS-1:0]       count_next;
  logic [COUNT_BITS-1:0]       write_slot;

  // entry 0 is always the head, so the reader sees a register
  assign head = entry[0];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  assign write_slot = pop ? count - 1'b1 : count;

  // shift on pop, write behind the last held entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_slot == COUNT_BITS'(i)) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[i+1];
      end
    end
  end

  // flags are registered, so no ready passes combinationally between levels
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      valid <= 1'b0;
      full <= 1'b0;
    end else begin
      count <= count_next;
      valid <= count_next != '0;
      full <= count_next == COUNT_BITS'(DEPTH);
    end
  end

endmodule
