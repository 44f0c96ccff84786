{
  "top": "smilax_shp",
  "files": [
    "build/eco1/source/rtl/reset_sync.sv",
    "build/eco1/source/rtl/sram_256x64.sv",
    "build/eco1/source/rtl/sram_256x32.sv",
    "build/eco1/source/rtl/event_in.sv",
    "build/eco1/source/rtl/update_in.sv",
    "build/eco1/source/rtl/profile_table.sv",
    "build/eco1/source/rtl/session_bank.sv",
    "build/eco1/source/rtl/session_store.sv",
    "build/eco1/source/rtl/length_scaler.sv",
    "build/eco1/source/rtl/finish_time.sv",
    "build/eco1/source/rtl/wheel.sv",
    "build/eco1/source/rtl/grant_out.sv",
    "build/eco1/source/rtl/shaper_slice.sv",
    "build/eco1/source/rtl/bit_sync.sv",
    "build/eco1/source/rtl/skid_buffer.sv",
    "build/eco1/source/rtl/sram_2048x39.sv",
    "build/eco1/source/rtl/ctl_bridge.sv",
    "build/eco1/source/rtl/csr_block.sv",
    "build/eco1/source/rtl/policy_table.sv",
    "build/eco1/source/rtl/rate_engine.sv",
    "build/eco1/source/rtl/update_dispatch.sv",
    "build/eco1/source/rtl/qm_port.sv",
    "build/eco1/source/rtl/link_send.sv",
    "build/eco1/source/rtl/link_port.sv",
    "build/eco1/source/rtl/smilax_shp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "ctl_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smilax_shp_tb",
    "files": [
      "build/eco1/source/tb/models/fakeram_256x64.v",
      "build/eco1/source/tb/models/fakeram7_256x32.v",
      "build/eco1/source/tb/models/fakeram7_2048x39.v",
      "build/eco1/source/tb/smilax_shp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_rate_vectors.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=regs,clear_basic",
      "+test=rate,clear_meet",
      "+test=profile,clear_after",
      "+test=flags,clear_core_reset +seed=10",
      "+test=workload",
      "+test=latency,clear_ctl_reset",
      "+test=reset_mid,bank_queue +seed=1",
      "+test=reset_mid,sweep_update,charge_idle +seed=2",
      "+test=reset_min +seed=3",
      "+test=reset_min +seed=4",
      "+test=sweep_core +seed=5",
      "+test=sweep_ctl +seed=6"
    ]
  },
  "spec": "doc/eco1_policy_clear.rst",
  "model": "build/eco1/source/model/top_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram7_256x32",
    "shaper_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/smilax_shp/config.mk",
    "sdc": [
      "flow/sdc/smilax_shp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
