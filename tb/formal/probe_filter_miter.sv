// Proof harness, second half: the register interface keeps the refetch latency only of steps that
// did not wait. Two copies of apb_regs take the same inputs, except that the second copy's latency
// input is free wherever a level's probe does not report a step that did not wait (with CONTROL set,
// everywhere: the negative control, which must fail). Every output must stay equal in every cycle.
// Registers start at zero and the first cycle is a reset; every later input is free.
module probe_filter_miter
  import bwt_pkg::*;
#(
  parameter bit CONTROL = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    reg_req,
  input  logic [11:0]             reg_addr,
  input  logic                    reg_write,
  input  logic [31:0]             reg_wdata,
  input  logic                    status_busy,
  input  logic [3:0]              status_pass,
  input  logic                    done_pulse,
  input  logic [7:0]              done_status,
  input  logic [15:0]             done_index,
  input  logic [7:0]              done_tag,
  input  logic [31:0]             done_cycles,
  input  logic [LEVELS-1:0]       probe_valid,
  input  logic [LEVELS-1:0][3:0]  probe_bank,
  input  logic [LEVELS-1:0][3:0]  probe_cycles,
  input  logic [LEVELS-1:0][3:0]  probe_cycles_other,
  input  logic [LEVELS-1:0]       probe_waited
);

  logic        a_ack, b_ack;
  logic [31:0] a_rdata, b_rdata;
  logic        a_error, b_error;
  logic [39:0] a_scratch_a, b_scratch_a;
  logic [39:0] a_scratch_b, b_scratch_b;
  logic        a_configured, b_configured;

  apb_regs u_a (
    .clk            (clk),
    .rst            (rst),
    .reg_req        (reg_req),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_ack        (a_ack),
    .reg_rdata      (a_rdata),
    .reg_error      (a_error),
    .cfg_scratch_a  (a_scratch_a),
    .cfg_scratch_b  (a_scratch_b),
    .cfg_configured (a_configured),
    .status_busy    (status_busy),
    .status_pass    (status_pass),
    .done_pulse     (done_pulse),
    .done_status    (done_status),
    .done_index     (done_index),
    .done_tag       (done_tag),
    .done_cycles    (done_cycles),
    .probe_valid    (probe_valid),
    .probe_bank     (probe_bank),
    .probe_cycles   (probe_cycles),
    .probe_waited   (probe_waited)
  );

  apb_regs u_b (
    .clk            (clk),
    .rst            (rst),
    .reg_req        (reg_req),
    .reg_addr       (reg_addr),
    .reg_write      (reg_write),
    .reg_wdata      (reg_wdata),
    .reg_ack        (b_ack),
    .reg_rdata      (b_rdata),
    .reg_error      (b_error),
    .cfg_scratch_a  (b_scratch_a),
    .cfg_scratch_b  (b_scratch_b),
    .cfg_configured (b_configured),
    .status_busy    (status_busy),
    .status_pass    (status_pass),
    .done_pulse     (done_pulse),
    .done_status    (done_status),
    .done_index     (done_index),
    .done_tag       (done_tag),
    .done_cycles    (done_cycles),
    .probe_valid    (probe_valid),
    .probe_bank     (probe_bank),
    .probe_cycles   (probe_cycles_other),
    .probe_waited   (probe_waited)
  );

  // the block starts in reset, as it does at power-up
  logic started;
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    // what the tie port proof gives: the latency is the RTL's wherever the probe reports a step
    // that did not wait
    for (int v = 0; v < LEVELS; v++) begin
      if (!CONTROL && probe_valid[v] && !probe_waited[v]) begin
        assume (probe_cycles_other[v] == probe_cycles[v]);
      end
    end
  end

  always_comb begin
    assert (a_ack == b_ack);
    assert (a_rdata == b_rdata);
    assert (a_error == b_error);
    assert (a_scratch_a == b_scratch_a);
    assert (a_scratch_b == b_scratch_b);
    assert (a_configured == b_configured);
  end

  // The negative controls leave the lemmas out (OUTPUTS_ONLY), so that an output is what fails.
`ifndef OUTPUTS_ONLY
  // Lemmas that make the proof inductive: every register but the latency copies is equal in the
  // two, and each level's latency copy is equal wherever it counts.
  always_comb begin
    assert (u_a.u_req_sync.meta == u_b.u_req_sync.meta);
    assert (u_a.u_req_sync.data_out == u_b.u_req_sync.data_out);
    assert (u_a.staged_a == u_b.staged_a);
    assert (u_a.staged_b == u_b.staged_b);
    assert (u_a.blocks_done == u_b.blocks_done);
    assert (u_a.last_word == u_b.last_word);
    assert (u_a.last_cycles == u_b.last_cycles);
    assert (u_a.probe_count_q == u_b.probe_count_q);
    assert (u_a.probe_bank_q == u_b.probe_bank_q);
    assert (u_a.refetch_seen == u_b.refetch_seen);
    assert (u_a.refetch_max == u_b.refetch_max);
    for (int v = 0; v < LEVELS; v++) begin
      assert (!u_a.probe_count_q[v] || u_a.probe_cycles_q[v] == u_b.probe_cycles_q[v]);
    end
  end
`endif

endmodule
