module shift_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 3,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  clear,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  valid,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       next_count;

  assign head = entry[0];

  always_comb begin
    next_count = count;
    if (push && !pop) begin
      next_count = count + 1'b1;
    end else if (pop && !push) begin
      next_count = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
      valid <= 1'b0;
    end else begin
      count <= next_count;
      valid <= next_count != '0;
    end
  end

  // entries shift toward the head on a pop; a push lands behind the last entry
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    if (i < DEPTH - 1) begin : gen_shift
      always_ff @(posedge clk) begin
        if (pop) begin
          if (count > COUNT_BITS'(i + 1)) begin
            entry[i] <= entry[i+1];
          end else begin
            entry[i] <= push_data;
          end
        end else if (push && count == COUNT_BITS'(i)) begin
          entry[i] <= push_data;
        end
      end
    end else begin : gen_tail
      always_ff @(posedge clk) begin
        if (pop) begin
          entry[i] <= push_data;
        end else if (push && count == COUNT_BITS'(i)) begin
          entry[i] <= push_data;
        end
      end
    end
  end

endmodule
