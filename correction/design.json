{
  "top": "teesta_fpf",
  "files": [
    "build/correction/src/rtl/fpf_sync.v",
    "build/correction/src/rtl/fpf_reset_sync.v",
    "build/correction/src/rtl/fpf_clock_gate.v",
    "build/correction/src/rtl/fpf_sram_256x64.v",
    "build/correction/src/rtl/fpf_regs.v",
    "build/correction/src/rtl/fpf_ray_interp.v",
    "build/correction/src/rtl/fpf_backproject.v",
    "build/correction/src/rtl/fpf_input_buffer.v",
    "build/correction/src/rtl/fpf_input.v",
    "build/correction/src/rtl/fpf_line_buffer.v",
    "build/correction/src/rtl/fpf_covariance.v",
    "build/correction/src/rtl/fpf_plane_fit.v",
    "build/correction/src/rtl/fpf_classifier.v",
    "build/correction/src/rtl/fpf_cluster_snap.v",
    "build/correction/src/rtl/fpf_lane.v",
    "build/correction/src/rtl/fpf_output.v",
    "build/correction/src/rtl/teesta_fpf.v"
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
      "build/correction/src/tb/teesta_fpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=framing +gaps=20 +stalls=20 +long_stall=500 +seed=3",
      "+test=b2b",
      "+test=backpressure +gaps=25 +stalls=40 +long_stall=500 +seed=5",
      "+test=limits",
      "+test=registers +seed=7",
      "+test=grid +seed=8",
      "+test=resets +gaps=20 +stalls=20 +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=crossings +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=flag_only +seed=12"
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
