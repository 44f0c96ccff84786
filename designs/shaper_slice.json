{
  "top": "shaper_slice",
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
    "rtl/shaper_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.12,
      "target_ns": 1.12
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "shaper_slice_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x32.v",
      "tb/shaper_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/charge_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=hazards,update_pace,deep_queue,parking,eligible_first",
      "+test=horizon",
      "+test=errors,late_edge,pop_update,pop_reset,rate_meet,saturated_length,credit_before_grant,rate_bank_load",
      "+test=resets,sweep_credit,park_prefetch",
      "+test=equal_rate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=4",
      "+test=resets +seed=2",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/slice_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shaper_slice/config.mk",
    "sdc": [
      "flow/sdc/shaper_slice.sdc"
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
