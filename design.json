{
  "top": "fsa",
  "files": [
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/afifo.v",
    "rtl/sram_1p_512x64.v",
    "rtl/sram_2p_512x32.v",
    "rtl/ingest.v",
    "rtl/fill.v",
    "rtl/page_buffer.v",
    "rtl/parity.v",
    "rtl/drain.v",
    "rtl/bch_encoder.v",
    "rtl/channel_out.v",
    "rtl/stripe_seq.v",
    "rtl/configuration.v",
    "rtl/fsa.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_cfg", "period_ns": 17.39, "target_ns": 17.39},
    {"port": "clk_in", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_nand", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_in_n", "active": "low", "sync": false},
    {"port": "rst_nand_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fsa_tb",
    "files": ["tb/fsa_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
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
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fsa/config.mk", "sdc": ["flow/fsa/func.sdc"]},
  "goal": {"figure": "bench_fill_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
