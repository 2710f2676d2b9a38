{
  "top": "icn_top",
  "files": [
    "rtl/icn_pkg.sv",
    "rtl/icn_clock_gate.sv",
    "rtl/icn_sync.sv",
    "rtl/icn_reset_sync.sv",
    "rtl/icn_request_reg.sv",
    "rtl/icn_response_reg.sv",
    "rtl/icn_arbiter.sv",
    "rtl/icn_core_port.sv",
    "rtl/icn_req_switch.sv",
    "rtl/icn_rsp_switch.sv",
    "rtl/icn_bank_port.sv",
    "rtl/icn_link_stage.sv",
    "rtl/icn_tile.sv",
    "rtl/icn_apb.sv",
    "rtl/icn_config.sv",
    "rtl/icn_pipeline.sv",
    "rtl/icn_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "icn_tb",
    "files": [
      "tb/icn_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=latency",
      "+test=order",
      "+test=window",
      "+test=hotspot",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=enable",
      "+test=hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/icn_model.py",
  "macros": [
    "icn_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/icn_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
