{
  "top": "sgm_engine",
  "files": [
    "rtl/sgm_sram_512x64.sv",
    "rtl/sgm_sram_512x32.sv",
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_reset_sync.sv",
    "rtl/sgm_ingress.sv",
    "rtl/sgm_linebuf.sv",
    "rtl/sgm_coord.sv",
    "rtl/sgm_gather.sv",
    "rtl/sgm_resample.sv",
    "rtl/sgm_census.sv",
    "rtl/sgm_cost.sv",
    "rtl/sgm_path_lr.sv",
    "rtl/sgm_path_td.sv",
    "rtl/sgm_wta.sv",
    "rtl/sgm_csr.sv",
    "rtl/sgm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_ctrl",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sgm_engine_tb",
    "files": [
      "tb/sgm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=min_period",
      "+test=widths +then=frame_size",
      "+test=stalls +seed=1 +then=reset_between",
      "+test=stalls +seed=2 +then=enable_resync",
      "+test=overrun +then=ring_slot",
      "+test=resets +seed=1 +then=reset_edges",
      "+test=resets +seed=2 +then=reset_enable",
      "+test=reset_sweep +then=drops",
      "+test=config +then=position",
      "+test=registers +then=enable_skew",
      "+test=borders +then=enable_lead"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sgm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sgm_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_disparity",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
