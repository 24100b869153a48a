{
  "top": "zrop_bank",
  "files": [
    "rtl/zrop_pkg.sv",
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
    "rtl/bank/zrop_bank_sram_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zrop_bank_tb",
    "files": [
      "tb/zrop_tb_pkg.sv",
      "tb/zrop_bank_tb_pkg.sv",
      "tb/zrop_bank_tb_response.sv",
      "tb/zrop_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=formats",
      "+test=halves +seed=1",
      "+test=close +seed=2",
      "+test=limit +seed=3",
      "+test=lost_byte",
      "+test=overflow",
      "+test=all_entries",
      "+test=no_gap +seed=8",
      "+test=eviction",
      "+test=s8 +seed=4",
      "+test=reopen +seed=5",
      "+test=random +seed=6 +passes=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zrop_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/zrop_bank.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
