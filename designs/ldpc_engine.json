{
  "top": "ldpc_engine",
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
    "rtl/ldpc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "engine_signoff_tb",
    "files": [
      "tests/engine/engine_bench_pkg.sv",
      "tests/engine/engine_signoff_tb.sv"
    ],
    "inc": [],
    "defines": [
      "COUNT_SRAM_READS",
      "COUNT_STORE_ACCESS"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_idle +seed=1",
      "+test=reset_traffic +seed=2",
      "+test=reset_traffic +seed=3",
      "+test=back_to_back +seed=4",
      "+test=caps +seed=5",
      "+test=near +seed=6",
      "+test=backpressure +seed=7",
      "+test=unload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_engine.sdc"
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
