{
  "top": "ollerton_eca",
  "files": [
    "rtl/eca_pkg.sv",
    "rtl/eca_sync.sv",
    "rtl/eca_reset_sync.sv",
    "rtl/eca_clock_gate.sv",
    "rtl/eca_sram_512x32.sv",
    "rtl/eca_ingest.sv",
    "rtl/eca_lane.sv",
    "rtl/eca_cmac.sv",
    "rtl/eca_rsqrt.sv",
    "rtl/eca_norm.sv",
    "rtl/eca_solve_seq.sv",
    "rtl/eca_solver.sv",
    "rtl/eca_coef_store.sv",
    "rtl/eca_core_ctrl.sv",
    "rtl/eca_ctl_port.sv",
    "rtl/eca_ctl_cdc.sv",
    "rtl/eca_return_merge.sv",
    "rtl/ollerton_eca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "ctl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ollerton_eca_tb",
    "files": [
      "tb/eca_tb_pkg.sv",
      "tb/ollerton_eca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=saturate",
      "+test=empty",
      "+test=pacing",
      "+test=readout",
      "+test=commands",
      "+test=start_race",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/eca_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ollerton_eca.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}