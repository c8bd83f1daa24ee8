{
  "top": "ugs",
  "files": [
    "rtl/ugs.sv",
    "rtl/ugs_apb.sv",
    "rtl/ugs_cdc.sv",
    "rtl/ugs_chan_mem.sv",
    "rtl/ugs_clock_gate.sv",
    "rtl/ugs_conf_mem.sv",
    "rtl/ugs_corr.sv",
    "rtl/ugs_corr_mem.sv",
    "rtl/ugs_fetch.sv",
    "rtl/ugs_group.sv",
    "rtl/ugs_lane.sv",
    "rtl/ugs_loader.sv",
    "rtl/ugs_norm.sv",
    "rtl/ugs_opreg.sv",
    "rtl/ugs_out.sv",
    "rtl/ugs_rank.sv",
    "rtl/ugs_regs.sv",
    "rtl/ugs_reset_sync.sv",
    "rtl/ugs_seq.sv",
    "rtl/ugs_sram_128x64.sv",
    "rtl/ugs_sram_256x128.sv",
    "rtl/ugs_sram_256x64.sv",
    "rtl/ugs_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "ugs_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/ugs_tb_model.sv",
      "tb/ugs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/review.hex",
      "tests/cases/limit.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=extremes",
      "+test=backpressure",
      "+test=framing",
      "+test=apb",
      "+test=resets",
      "+test=review",
      "+test=limit",
      "+test=limit_regs",
      "+test=limit_timing",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ugs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
