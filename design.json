{
  "top": "ldpc_cluster",
  "files": [
    "rtl/ldpc_code_pkg.sv",
    "rtl/ldpc_engine_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/rf_128x64.sv",
    "rtl/minmax_array.sv",
    "rtl/gf_perm.sv",
    "rtl/cn_unit.sv",
    "rtl/c2v_sort.sv",
    "rtl/vn_unit.sv",
    "rtl/parity_check.sv",
    "rtl/bank_port.sv",
    "rtl/row_ctrl.sv",
    "rtl/ldpc_engine.sv",
    "rtl/dec_reset_tree.sv",
    "rtl/skid_buffer.sv",
    "rtl/cw_dispatch.sv",
    "rtl/out_collect.sv",
    "rtl/settings_crossing.sv",
    "rtl/event_crossing.sv",
    "rtl/stall_counter.sv",
    "rtl/ahb_regs.sv",
    "rtl/ldpc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ldpc_cluster_tb",
    "files": [
      "tests/engine/engine_bench_pkg.sv",
      "tb/ldpc_cluster_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "COUNT_SRAM_READS",
      "COUNT_STORE_CLOCKS"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=cap",
      "+test=framing",
      "+test=backpressure",
      "+test=registers",
      "+test=dec_reset_load",
      "+test=dec_reset_decode",
      "+test=dec_reset_unload",
      "+test=fab_reset",
      "+test=settings",
      "+test=short_codeword"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "ldpc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Choi and Lee, Block-Layered Decoder Architecture for Quasi-Cyclic Nonbinary LDPC Codes"
    ]
  }
}
