{
  "top": "bpu",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/front.sv",
    "rtl/local_history.sv",
    "rtl/checkpoint_file.sv",
    "rtl/history.sv",
    "rtl/weight_bank.sv",
    "rtl/pair_adder.sv",
    "rtl/sum_tree.sv",
    "rtl/retire.sv",
    "rtl/trainer.sv",
    "rtl/csr.sv",
    "rtl/bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    },
    {
      "port": "csr_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=redirect",
      "+test=reset_core",
      "+test=reset_csr",
      "+test=queue_full",
      "+test=saturation",
      "+test=threshold",
      "+test=enable",
      "+test=clear",
      "+test=index_lag",
      "+test=seed_reset",
      "+test=training"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bpu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bpu_func_1066.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Exynos M3 microarchitecture (WikiChip), Front-end"
    ]
  }
}
