{
  "top": "zrop",
  "files": [
    "rtl/zrop_pkg.sv",
    "rtl/spine/zrop_front_pkg.sv",
    "rtl/lib/zrop_clock_gate.sv",
    "rtl/lib/zrop_reset_sync.sv",
    "rtl/lib/zrop_sram_256x128.sv",
    "rtl/lib/zrop_sram_256x32.sv",
    "rtl/lib/zrop_sync.sv",
    "rtl/bank/zrop_bank.sv",
    "rtl/bank/zrop_bank_convert.sv",
    "rtl/bank/zrop_bank_drain.sv",
    "rtl/bank/zrop_bank_lane.sv",
    "rtl/bank/zrop_bank_merge.sv",
    "rtl/bank/zrop_bank_order.sv",
    "rtl/bank/zrop_bank_range.sv",
    "rtl/bank/zrop_bank_resolve.sv",
    "rtl/bank/zrop_bank_sram_pair.sv",
    "rtl/spine/zrop.sv",
    "rtl/spine/zrop_apb_regs.sv",
    "rtl/spine/zrop_back_address.sv",
    "rtl/spine/zrop_back_drain.sv",
    "rtl/spine/zrop_back_records.sv",
    "rtl/spine/zrop_back_write_queue.sv",
    "rtl/spine/zrop_completion.sv",
    "rtl/spine/zrop_control.sv",
    "rtl/spine/zrop_decoder.sv",
    "rtl/spine/zrop_encoder.sv",
    "rtl/spine/zrop_encoder_stencil.sv",
    "rtl/spine/zrop_engine.sv",
    "rtl/spine/zrop_engine_back.sv",
    "rtl/spine/zrop_engine_front.sv",
    "rtl/spine/zrop_front_beats.sv",
    "rtl/spine/zrop_front_hold.sv",
    "rtl/spine/zrop_front_issue.sv",
    "rtl/spine/zrop_front_plan.sv",
    "rtl/spine/zrop_front_queue.sv",
    "rtl/spine/zrop_front_reads.sv",
    "rtl/spine/zrop_front_steps.sv",
    "rtl/spine/zrop_range_combine.sv",
    "rtl/spine/zrop_range_deserializer.sv",
    "rtl/spine/zrop_range_store.sv",
    "rtl/spine/zrop_reset_ctrl.sv",
    "rtl/spine/zrop_settings_cdc.sv",
    "rtl/spine/zrop_status_cdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zrop_tb",
    "files": [
      "tb/zrop_tb_pkg.sv",
      "tb/zrop_tb.sv",
      "tb/zrop_tb_apb.sv",
      "tb/zrop_tb_fabric.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=s8",
      "+test=raw",
      "+test=partial_rate",
      "+test=stalls +seed=3 +passes=2",
      "+test=convert",
      "+test=partial +seed=5",
      "+test=mixed +seed=7 +passes=2",
      "+test=reset +seed=11",
      "+test=reset_capture +seed=13",
      "+test=reset_edges",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zrop_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "zrop_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zrop.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": 16
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
