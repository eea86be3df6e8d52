{
  "top": "cru",
  "files": [
    "rtl/cru_pkg.sv",
    "rtl/cru.sv",
    "rtl/cru_ckpt_ring.sv",
    "rtl/cru_clock_gate.sv",
    "rtl/cru_est_bank.sv",
    "rtl/cru_estimator.sv",
    "rtl/cru_reader_count.sv",
    "rtl/cru_reclaim.sv",
    "rtl/cru_recovery.sv",
    "rtl/cru_shadow_map.sv",
    "rtl/cru_snap_bank.sv",
    "rtl/cru_snapshot.sv",
    "rtl/cru_vec_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cru_tb",
    "files": [
      "model/cru_model_pkg.sv",
      "tb/cru_bench_pkg.sv",
      "tb/cru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=recovery",
      "+test=throttle",
      "+test=release",
      "+test=reset",
      "+test=estimator",
      "+test=weak",
      "+test=capacity",
      "+test=reclaim",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=stress +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cru_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cru.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Avoiding Control Flow LOD, section 8.2 (resetting confidence counters)",
      "BranchTap: Reducing Branch Misprediction Penalty through Speculation Control"
    ]
  }
}
