{
  "top": "douz_gme",
  "files": [
    "build/eco/src/rtl/gme_reset_sync.sv",
    "build/eco/src/rtl/gme_clock_gate.sv",
    "build/eco/src/rtl/gme_field_ram.sv",
    "build/eco/src/rtl/gme_weight_ram.sv",
    "build/eco/src/rtl/gme_recip.sv",
    "build/eco/src/rtl/gme_project.sv",
    "build/eco/src/rtl/gme_resid.sv",
    "build/eco/src/rtl/gme_monomial.sv",
    "build/eco/src/rtl/gme_lane.sv",
    "build/eco/src/rtl/gme_solver_multiplier.sv",
    "build/eco/src/rtl/gme_solver_divider.sv",
    "build/eco/src/rtl/gme_solver_matrix.sv",
    "build/eco/src/rtl/gme_solver.sv",
    "build/eco/src/rtl/gme_vec_in.sv",
    "build/eco/src/rtl/gme_field_buf.sv",
    "build/eco/src/rtl/gme_seq.sv",
    "build/eco/src/rtl/gme_weight_map.sv",
    "build/eco/src/rtl/gme_res_out.sv",
    "build/eco/src/rtl/gme_cfg_regs.sv",
    "build/eco/src/rtl/douz_gme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "douz_gme_tb",
    "files": [
      "build/eco/src/tb/douz_gme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=framing",
      "+test=back_to_back +seed=3",
      "+test=solver",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +seed=5",
      "+test=backpressure +seed=7",
      "+test=registers +seed=11"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/gme_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fixed-point arithmetic unit thesis: sections 2.4.1 and 2.5"
    ]
  }
}
