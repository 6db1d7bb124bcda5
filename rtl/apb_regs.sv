module apb_regs (
  input  logic                              clk,
  input  logic                              rst,

  // handshake with the apb bus interface
  input  logic                              reg_req,
  input  logic [11:0]                       reg_addr,
  input  logic                              reg_write,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,
  output logic                              reg_error,

  // committed scratch bases
  output logic [39:0]                       cfg_scratch_a,
  output logic [39:0]                       cfg_scratch_b,

  // a commit has been written since the core reset
  output logic                              cfg_configured,

  // engine status
  input  logic                              status_busy,
  input  logic [3:0]                        status_pass,
  input  logic                              done_pulse,
  input  logic [7:0]                        done_status,
  input  logic [15:0]                       done_index,
  input  logic [7:0]                        done_tag,
  input  logic [31:0]                       done_cycles,

  // refetch probes, one per level
  input  logic [bwt_pkg::LEVELS-1:0]        probe_valid,
  input  logic [bwt_pkg::LEVELS-1:0][3:0]   probe_bank,
  input  logic [bwt_pkg::LEVELS-1:0][3:0]   probe_cycles,
  input  logic [bwt_pkg::LEVELS-1:0]        probe_waited
);

  localparam int LEVELS = bwt_pkg::LEVELS;
  localparam int BANKS = bwt_pkg::BANKS;

  localparam logic [31:0] BLOCK_ID = 32'h42575401;

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_LAST = 12'h008;
  localparam logic [11:0] ADDR_LAST_CYCLES = 12'h00C;
  localparam logic [11:0] ADDR_SCRATCH_A_LO = 12'h010;
  localparam logic [11:0] ADDR_SCRATCH_A_HI = 12'h014;
  localparam logic [11:0] ADDR_SCRATCH_B_LO = 12'h018;
  localparam logic [11:0] ADDR_SCRATCH_B_HI = 12'h01C;
  localparam logic [11:0] ADDR_COMMIT = 12'h020;
  localparam logic [11:0] ADDR_ACTIVE_A_LO = 12'h024;
  localparam logic [11:0] ADDR_ACTIVE_A_HI = 12'h028;
  localparam logic [11:0] ADDR_ACTIVE_B_LO = 12'h02C;
  localparam logic [11:0] ADDR_ACTIVE_B_HI = 12'h030;
  localparam logic [11:0] ADDR_REFETCH_CLEAR = 12'h040;
  localparam logic [5:0] REFETCH_PAGE = 6'b000100;

  logic                    req_sync;
  logic                    access;
  logic                    refetch_hit;
  logic [3:0]              refetch_index;
  logic                    mapped;
  logic [31:0]             read_value;
  logic                    write_enable;
  logic [39:0]             staged_a;
  logic [39:0]             staged_b;
  logic [7:0]              blocks_done;
  logic [31:0]             last_word;
  logic [31:0]             last_cycles;
  logic                    refetch_clear;
  logic [LEVELS-1:0]       probe_count_q;
  logic [LEVELS-1:0][3:0]  probe_bank_q;
  logic [LEVELS-1:0][3:0]  probe_cycles_q;
  logic [BANKS-1:0]        refetch_seen;
  logic [BANKS-1:0][3:0]   refetch_max;

  sync_cell u_req_sync (
    .clk      (clk),
    .data_in  (reg_req),
    .data_out (req_sync)
  );

  // one access per rising request, answered while the acknowledge is high
  assign access = req_sync & ~reg_ack;
  assign write_enable = access & reg_write;

  // address decode and read data
  assign refetch_hit = (reg_addr[11:6] == REFETCH_PAGE) && (reg_addr[1:0] == 2'b00);
  assign refetch_index = reg_addr[5:2];

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    if (refetch_hit) begin
      read_value[31] = refetch_seen[refetch_index];
      read_value[3:0] = refetch_max[refetch_index];
    end else begin
      case (reg_addr)
        ADDR_ID: read_value = BLOCK_ID;
        ADDR_STATUS: read_value = {16'd0, blocks_done, status_pass, 2'd0, cfg_configured, status_busy};
        ADDR_LAST: read_value = last_word;
        ADDR_LAST_CYCLES: read_value = last_cycles;
        ADDR_SCRATCH_A_LO: read_value = staged_a[31:0];
        ADDR_SCRATCH_A_HI: read_value = {24'd0, staged_a[39:32]};
        ADDR_SCRATCH_B_LO: read_value = staged_b[31:0];
        ADDR_SCRATCH_B_HI: read_value = {24'd0, staged_b[39:32]};
        ADDR_COMMIT: read_value = '0;
        ADDR_ACTIVE_A_LO: read_value = cfg_scratch_a[31:0];
        ADDR_ACTIVE_A_HI: read_value = {24'd0, cfg_scratch_a[39:32]};
        ADDR_ACTIVE_B_LO: read_value = cfg_scratch_b[31:0];
        ADDR_ACTIVE_B_HI: read_value = {24'd0, cfg_scratch_b[39:32]};
        ADDR_REFETCH_CLEAR: read_value = '0;
        default: mapped = 1'b0;
      endcase
    end
  end

  // handshake and access response
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
      reg_rdata <= read_value;
      reg_error <= ~mapped;
    end else if (!req_sync) begin
      reg_ack <= 1'b0;
    end
  end

  // scratch bases
  always_ff @(posedge clk) begin
    if (rst) begin
      staged_a <= '0;
      staged_b <= '0;
      cfg_scratch_a <= '0;
      cfg_scratch_b <= '0;
      cfg_configured <= 1'b0;
    end else if (write_enable) begin
      case (reg_addr)
        ADDR_SCRATCH_A_LO: staged_a[31:0] <= reg_wdata;
        ADDR_SCRATCH_A_HI: staged_a[39:32] <= reg_wdata[7:0];
        ADDR_SCRATCH_B_LO: staged_b[31:0] <= reg_wdata;
        ADDR_SCRATCH_B_HI: staged_b[39:32] <= reg_wdata[7:0];
        ADDR_COMMIT: begin
          if (reg_wdata[0]) begin
            cfg_scratch_a <= staged_a;
            cfg_scratch_b <= staged_b;
            cfg_configured <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // completion record
  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_done <= '0;
      last_word <= '0;
      last_cycles <= '0;
    end else if (done_pulse) begin
      blocks_done <= blocks_done + 8'd1;
      last_word <= {done_status, done_tag, done_index};
      last_cycles <= done_cycles;
    end
  end

  // refetch probes
  // Only first steps that did not wait are kept, and they are registered
  // before the per-bank maximum to keep that tree off the tie port's timing.
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_count_q <= '0;
      probe_bank_q <= '0;
      probe_cycles_q <= '0;
    end else begin
      probe_count_q <= probe_valid & ~probe_waited;
      probe_bank_q <= probe_bank;
      probe_cycles_q <= probe_cycles;
    end
  end

  assign refetch_clear = write_enable && (reg_addr == ADDR_REFETCH_CLEAR) && reg_wdata[0];

  // refetch registers, several levels may report the same bank at once
  // the maximum is a balanced tree over the levels and the old value, with
  // its leaves at MAX_NODES..2*MAX_NODES-1 and its result in node 1
  localparam int MAX_NODES = LEVELS + 1;

  for (genvar b = 0; b < BANKS; b++) begin : gen_refetch
    logic [LEVELS-1:0]          level_hit;
    logic [2*MAX_NODES-1:1][3:0] max_node;

    for (genvar v = 0; v < LEVELS; v++) begin : gen_hit
      assign level_hit[v] = probe_count_q[v] && (probe_bank_q[v] == 4'(b));
    end

    always_comb begin
      for (int v = 0; v < LEVELS; v++) begin
        max_node[MAX_NODES + v] = level_hit[v] ? probe_cycles_q[v] : 4'd0;
      end
      max_node[2*MAX_NODES - 1] = refetch_clear ? 4'd0 : refetch_max[b];
      for (int n = MAX_NODES - 1; n >= 1; n--) begin
        if (max_node[2*n] > max_node[2*n + 1]) begin
          max_node[n] = max_node[2*n];
        end else begin
          max_node[n] = max_node[2*n + 1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        refetch_seen[b] <= 1'b0;
        refetch_max[b] <= '0;
      end else begin
        refetch_seen[b] <= (refetch_seen[b] & ~refetch_clear) | (|level_hit);
        refetch_max[b] <= max_node[1];
      end
    end
  end

endmodule
