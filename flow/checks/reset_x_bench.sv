`timescale 1ps/1ps
module reset_x_bench;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;

  logic fab_rd_req_valid;
  logic fab_rd_req_ready = 1'b1;
  logic [39:0] fab_rd_req_addr;
  logic fab_rd_rsp_valid = 1'b0;
  logic fab_rd_rsp_ready;
  logic [255:0] fab_rd_rsp_data = '0;
  logic fab_wr_valid;
  logic fab_wr_ready = 1'b1;
  logic [39:0] fab_wr_addr;
  logic [255:0] fab_wr_data;
  logic [31:0] fab_wr_strb;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic desc_credit;
  logic cmpl_valid;
  logic [63:0] cmpl_data;
  logic cmpl_credit = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bwt_engine dut (.*);

  always #588 clk = ~clk;
  always #5000 pclk = ~pclk;

  // The gated ready and credit outputs are judged from the rise of their reset
  // input. The registered outputs are judged once their domain leaves reset, at
  // the fourth rising edge of its clock after the input rises.
  logic core_input_released = 1'b0;
  logic apb_input_released = 1'b0;
  logic core_released = 1'b0;
  logic apb_released = 1'b0;
  int checks = 0;
  int unknown = 0;

  task automatic judge(input string name, input logic value, input logic released);
    if (released) begin
      checks++;
      if ($isunknown(value)) begin
        if (unknown < 20) $display("unknown: %s at %0t ps", name, $time);
        unknown++;
      end
    end
  endtask

  always @(clk or pclk) begin
    #1;
    judge("desc_credit", desc_credit, core_input_released);
    judge("cmpl_valid", cmpl_valid, core_released);
    judge("fab_rd_req_valid", fab_rd_req_valid, core_released);
    judge("fab_wr_valid", fab_wr_valid, core_released);
    judge("fab_rd_rsp_ready", fab_rd_rsp_ready, core_input_released);
    judge("apb_pready", apb_pready, apb_input_released);
    judge("apb_pslverr", apb_pslverr, apb_released);
  end

  initial begin
    wait (apb_input_released);
    repeat (4) @(posedge pclk);
    apb_released = 1'b1;
  end

  initial begin
    wait (core_input_released);
    repeat (4) @(posedge clk);
    core_released = 1'b1;
  end

  int credits = 0;
  int completions = 0;
  always @(posedge clk) begin
    if (core_released && desc_credit === 1'b1) credits++;
    if (core_released && cmpl_valid === 1'b1) completions++;
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    // both resets from the start, released apart and off the clock edges
    #23_000;
    presetn = 1'b1;
    apb_input_released = 1'b1;
    #7_310;
    rst_n = 1'b1;
    core_input_released = 1'b1;

    // register read, an access past the register table, and the commit that opens the credits
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b1, 12'hffc, 32'h1);
    apb_access(1'b1, 12'h020, 32'h1);

    // completion credits, then a descriptor of length 0, which completes with an error
    repeat (4) @(posedge clk);
    for (int credit = 0; credit < 2; credit++) begin
      cmpl_credit <= 1'b1;
      @(posedge clk);
      cmpl_credit <= 1'b0;
      @(posedge clk);
    end
    for (int cycle = 0; cycle < 200 && credits < 2; cycle++) begin
      @(posedge clk);
    end
    if (credits < 2) begin
      $error("no descriptor credits after the commit");
    end
    desc_valid <= 1'b1;
    desc_data <= {8'h5a, 16'd0, 40'd0};
    @(posedge clk);
    desc_data <= '0;
    @(posedge clk);
    desc_valid <= 1'b0;
    repeat (400) @(posedge clk);

    $display("%0d checks, %0d unknown, %0d descriptor credits, %0d completions", checks, unknown, credits, completions);
    if (unknown != 0) $error("a control output was unknown after reset");
    else $display("RESET X BENCH PASS");
    $finish;
  end

  initial begin
    #50_000_000;
    $error("timeout");
    $finish;
  end
endmodule
