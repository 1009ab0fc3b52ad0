{
  "top": "vtu",
  "files": [
    "rtl/vtu_sync.sv",
    "rtl/vtu_rst_sync.sv",
    "rtl/vtu_clkgate.sv",
    "rtl/vtu_sram512x64.sv",
    "rtl/vtu_cdc_fifo.sv",
    "rtl/vtu_ahb.sv",
    "rtl/vtu_cutfield.sv",
    "rtl/vtu_keynorm.sv",
    "rtl/vtu_cutwalk.sv",
    "rtl/vtu_spill.sv",
    "rtl/vtu_bucket.sv",
    "rtl/vtu_resolve.sv",
    "rtl/vtu_tcmd.sv",
    "rtl/vtu_pipe.sv",
    "rtl/vtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "vtu_tb",
    "files": [
      "model/vtu_model_pkg.sv",
      "tb/vtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=11",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=updates +seed=4",
      "+test=ahb +seed=5",
      "+test=resets +part=core +seed=6",
      "+test=resets +part=ahb +seed=7",
      "+test=resets +part=sweep_ahb +seed=8",
      "+test=resets +part=sweep_core +seed=9",
      "+test=resets +part=sweep_both +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vtu_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vtu_func.sdc"
    ]
  },
  "goal": {
    "figure": "lookups_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}
