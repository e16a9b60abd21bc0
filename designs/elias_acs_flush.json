{
  "top": "elias_acs",
  "files": [
    "rtl/common/acs_config_pkg.sv",
    "rtl/common/acs_sync.sv",
    "rtl/common/acs_reset_sync.sv",
    "rtl/common/acs_clock_gate.sv",
    "rtl/pair/acs_slot_mem.sv",
    "rtl/pair/acs_station.sv",
    "rtl/pair/acs_capture.sv",
    "rtl/pair/acs_lane.sv",
    "rtl/pair/acs_pair.sv",
    "build/eco/flush/rtl/top/acs_ingress.sv",
    "rtl/top/acs_dispatch.sv",
    "rtl/top/acs_covar_mem.sv",
    "rtl/top/acs_covariance.sv",
    "rtl/top/acs_job_table.sv",
    "rtl/top/acs_cmd_launch.sv",
    "rtl/top/acs_sequencer.sv",
    "rtl/top/acs_combiner.sv",
    "build/eco/flush/rtl/top/acs_hdlc_receiver.sv",
    "build/eco/flush/rtl/top/acs_msg_writer.sv",
    "build/eco/flush/rtl/top/acs_redetector.sv",
    "rtl/top/acs_status_counts.sv",
    "rtl/top/acs_msg_mem.sv",
    "rtl/top/acs_msg_queue.sv",
    "rtl/top/elias_acs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "cap_clk",
      "period_ns": 40.69,
      "target_ns": 40.69
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elias_acs_tb",
    "files": [
      "build/eco/flush/tb/elias_acs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/flush/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=collide +seed=1 +cases=build/eco/flush/tests/cases",
      "+test=config_mid +seed=2 +cases=build/eco/flush/tests/cases",
      "+test=framing +seed=3 +cases=build/eco/flush/tests/cases",
      "+test=workload +seed=4 +cases=build/eco/flush/tests/cases",
      "+test=sweep_k +seed=5 +cases=build/eco/flush/tests/cases",
      "+test=reset_cap +seed=6 +cases=build/eco/flush/tests/cases",
      "+test=reset_core +seed=7 +cases=build/eco/flush/tests/cases",
      "+test=reset_both +seed=8 +cases=build/eco/flush/tests/cases",
      "+test=msg_reset +seed=9 +cases=build/eco/flush/tests/cases",
      "+test=dup_queue,rejects +seed=10 +cases=build/eco/flush/tests/cases",
      "+test=abandon +seed=11 +cases=build/eco/flush/tests/cases",
      "+test=column_wait +seed=12 +cases=build/eco/flush/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/flush/model/acs_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "acs_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/elias_acs/config.mk",
    "sdc": [
      "constraints/elias_acs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": 528
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
