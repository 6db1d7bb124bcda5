module bank_crossbar
  import bwt_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst,

  // requesters: ports 0 to 3 tie ports by level, port 4 the control side, which alone writes
  input  logic [REQUESTERS-1:0]                          req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQUESTERS-1:0]                          req_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [REQUESTERS-1:0][3:0][WORD_ADDR_BITS-1:0] req_word,
  input  logic [REQUESTERS-1:0][3:0]                     req_use,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQUESTERS-1:0][3:0][63:0]               req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [REQUESTERS-1:0]                          req_grant,
  output logic [REQUESTERS-1:0]                          rsp_valid,
  output logic [REQUESTERS-1:0][3:0][63:0]               rsp_data,

  // text store banks
  output logic [BANKS-1:0]                               bank_enable,
  output logic [BANKS-1:0]                               bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]                 bank_row,
  output logic [BANKS-1:0][63:0]                         bank_write_data,
  input  logic [BANKS-1:0][63:0]                         bank_read_data
);

  localparam int SLOTS = 4;
  localparam int HALF = BANKS / 2;
  localparam int WRITER = REQUESTERS - 1;

  // banks each requester needs this cycle
  logic [REQUESTERS-1:0][BANKS-1:0] need;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      need[r] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (req_use[r][k]) begin
          need[r][req_word[r][k][BANK_BITS-1:0]] = 1'b1;
        end
      end
    end
  end

  // priority rotates every cycle, the leader ranks first
  logic [$clog2(REQUESTERS)-1:0] leader;

  always_ff @(posedge clk) begin
    if (rst) begin
      leader <= '0;
    end else if (int'(leader) == REQUESTERS - 1) begin
      leader <= '0;
    end else begin
      leader <= leader + 1'b1;
    end
  end

  // all or nothing: a request loses to any higher-priority request that shares a bank
  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      logic blocked;
      int rank_r;
      rank_r = (r - int'(leader) + REQUESTERS) % REQUESTERS;
      blocked = 1'b0;
      for (int s = 0; s < REQUESTERS; s++) begin
        int rank_s;
        rank_s = (s - int'(leader) + REQUESTERS) % REQUESTERS;
        if (s != r && rank_s < rank_r && req_valid[s] && (need[r] & need[s]) != '0) begin
          blocked = 1'b1;
        end
      end
      req_grant[r] = req_valid[r] && !blocked;
    end
  end

  // bank address, even slots to even banks and odd slots to odd banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = 1'b0;
      bank_row[b] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        for (int k = b % 2; k < SLOTS; k += 2) begin
          // slots of one request that name the same bank also name the same row
          if (req_grant[r] && req_use[r][k] && req_word[r][k][BANK_BITS-1:0] == BANK_BITS'(b)) begin
            bank_enable[b] = 1'b1;
            bank_row[b] = bank_row[b] | req_word[r][k][WORD_ADDR_BITS-1:BANK_BITS];
          end
        end
      end
    end
  end

  // write path of the control port
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = 1'b0;
      bank_write_data[b] = '0;
      for (int k = b % 2; k < SLOTS; k += 2) begin
        if (req_use[WRITER][k] && req_word[WRITER][k][BANK_BITS-1:0] == BANK_BITS'(b)) begin
          bank_write[b] = req_grant[WRITER] && req_write[WRITER];
          bank_write_data[b] = req_wdata[WRITER][k];
        end
      end
    end
  end

  // return select per slot, registered with the grant
  logic [REQUESTERS-1:0]                          granted_read;
  logic [REQUESTERS-1:0][SLOTS-1:0][BANK_BITS-2:0] slot_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_read <= '0;
      rsp_valid <= '0;
    end else begin
      granted_read <= req_grant & ~(REQUESTERS'(req_write[WRITER]) << WRITER);
      rsp_valid <= granted_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_bank[r][k] <= req_word[r][k][BANK_BITS-1:1];
      end
    end
  end

  // an even slot selects among the 8 even banks, an odd slot among the 8 odd ones
  logic [1:0][HALF-1:0][63:0] parity_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      parity_data[b % 2][b / 2] = bank_read_data[b];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int k = 0; k < SLOTS; k++) begin
        rsp_data[r][k] <= parity_data[k % 2][slot_bank[r][k]];
      end
    end
  end

endmodule
