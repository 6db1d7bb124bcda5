module fabric_port
  import bwt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_rst,

  // fabric read request
  output logic                     fab_rd_req_valid,
  input  logic                     fab_rd_req_ready,
  output logic [FAB_ADDR_BITS-1:0] fab_rd_req_addr,

  // fabric read response
  input  logic                     fab_rd_rsp_valid,
  output logic                     fab_rd_rsp_ready,
  input  logic [FAB_DATA_BITS-1:0] fab_rd_rsp_data,

  // fabric write
  output logic                     fab_wr_valid,
  input  logic                     fab_wr_ready,
  output logic [FAB_ADDR_BITS-1:0] fab_wr_addr,
  output logic [FAB_DATA_BITS-1:0] fab_wr_data,
  output logic [FAB_STRB_BITS-1:0] fab_wr_strb,

  // text load reads, whose responses go to the load while load_phase is high
  input  logic                     load_phase,
  input  logic                     load_rd_valid,
  input  logic [FAB_ADDR_BITS-1:0] load_rd_addr,
  output logic                     load_rd_ready,
  output logic                     load_rsp_valid,
  output logic [FAB_DATA_BITS-1:0] load_rsp_data,
  input  logic                     load_rsp_ready,

  // leaf prefetch reads
  input  logic                     lp_rd_valid,
  input  logic [FAB_ADDR_BITS-1:0] lp_rd_addr,
  output logic                     lp_rd_ready,
  output logic                     lp_rsp_valid,
  output logic [FAB_DATA_BITS-1:0] lp_rsp_data,
  input  logic                     lp_rsp_ready,

  // writes from the run writer
  input  logic                     wr_valid,
  input  logic [FAB_ADDR_BITS-1:0] wr_addr,
  input  logic [FAB_DATA_BITS-1:0] wr_data,
  input  logic [FAB_STRB_BITS-1:0] wr_strb,
  output logic                     wr_ready,
  output logic                     wr_idle
);

  localparam int RSP_DEPTH = 3;
  localparam int COUNT_BITS = 2;
  localparam int WR_BITS = FAB_ADDR_BITS + FAB_DATA_BITS + FAB_STRB_BITS;

  // read request source, the load and the leaf prefetch never overlap
  logic                     rd_in_valid;
  logic                     rd_in_ready;
  logic [FAB_ADDR_BITS-1:0] rd_in_addr;

  assign rd_in_valid = load_rd_valid || lp_rd_valid;
  assign rd_in_addr = load_rd_valid ? load_rd_addr : lp_rd_addr;
  assign load_rd_ready = rd_in_ready;
  assign lp_rd_ready = rd_in_ready && !load_rd_valid;

  // read request output register and skid register
  // fab_rd_req_ready is the load enable of both, so the input needs no register
  logic                     rd_skid_valid;
  logic [FAB_ADDR_BITS-1:0] rd_skid_addr;
  logic                     rd_advance;
  logic                     rd_take;

  assign rd_in_ready = !rd_skid_valid;
  assign rd_take = rd_in_valid && rd_in_ready;
  assign rd_advance = !fab_rd_req_valid || fab_rd_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rd_req_valid <= 1'b0;
      rd_skid_valid <= 1'b0;
    end else if (rd_advance) begin
      fab_rd_req_valid <= rd_skid_valid || rd_take;
      rd_skid_valid <= 1'b0;
    end else if (rd_take) begin
      rd_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_advance && (rd_skid_valid || rd_take)) begin
      fab_rd_req_addr <= rd_skid_valid ? rd_skid_addr : rd_in_addr;
    end
    if (!rd_advance && rd_take) begin
      rd_skid_addr <= rd_in_addr;
    end
  end

  // read response input register
  logic                     rsp_ready_q;
  logic                     rsp_capture_valid;
  logic [FAB_DATA_BITS-1:0] rsp_capture_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_capture_valid <= 1'b0;
    end else begin
      rsp_capture_valid <= fab_rd_rsp_valid && rsp_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fab_rd_rsp_valid) begin
      rsp_capture_data <= fab_rd_rsp_data;
    end
  end

  // Ready drops at once with the reset, so the router passes no beat at its first edge.
  // The registers above use the ungated ready, because the port reset asserts between
  // edges; a beat they take before the register reset is cleared with the rest.
  assign fab_rd_rsp_ready = rsp_ready_q && !port_rst;

  // response buffer
  // The head is read through the read pointer, so a pop loads only the pointer and the
  // count. The consumers' ready then reaches no wide register enable.
  logic [RSP_DEPTH-1:0][FAB_DATA_BITS-1:0] rsp_entry;
  logic [COUNT_BITS-1:0]                   rsp_count;
  logic [COUNT_BITS-1:0]                   rsp_count_next;
  logic [COUNT_BITS-1:0]                   rsp_read;
  logic [COUNT_BITS-1:0]                   rsp_write;
  logic                                    rsp_head_valid;
  logic                                    rsp_pop;
  logic                                    rsp_push;

  assign rsp_head_valid = rsp_count != '0;
  assign rsp_push = rsp_capture_valid;
  assign rsp_pop = rsp_head_valid && (load_phase ? load_rsp_ready : lp_rsp_ready);

  always_comb begin
    rsp_count_next = rsp_count;
    if (rsp_push && !rsp_pop) begin
      rsp_count_next = rsp_count + 1'b1;
    end
    if (rsp_pop && !rsp_push) begin
      rsp_count_next = rsp_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_push) begin
      rsp_entry[rsp_write] <= rsp_capture_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_read <= '0;
      rsp_write <= '0;
    end else begin
      if (rsp_pop) begin
        rsp_read <= rsp_read == COUNT_BITS'(RSP_DEPTH - 1) ? '0 : rsp_read + 1'b1;
      end
      if (rsp_push) begin
        rsp_write <= rsp_write == COUNT_BITS'(RSP_DEPTH - 1) ? '0 : rsp_write + 1'b1;
      end
    end
  end

  // a beat may still arrive in the cycle after ready falls, and one more sits in the
  // input register, so ready needs two free entries beyond the held ones
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_count <= '0;
      rsp_ready_q <= 1'b0;
    end else begin
      rsp_count <= rsp_count_next;
      rsp_ready_q <= rsp_ready_q ? rsp_count_next < COUNT_BITS'(RSP_DEPTH - 1) : rsp_count_next < COUNT_BITS'(RSP_DEPTH);
    end
  end

  // response routing
  assign load_rsp_valid = rsp_head_valid && load_phase;
  assign lp_rsp_valid = rsp_head_valid && !load_phase;
  assign load_rsp_data = rsp_entry[rsp_read];
  assign lp_rsp_data = rsp_entry[rsp_read];

  // write output register and skid register, loaded under fab_wr_ready
  logic               wr_skid_valid;
  logic [WR_BITS-1:0] wr_skid;
  logic [WR_BITS-1:0] wr_in;
  logic               wr_advance;
  logic               wr_take;

  assign wr_in = {wr_addr, wr_strb, wr_data};
  assign wr_ready = !wr_skid_valid;
  assign wr_take = wr_valid && wr_ready;
  assign wr_advance = !fab_wr_valid || fab_wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fab_wr_valid <= 1'b0;
      wr_skid_valid <= 1'b0;
    end else if (wr_advance) begin
      fab_wr_valid <= wr_skid_valid || wr_take;
      wr_skid_valid <= 1'b0;
    end else if (wr_take) begin
      wr_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_advance && (wr_skid_valid || wr_take)) begin
      {fab_wr_addr, fab_wr_strb, fab_wr_data} <= wr_skid_valid ? wr_skid : wr_in;
    end
    if (!wr_advance && wr_take) begin
      wr_skid <= wr_in;
    end
  end

  assign wr_idle = !fab_wr_valid && !wr_skid_valid;

endmodule
