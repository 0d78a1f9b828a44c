{
  "top": "fsa",
  "files": [
    "build/eco1/src/rtl/sync_bit.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/reset_capture.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/afifo.v",
    "build/eco1/src/rtl/sram_1p_512x64.v",
    "build/eco1/src/rtl/sram_2p_512x32.v",
    "build/eco1/src/rtl/ingest.v",
    "build/eco1/src/rtl/fill.v",
    "build/eco1/src/rtl/page_buffer.v",
    "build/eco1/src/rtl/parity.v",
    "build/eco1/src/rtl/drain.v",
    "build/eco1/src/rtl/bch_encoder.v",
    "build/eco1/src/rtl/channel_out.v",
    "build/eco1/src/rtl/stripe_seq.v",
    "build/eco1/src/rtl/configuration.v",
    "build/eco1/src/rtl/fsa.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_cfg",
      "period_ns": 17.39,
      "target_ns": 17.39
    },
    {
      "port": "clk_in",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_nand",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    },
    {
      "port": "rst_in_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_nand_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsa_tb",
    "files": [
      "build/eco1/src/tb/fsa_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fill_rate +in_period_ns=5",
      "+test=reset_in +in_period_ns=5",
      "+test=reset_nand",
      "+test=reset_cfg",
      "+test=reset_core",
      "+test=core_planes",
      "+test=r1_flush",
      "+test=r2_short",
      "+test=r3_records",
      "+test=stress +seed=10",
      "+test=loading_die"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fsa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fsa/config.mk",
    "sdc": [
      "flow/fsa/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}