// Proof harness: the tie contexts' age counter changes no output of the block.
//
// A copy of tie_port in which the age of a waiting context is replaced by a free input
// (tie_port_free_age, made from the RTL by age_free_copy.sh at run time) runs beside the RTL
// with the same inputs. Every output must stay equal in every cycle, except the refetch
// probe's latency, which must be equal whenever the probe reports a step that did not wait:
// the register interface keeps only those (apb_regs, refetch probes), and no other unit
// reads the latency. Registers start at zero and the first cycle is a reset; every later
// input is free.
module age_free_miter
  import bwt_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic [LEN_BITS:0]                 length_less_key,
  input  logic [LEN_BITS-1:0]               length_less_step,
  input  logic                              length_short,
  input  logic [63:0]                       head_bytes,
  input  logic [CONTEXTS-1:0]               tie_request,
  input  logic [CONTEXTS-1:0][LEN_BITS-1:0] tie_position_a,
  input  logic [CONTEXTS-1:0][LEN_BITS-1:0] tie_room_a,
  input  logic [CONTEXTS-1:0][LEN_BITS-1:0] tie_position_b,
  input  logic [CONTEXTS-1:0][LEN_BITS-1:0] tie_room_b,
  input  logic [CONTEXTS-1:0]               tie_index_less,
  input  logic                              req_grant,
  input  logic                              rsp_valid,
  input  logic [3:0][63:0]                  rsp_data,
  input  logic [CONTEXTS-1:0][3:0]          free_age
);

  logic [CONTEXTS-1:0]              rtl_result_valid, free_result_valid;
  logic [CONTEXTS-1:0]              rtl_result_less, free_result_less;
  logic                             rtl_req_valid, free_req_valid;
  logic [3:0][WORD_ADDR_BITS-1:0]   rtl_req_word, free_req_word;
  logic [3:0]                       rtl_req_use, free_req_use;
  logic                             rtl_probe_valid, free_probe_valid;
  logic [BANK_BITS-1:0]             rtl_probe_bank, free_probe_bank;
  logic [3:0]                       rtl_probe_cycles, free_probe_cycles;
  logic                             rtl_probe_waited, free_probe_waited;

  tie_port #(
    .CONTEXTS (CONTEXTS)
  ) u_rtl (
    .clk              (clk),
    .rst              (rst),
    .length_less_key  (length_less_key),
    .length_less_step (length_less_step),
    .length_short     (length_short),
    .head_bytes       (head_bytes),
    .tie_request      (tie_request),
    .tie_position_a   (tie_position_a),
    .tie_room_a       (tie_room_a),
    .tie_position_b   (tie_position_b),
    .tie_room_b       (tie_room_b),
    .tie_index_less   (tie_index_less),
    .tie_result_valid (rtl_result_valid),
    .tie_result_less  (rtl_result_less),
    .req_valid        (rtl_req_valid),
    .req_word         (rtl_req_word),
    .req_use          (rtl_req_use),
    .req_grant        (req_grant),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .probe_valid      (rtl_probe_valid),
    .probe_bank       (rtl_probe_bank),
    .probe_cycles     (rtl_probe_cycles),
    .probe_waited     (rtl_probe_waited)
  );

  tie_port_free_age #(
    .CONTEXTS (CONTEXTS)
  ) u_free (
    .clk              (clk),
    .rst              (rst),
    .free_age         (free_age),
    .length_less_key  (length_less_key),
    .length_less_step (length_less_step),
    .length_short     (length_short),
    .head_bytes       (head_bytes),
    .tie_request      (tie_request),
    .tie_position_a   (tie_position_a),
    .tie_room_a       (tie_room_a),
    .tie_position_b   (tie_position_b),
    .tie_room_b       (tie_room_b),
    .tie_index_less   (tie_index_less),
    .tie_result_valid (free_result_valid),
    .tie_result_less  (free_result_less),
    .req_valid        (free_req_valid),
    .req_word         (free_req_word),
    .req_use          (free_req_use),
    .req_grant        (req_grant),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .probe_valid      (free_probe_valid),
    .probe_bank       (free_probe_bank),
    .probe_cycles     (free_probe_cycles),
    .probe_waited     (free_probe_waited)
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
  end

  always_comb begin
    assert (rtl_result_valid == free_result_valid);
    assert (rtl_result_less == free_result_less);
    assert (rtl_req_valid == free_req_valid);
    assert (rtl_req_word == free_req_word);
    assert (rtl_req_use == free_req_use);
    assert (rtl_probe_valid == free_probe_valid);
    assert (rtl_probe_bank == free_probe_bank);
    assert (rtl_probe_waited == free_probe_waited);
    assert (!(rtl_probe_valid && !rtl_probe_waited) || rtl_probe_cycles == free_probe_cycles);
  end

  // The negative controls leave the lemmas out (OUTPUTS_ONLY), so that an output is what fails.
`ifndef OUTPUTS_ONLY
  // Lemmas that make the proof inductive: every register but the age and the latency copies
  // made from it is equal in the two, and each latency copy is equal wherever its step did not wait.
  always_comb begin
    assert (u_rtl.ctx_cursor == u_free.ctx_cursor);
    assert (u_rtl.turn == u_free.turn);
    assert (u_rtl.step_valid == u_free.step_valid);
    assert (u_rtl.step_half == u_free.step_half);
    assert (u_rtl.step_split == u_free.step_split);
    assert (u_rtl.step_context == u_free.step_context);
    assert (u_rtl.step_seq == u_free.step_seq);
    assert (u_rtl.step_first == u_free.step_first);
    assert (u_rtl.step_final == u_free.step_final);
    assert (u_rtl.step_force == u_free.step_force);
    assert (u_rtl.step_word == u_free.step_word);
    assert (u_rtl.step_use == u_free.step_use);
    assert (u_rtl.step_later_use == u_free.step_later_use);
    assert (u_rtl.step_parity_a == u_free.step_parity_a);
    assert (u_rtl.step_parity_b == u_free.step_parity_b);
    assert (u_rtl.step_offset_a == u_free.step_offset_a);
    assert (u_rtl.step_offset_b == u_free.step_offset_b);
    assert (u_rtl.step_room_a == u_free.step_room_a);
    assert (u_rtl.step_room_b == u_free.step_room_b);
    assert (u_rtl.step_waited == u_free.step_waited);
    assert (u_rtl.step_bank == u_free.step_bank);
    assert (u_rtl.read_has_a == u_free.read_has_a);
    assert (u_rtl.read_has_b == u_free.read_has_b);
    assert (u_rtl.read_done == u_free.read_done);
    assert (u_rtl.read_context == u_free.read_context);
    assert (u_rtl.read_seq == u_free.read_seq);
    assert (u_rtl.read_first == u_free.read_first);
    assert (u_rtl.read_final == u_free.read_final);
    assert (u_rtl.read_force == u_free.read_force);
    assert (u_rtl.read_shift_a == u_free.read_shift_a);
    assert (u_rtl.read_shift_b == u_free.read_shift_b);
    assert (u_rtl.read_room_a == u_free.read_room_a);
    assert (u_rtl.read_room_b == u_free.read_room_b);
    assert (u_rtl.read_waited == u_free.read_waited);
    assert (u_rtl.read_bank == u_free.read_bank);
    assert (u_rtl.shift_a == u_free.shift_a);
    assert (u_rtl.shift_b == u_free.shift_b);
    assert (u_rtl.text_a == u_free.text_a);
    assert (u_rtl.text_b == u_free.text_b);
    assert (u_rtl.wrap_a == u_free.wrap_a);
    assert (u_rtl.wrap_b == u_free.wrap_b);
    assert (u_rtl.window_valid == u_free.window_valid);
    assert (u_rtl.window_a == u_free.window_a);
    assert (u_rtl.window_b == u_free.window_b);
    assert (u_rtl.window_context == u_free.window_context);
    assert (u_rtl.window_seq == u_free.window_seq);
    assert (u_rtl.window_first == u_free.window_first);
    assert (u_rtl.window_final == u_free.window_final);
    assert (u_rtl.window_force == u_free.window_force);
    assert (u_rtl.window_waited == u_free.window_waited);
    assert (u_rtl.window_bank == u_free.window_bank);
    for (int j = 0; j < CONTEXTS; j++) begin
      assert (u_rtl.ctx_state[j].active == u_free.ctx_state[j].active);
      assert (u_rtl.ctx_state[j].issuing == u_free.ctx_state[j].issuing);
      assert (u_rtl.ctx_state[j].fresh == u_free.ctx_state[j].fresh);
      assert (u_rtl.ctx_state[j].seq == u_free.ctx_state[j].seq);
      assert (u_rtl.ctx_state[j].index_less == u_free.ctx_state[j].index_less);
    end
    // after the first reset one turn bit is set, so that one context is picked at a time
    assert (!started || (u_rtl.turn != 0 && (u_rtl.turn & (u_rtl.turn - 1)) == 0));
    assert (u_rtl.step_waited || u_rtl.step_age == u_free.step_age);
    for (int k = 0; k < 2; k++) begin
      assert (u_rtl.read_waited[k] || u_rtl.read_age[k] == u_free.read_age[k]);
    end
    assert (u_rtl.window_waited || u_rtl.window_age == u_free.window_age);
    assert (u_rtl.probe_waited || u_rtl.probe_cycles == u_free.probe_cycles);
  end
`endif

endmodule
