{
  "top": "bwt_engine",
  "files": [
    "rtl/bwt_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/text_bank.sv",
    "rtl/text_store.sv",
    "rtl/bank_crossbar.sv",
    "rtl/node_fifo.sv",
    "rtl/merge_node.sv",
    "rtl/tie_port.sv",
    "rtl/merge_tree.sv",
    "rtl/leaf_ram.sv",
    "rtl/leaf_bank.sv",
    "rtl/leaf_request.sv",
    "rtl/shift_fifo.sv",
    "rtl/leaf_prefetch.sv",
    "rtl/record_builder.sv",
    "rtl/run_writer.sv",
    "rtl/fabric_port.sv",
    "rtl/engine_control.sv",
    "rtl/desc_link.sv",
    "rtl/apb_if.sv",
    "rtl/apb_regs.sv",
    "rtl/bwt_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bwt_engine_tb",
    "files": [
      "tb/fabric_model.sv",
      "tb/queue_manager.sv",
      "tb/bwt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 23,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=large",
      "+test=periodic",
      "+test=refetch",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=commit",
      "+test=errors",
      "+test=segments"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bwt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bwt_engine/setup.tcl",
    "sdc": [
      "constraints/bwt_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "MeNDA: A Near-Memory Multi-way Merge Solution for Sparse Transposition and Dataflows"
    ]
  }
}