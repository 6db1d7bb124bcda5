module bwt_engine (
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // fabric read request
  output logic          fab_rd_req_valid,
  input  logic          fab_rd_req_ready,
  output logic [39:0]   fab_rd_req_addr,

  // fabric read response
  input  logic          fab_rd_rsp_valid,
  output logic          fab_rd_rsp_ready,
  input  logic [255:0]  fab_rd_rsp_data,

  // fabric write
  output logic          fab_wr_valid,
  input  logic          fab_wr_ready,
  output logic [39:0]   fab_wr_addr,
  output logic [255:0]  fab_wr_data,
  output logic [31:0]   fab_wr_strb,

  // descriptor and completion links
  input  logic          desc_valid,
  input  logic [63:0]   desc_data,
  output logic          desc_credit,
  output logic          cmpl_valid,
  output logic [63:0]   cmpl_data,
  input  logic          cmpl_credit,

  // apb
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan
  input  logic          scan_en,
  // scan ports are used once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  import bwt_pkg::*;

  // resets
  // rst and apb_rst reset the registers and assert at a clock edge; the
  // port resets assert at once and gate the ready, credit and pready outputs
  logic rst;
  logic port_rst;
  logic apb_rst;
  logic apb_port_rst;

  reset_sync u_core_reset (
    .clk            (clk),
    .reset_n_in     (rst_n),
    .reset_out      (rst),
    .port_reset_out (port_rst)
  );

  reset_sync u_apb_reset (
    .clk            (pclk),
    .reset_n_in     (presetn),
    .reset_out      (apb_rst),
    .port_reset_out (apb_port_rst)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // register access across the clock domains
  logic        reg_req;
  logic [11:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  apb_if u_apb_if (
    .clk               (pclk),
    .rst               (apb_rst),
    .port_rst          (apb_port_rst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_reset_active (rst),
    .reg_req           (reg_req),
    .reg_addr          (reg_addr),
    .reg_write         (reg_write),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error)
  );

  logic [FAB_ADDR_BITS-1:0]       cfg_scratch_a;
  logic [FAB_ADDR_BITS-1:0]       cfg_scratch_b;
  logic                           cfg_configured;
  logic                           status_busy;
  logic [3:0]                     status_pass;
  logic                           done_pulse;
  logic [7:0]                     done_status;
  logic [INDEX_BITS-1:0]          done_index;
  logic [7:0]                     done_tag;
  logic [31:0]                    done_cycles;
  logic [LEVELS-1:0]              probe_valid;
  logic [LEVELS-1:0][3:0]         probe_bank;
  logic [LEVELS-1:0][3:0]         probe_cycles;
  logic [LEVELS-1:0]              probe_waited;

  apb_regs u_apb_regs (
    .clk           (clk),
    .rst           (rst),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .cfg_scratch_a (cfg_scratch_a),
    .cfg_scratch_b (cfg_scratch_b),
    .cfg_configured (cfg_configured),
    .status_busy   (status_busy),
    .status_pass   (status_pass),
    .done_pulse    (done_pulse),
    .done_status   (done_status),
    .done_index    (done_index),
    .done_tag      (done_tag),
    .done_cycles   (done_cycles),
    .probe_valid   (probe_valid),
    .probe_bank    (probe_bank),
    .probe_cycles  (probe_cycles),
    .probe_waited  (probe_waited)
  );

  // descriptor and completion links
  logic                     desc_present;
  logic [FAB_ADDR_BITS-1:0] desc_src;
  logic [LEN_BITS-1:0]      desc_len;
  logic [7:0]               desc_tag;
  logic [FAB_ADDR_BITS-1:0] desc_dst;
  logic [31:0]              desc_stamp;
  logic [31:0]              cycle_count;
  logic                     desc_take;
  logic                     cmpl_in_valid;
  logic [63:0]              cmpl_in_word;
  logic                     cmpl_in_ready;

  desc_link u_desc_link (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .configured    (cfg_configured),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_credit   (desc_credit),
    .cmpl_valid    (cmpl_valid),
    .cmpl_data     (cmpl_data),
    .cmpl_credit   (cmpl_credit),
    .desc_present  (desc_present),
    .desc_src      (desc_src),
    .desc_len      (desc_len),
    .desc_tag      (desc_tag),
    .desc_dst      (desc_dst),
    .desc_stamp    (desc_stamp),
    .desc_take     (desc_take),
    .cycle_count   (cycle_count),
    .cmpl_in_valid (cmpl_in_valid),
    .cmpl_in_word  (cmpl_in_word),
    .cmpl_in_ready (cmpl_in_ready)
  );

  // crossbar requesters, ports 0 to 3 the tie ports and port 4 the control side
  localparam int CONTROL_PORT = LEVELS;

  logic [REQUESTERS-1:0]                          xbar_req_valid;
  logic [REQUESTERS-1:0]                          xbar_req_write;
  logic [REQUESTERS-1:0][3:0][WORD_ADDR_BITS-1:0] xbar_req_word;
  logic [REQUESTERS-1:0][3:0]                     xbar_req_use;
  logic [REQUESTERS-1:0][3:0][63:0]               xbar_req_wdata;
  logic [REQUESTERS-1:0]                          xbar_req_grant;
  // port 4 users count their own read latency, so its valid is not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [REQUESTERS-1:0]                          xbar_rsp_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [REQUESTERS-1:0][3:0][63:0]               xbar_rsp_data;

  logic [LEVELS-1:0]                              tie_req_valid;
  logic [LEVELS-1:0][3:0][WORD_ADDR_BITS-1:0]     tie_req_word;
  logic [LEVELS-1:0][3:0]                         tie_req_use;

  // port 4 users, which take turns: text load writes, record building reads, output byte lookups
  logic                           load_phase;
  logic                           load_req_valid;
  logic [3:0][WORD_ADDR_BITS-1:0] load_req_word;
  logic [3:0]                     load_req_use;
  logic [3:0][63:0]               load_req_wdata;
  logic                           load_req_grant;
  logic                           build_req_valid;
  logic [3:0][WORD_ADDR_BITS-1:0] build_req_word;
  logic [3:0]                     build_req_use;
  logic                           build_req_grant;
  logic                           build_active;
  logic                           lookup_req_valid;
  logic [3:0][WORD_ADDR_BITS-1:0] lookup_req_word;
  logic [3:0]                     lookup_req_use;
  logic                           lookup_req_grant;

  // port 4 owner, chosen by phase registers so that no request valid steers the wide select
  // In a one-pass block the writer waits until the builder has finished.
  always_comb begin
    for (int v = 0; v < LEVELS; v++) begin
      xbar_req_valid[v] = tie_req_valid[v];
      xbar_req_write[v] = 1'b0;
      xbar_req_word[v] = tie_req_word[v];
      xbar_req_use[v] = tie_req_use[v];
      xbar_req_wdata[v] = '0;
    end

    xbar_req_write[CONTROL_PORT] = load_phase;
    xbar_req_wdata[CONTROL_PORT] = load_req_wdata;
    if (load_phase) begin
      xbar_req_valid[CONTROL_PORT] = load_req_valid;
      xbar_req_word[CONTROL_PORT] = load_req_word;
      xbar_req_use[CONTROL_PORT] = load_req_use;
    end else if (build_active) begin
      xbar_req_valid[CONTROL_PORT] = build_req_valid;
      xbar_req_word[CONTROL_PORT] = build_req_word;
      xbar_req_use[CONTROL_PORT] = build_req_use;
    end else begin
      xbar_req_valid[CONTROL_PORT] = lookup_req_valid;
      xbar_req_word[CONTROL_PORT] = lookup_req_word;
      xbar_req_use[CONTROL_PORT] = lookup_req_use;
    end

    load_req_grant = xbar_req_grant[CONTROL_PORT] && load_phase;
    build_req_grant = xbar_req_grant[CONTROL_PORT] && !load_phase && build_active;
    lookup_req_grant = xbar_req_grant[CONTROL_PORT] && !load_phase && !build_active;
  end

  // text store and crossbar
  logic [BANKS-1:0]               bank_enable;
  logic [BANKS-1:0]               bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0][63:0]         bank_write_data;
  logic [BANKS-1:0][63:0]         bank_read_data;

  bank_crossbar u_crossbar (
    .clk             (clk),
    .rst             (rst),
    .req_valid       (xbar_req_valid),
    .req_write       (xbar_req_write),
    .req_word        (xbar_req_word),
    .req_use         (xbar_req_use),
    .req_wdata       (xbar_req_wdata),
    .req_grant       (xbar_req_grant),
    .rsp_valid       (xbar_rsp_valid),
    .rsp_data        (xbar_rsp_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  text_store u_text_store (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data)
  );

  // block and pass control
  logic                     load_rd_valid;
  logic [FAB_ADDR_BITS-1:0] load_rd_addr;
  logic                     load_rd_ready;
  logic                     load_rsp_valid;
  logic [FAB_DATA_BITS-1:0] load_rsp_data;
  logic                     load_rsp_ready;
  logic                     wr_idle;
  logic [LEN_BITS-1:0]      block_len;
  logic [127:0]             head_bytes;
  logic [FAB_ADDR_BITS-1:0] block_dst;
  logic [7:0]               block_tag;
  logic                     pass_start;
  logic                     pass_first;
  logic                     pass_last;
  logic [FAB_ADDR_BITS-1:0] pass_in_base;
  logic [FAB_ADDR_BITS-1:0] pass_out_base;
  logic [3:0]               pass_run_log2;
  logic                     writer_done;
  logic [INDEX_BITS-1:0]    writer_index;
  logic                     tree_active;

  engine_control u_engine_control (
    .clk            (clk),
    .rst            (rst),
    .desc_present   (desc_present),
    .desc_src       (desc_src),
    .desc_len       (desc_len),
    .desc_tag       (desc_tag),
    .desc_dst       (desc_dst),
    .desc_stamp     (desc_stamp),
    .cycle_count    (cycle_count),
    .desc_take      (desc_take),
    .cmpl_in_valid  (cmpl_in_valid),
    .cmpl_in_word   (cmpl_in_word),
    .cmpl_in_ready  (cmpl_in_ready),
    .cfg_scratch_a  (cfg_scratch_a),
    .cfg_scratch_b  (cfg_scratch_b),
    .status_busy    (status_busy),
    .status_pass    (status_pass),
    .done_pulse     (done_pulse),
    .done_status    (done_status),
    .done_index     (done_index),
    .done_tag       (done_tag),
    .done_cycles    (done_cycles),
    .load_phase     (load_phase),
    .load_rd_valid  (load_rd_valid),
    .load_rd_addr   (load_rd_addr),
    .load_rd_ready  (load_rd_ready),
    .load_rsp_valid (load_rsp_valid),
    .load_rsp_data  (load_rsp_data),
    .load_rsp_ready (load_rsp_ready),
    .wr_idle        (wr_idle),
    .req_valid      (load_req_valid),
    .req_word       (load_req_word),
    .req_use        (load_req_use),
    .req_wdata      (load_req_wdata),
    .req_grant      (load_req_grant),
    .block_len      (block_len),
    .head_bytes     (head_bytes),
    .block_dst      (block_dst),
    .block_tag      (block_tag),
    .pass_start     (pass_start),
    .pass_first     (pass_first),
    .pass_last      (pass_last),
    .pass_in_base   (pass_in_base),
    .pass_out_base  (pass_out_base),
    .pass_run_log2  (pass_run_log2),
    .writer_done    (writer_done),
    .writer_index   (writer_index),
    .tree_active    (tree_active)
  );

  // pass-1 records
  logic                 build_valid;
  logic [63:0]          build_record;
  logic [BANK_BITS-1:0] build_leaf;
  logic                 build_ready;

  record_builder u_record_builder (
    .clk          (clk),
    .rst          (rst),
    .pass_start   (pass_start),
    .pass_first   (pass_first),
    .block_len    (block_len),
    .head_bytes   (head_bytes),
    .req_valid    (build_req_valid),
    .req_word     (build_req_word),
    .req_use      (build_req_use),
    .req_grant    (build_req_grant),
    .rsp_data     (xbar_rsp_data[CONTROL_PORT]),
    .active       (build_active),
    .build_valid  (build_valid),
    .build_record (build_record),
    .build_leaf   (build_leaf),
    .build_ready  (build_ready)
  );

  // leaf buffers
  logic                     lp_rd_valid;
  logic [FAB_ADDR_BITS-1:0] lp_rd_addr;
  logic                     lp_rd_ready;
  logic                     lp_rsp_valid;
  logic [FAB_DATA_BITS-1:0] lp_rsp_data;
  logic                     lp_rsp_ready;
  logic [LEAVES-1:0]        leaf_valid;
  logic [LEAVES-1:0][63:0]  leaf_record;
  logic [LEAVES-1:0]        leaf_last;
  logic [LEAVES-1:0]        leaf_empty;
  logic [LEAVES-1:0]        leaf_pop;

  leaf_prefetch u_leaf_prefetch (
    .clk           (clk),
    .rst           (rst),
    .pass_start    (pass_start),
    .pass_first    (pass_first),
    .pass_in_base  (pass_in_base),
    .pass_run_log2 (pass_run_log2),
    .block_len     (block_len),
    .lp_rd_valid   (lp_rd_valid),
    .lp_rd_addr    (lp_rd_addr),
    .lp_rd_ready   (lp_rd_ready),
    .lp_rsp_valid  (lp_rsp_valid),
    .lp_rsp_data   (lp_rsp_data),
    .lp_rsp_ready  (lp_rsp_ready),
    .build_valid   (build_valid),
    .build_record  (build_record),
    .build_leaf    (build_leaf),
    .build_ready   (build_ready),
    .leaf_valid    (leaf_valid),
    .leaf_record   (leaf_record),
    .leaf_last     (leaf_last),
    .leaf_empty    (leaf_empty),
    .leaf_pop      (leaf_pop)
  );

  // merge tree
  logic        root_valid;
  logic [63:0] root_record;
  logic        root_last;
  logic        root_empty;
  logic        root_pop;

  merge_tree u_merge_tree (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tree_active   (tree_active),
    .leaf_valid    (leaf_valid),
    .leaf_record   (leaf_record),
    .leaf_last     (leaf_last),
    .leaf_empty    (leaf_empty),
    .leaf_pop      (leaf_pop),
    .root_valid    (root_valid),
    .root_record   (root_record),
    .root_last     (root_last),
    .root_empty    (root_empty),
    .root_pop      (root_pop),
    .tie_req_valid (tie_req_valid),
    .tie_req_word  (tie_req_word),
    .tie_req_use   (tie_req_use),
    .tie_req_grant (xbar_req_grant[LEVELS-1:0]),
    .tie_rsp_valid (xbar_rsp_valid[LEVELS-1:0]),
    .tie_rsp_data  (xbar_rsp_data[LEVELS-1:0]),
    .block_len     (block_len),
    .head_bytes    (head_bytes),
    .probe_valid   (probe_valid),
    .probe_bank    (probe_bank),
    .probe_cycles  (probe_cycles),
    .probe_waited  (probe_waited)
  );

  // run writer
  logic                     wr_valid;
  logic [FAB_ADDR_BITS-1:0] wr_addr;
  logic [FAB_DATA_BITS-1:0] wr_data;
  logic [FAB_STRB_BITS-1:0] wr_strb;
  logic                     wr_ready;

  run_writer u_run_writer (
    .clk           (clk),
    .rst           (rst),
    .pass_start    (pass_start),
    .pass_last     (pass_last),
    .pass_out_base (pass_out_base),
    .block_dst     (block_dst),
    .block_len     (block_len),
    .block_tag     (block_tag),
    .pass_done     (writer_done),
    .primary_index (writer_index),
    .root_valid    (root_valid),
    .root_record   (root_record),
    .root_last     (root_last),
    .root_empty    (root_empty),
    .root_pop      (root_pop),
    .req_valid     (lookup_req_valid),
    .req_word      (lookup_req_word),
    .req_use       (lookup_req_use),
    .req_grant     (lookup_req_grant),
    .rsp_data      (xbar_rsp_data[CONTROL_PORT]),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_ready      (wr_ready)
  );

  // fabric boundary
  fabric_port u_fabric_port (
    .clk              (clk),
    .rst              (rst),
    .port_rst         (port_rst),
    .fab_rd_req_valid (fab_rd_req_valid),
    .fab_rd_req_ready (fab_rd_req_ready),
    .fab_rd_req_addr  (fab_rd_req_addr),
    .fab_rd_rsp_valid (fab_rd_rsp_valid),
    .fab_rd_rsp_ready (fab_rd_rsp_ready),
    .fab_rd_rsp_data  (fab_rd_rsp_data),
    .fab_wr_valid     (fab_wr_valid),
    .fab_wr_ready     (fab_wr_ready),
    .fab_wr_addr      (fab_wr_addr),
    .fab_wr_data      (fab_wr_data),
    .fab_wr_strb      (fab_wr_strb),
    .load_phase       (load_phase),
    .load_rd_valid    (load_rd_valid),
    .load_rd_addr     (load_rd_addr),
    .load_rd_ready    (load_rd_ready),
    .load_rsp_valid   (load_rsp_valid),
    .load_rsp_data    (load_rsp_data),
    .load_rsp_ready   (load_rsp_ready),
    .lp_rd_valid      (lp_rd_valid),
    .lp_rd_addr       (lp_rd_addr),
    .lp_rd_ready      (lp_rd_ready),
    .lp_rsp_valid     (lp_rsp_valid),
    .lp_rsp_data      (lp_rsp_data),
    .lp_rsp_ready     (lp_rsp_ready),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_strb          (wr_strb),
    .wr_ready         (wr_ready),
    .wr_idle          (wr_idle)
  );

endmodule
