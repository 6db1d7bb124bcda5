module apb_if (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,

  // apb port
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core reset, asynchronous to clk
  input  logic        core_reset_active,

  // handshake with the register block
  output logic        reg_req,
  output logic [11:0] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic        core_reset_sync;
  logic        start;
  logic        open;
  logic        busy;
  logic        finished;
  logic        ready_q;
  logic        reset_answer;
  logic        answered;

  // port input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      sel_q <= apb_psel;
      enable_q <= apb_penable;
      write_q <= apb_pwrite;
      addr_q <= apb_paddr;
      wdata_q <= apb_pwdata;
    end
  end

  sync_cell u_ack_sync (
    .clk      (clk),
    .data_in  (reg_ack),
    .data_out (ack_sync)
  );

  sync_cell u_core_reset_sync (
    .clk      (clk),
    .data_in  (core_reset_active),
    .data_out (core_reset_sync)
  );

  // An access starts at its setup phase, or at its access phase when the
  // setup phase fell in the reset. The access phase of an answered transfer is
  // still seen in the input registers for two edges, so it is marked finished.
  assign start = sel_q & ~busy & ~answered & (~enable_q | ~finished);
  assign open = start | busy;

  // An access in the core reset is answered from the pins at the end of its
  // setup phase, so that it ends without a wait state. Its copy in the input
  // registers must not start it again, so the setup phase is skipped and the
  // access phase is marked finished.
  assign reset_answer = apb_psel & ~apb_penable & core_reset_sync;

  // four-phase handshake
  // The request is raised only while the acknowledge is seen low, and the core
  // never raises the acknowledge while the request is low. A presetn drops the
  // request and holds it low for at least three edges, while the core drops its
  // acknowledge within five core cycles, so waiting for a low acknowledge
  // leaves both sides idle before the next access. The core takes the held
  // address and data within three core cycles of the request rising, before a
  // reset here can change them. Both bounds rely on the core clock running
  // several times faster than pclk.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      finished <= 1'b0;
      answered <= 1'b0;
      reg_req <= 1'b0;
      reg_addr <= '0;
      reg_write <= 1'b0;
      reg_wdata <= '0;
      ready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready_q <= 1'b0;
      answered <= 1'b0;

      if (!(sel_q && enable_q)) begin
        finished <= 1'b0;
      end
      if (answered) begin
        finished <= 1'b1;
      end

      if (start) begin
        reg_addr <= addr_q;
        reg_write <= write_q;
        reg_wdata <= wdata_q;
      end

      if (open && core_reset_sync) begin
        busy <= 1'b0;
        reg_req <= 1'b0;
        finished <= 1'b1;
        ready_q <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (open && !reg_req && !ack_sync) begin
        busy <= 1'b1;
        reg_req <= 1'b1;
      end else if (start) begin
        busy <= 1'b1;
      end else if (reg_req && ack_sync) begin
        busy <= 1'b0;
        reg_req <= 1'b0;
        finished <= 1'b1;
        ready_q <= 1'b1;
        apb_pslverr <= reg_error;
        apb_prdata <= reg_rdata;
      end

      if (reset_answer) begin
        answered <= 1'b1;
        ready_q <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end
    end
  end

  // low from the first edge of the apb reset
  assign apb_pready = ready_q & ~port_rst;

endmodule
