{
  "top": "pims",
  "files": [
    "build/eco1/src/rtl/pims_pkg.sv",
    "build/eco1/src/rtl/pims.sv",
    "build/eco1/src/rtl/pims_pc.sv",
    "build/eco1/src/rtl/pims_frontend.sv",
    "build/eco1/src/rtl/pims_sequencer.sv",
    "build/eco1/src/rtl/pims_uop_queue.sv",
    "build/eco1/src/rtl/pims_issue.sv",
    "build/eco1/src/rtl/pims_bank_scoreboard.sv",
    "build/eco1/src/rtl/pims_staging.sv",
    "build/eco1/src/rtl/pims_ecc_encode.sv",
    "build/eco1/src/rtl/pims_tsv_out.sv",
    "build/eco1/src/rtl/pims_regport.sv",
    "build/eco1/src/rtl/pims_config.sv",
    "build/eco1/src/rtl/pims_sram_256x64.sv",
    "build/eco1/src/rtl/pims_clock_gate.sv",
    "build/eco1/src/rtl/pims_sync.sv",
    "build/eco1/src/rtl/pims_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mc_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pims_tb",
    "files": [
      "build/eco1/src/tb/pims_ref_model.sv",
      "build/eco1/src/tb/pims_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sb_peak",
      "+test=kernel_load",
      "+test=mode_switch",
      "+test=staging_swap",
      "+test=ab_write",
      "+test=overflow",
      "+test=core_reset",
      "+test=mc_reset",
      "+test=regport",
      "+test=errors",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/tb/pims_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/pims_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Aquabolt-XL: Samsung HBM2-PIM with in-memory processing for ML accelerators and beyond"
    ]
  }
}
