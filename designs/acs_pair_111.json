{
  "top": "acs_pair",
  "files": [
    "rtl/common/acs_config_pkg.sv",
    "rtl/common/acs_sync.sv",
    "rtl/common/acs_reset_sync.sv",
    "rtl/common/acs_clock_gate.sv",
    "rtl/pair/acs_slot_mem.sv",
    "rtl/pair/acs_station.sv",
    "rtl/pair/acs_capture.sv",
    "rtl/pair/acs_lane.sv",
    "rtl/pair/acs_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.0,
      "target_ns": 9.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acs_pair_tb",
    "files": [
      "tb/acs_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 2,
    "plusargs": [
      "+test=sweeps +pair=0 +seed=1 +period_ns=9",
      "+test=sweeps +pair=1 +seed=2 +period_ns=9",
      "+test=sweeps +pair=2 +seed=3 +period_ns=9",
      "+test=sweeps +pair=3 +seed=4 +period_ns=9",
      "+test=saturate +pair=1 +seed=5 +period_ns=9",
      "+test=reset +pair=0 +seed=6 +period_ns=9",
      "+test=reset +pair=2 +seed=7 +period_ns=9",
      "+test=scan +pair=3 +seed=8 +period_ns=9"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/acs_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acs_pair_111/config.mk",
    "sdc": [
      "constraints/acs_pair_111.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}