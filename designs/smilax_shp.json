{
  "top": "smilax_shp",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/event_in.sv",
    "rtl/update_in.sv",
    "rtl/profile_table.sv",
    "rtl/session_bank.sv",
    "rtl/session_store.sv",
    "rtl/length_scaler.sv",
    "rtl/finish_time.sv",
    "rtl/wheel.sv",
    "rtl/grant_out.sv",
    "rtl/shaper_slice.sv",
    "rtl/bit_sync.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_2048x39.sv",
    "rtl/ctl_bridge.sv",
    "rtl/csr_block.sv",
    "rtl/policy_table.sv",
    "rtl/rate_engine.sv",
    "rtl/update_dispatch.sv",
    "rtl/qm_port.sv",
    "rtl/link_send.sv",
    "rtl/link_port.sv",
    "rtl/smilax_shp.sv"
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
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram7_2048x39.v",
      "tb/smilax_shp_tb.sv"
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
      "+test=reset_mid,bank_queue,rate_busy_bank +seed=1",
      "+test=reset_mid,sweep_update,charge_idle +seed=2",
      "+test=reset_min +seed=3",
      "+test=reset_min,credit_overflow +seed=4",
      "+test=sweep_core +seed=5",
      "+test=sweep_ctl,bank_rates +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/top_model.py",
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
