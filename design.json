{
  "top": "ftm",
  "files": [
    "rtl/ftm_pkg.sv",
    "rtl/ftm_clock_gate.sv",
    "rtl/ftm_sram_256x128.sv",
    "rtl/ftm_sram_64x256.sv",
    "rtl/ftm_rx.sv",
    "rtl/ftm_rot_mac.sv",
    "rtl/ftm_rot.sv",
    "rtl/ftm_recq.sv",
    "rtl/ftm_pred_mac.sv",
    "rtl/ftm_pred_divider.sv",
    "rtl/ftm_pred.sv",
    "rtl/ftm_winbuf.sv",
    "rtl/ftm_warp.sv",
    "rtl/ftm_corr.sv",
    "rtl/ftm_norm.sv",
    "rtl/ftm_peak.sv",
    "rtl/ftm_tx.sv",
    "rtl/ftm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ftm_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/ftm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=order +seed=1",
      "+test=order +seed=2",
      "+test=directed +cases=peaks",
      "+test=directed +cases=beyond",
      "+test=framing",
      "+test=queue",
      "+test=reset",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ftm_model/stream.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ftm.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
