{
  "top": "teesta_fpf",
  "files": [
    "rtl/fpf_sync.v",
    "rtl/fpf_reset_sync.v",
    "rtl/fpf_clock_gate.v",
    "rtl/fpf_sram_256x64.v",
    "rtl/fpf_regs.v",
    "rtl/fpf_ray_interp.v",
    "rtl/fpf_backproject.v",
    "rtl/fpf_input.v",
    "rtl/fpf_line_buffer.v",
    "rtl/fpf_covariance.v",
    "rtl/fpf_plane_fit.v",
    "rtl/fpf_classifier.v",
    "rtl/fpf_cluster_snap.v",
    "rtl/fpf_lane.v",
    "rtl/fpf_output.v",
    "rtl/teesta_fpf.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "teesta_fpf_tb",
    "files": [
      "tb/teesta_fpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fpf_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
