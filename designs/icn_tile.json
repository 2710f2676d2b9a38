{
  "top": "icn_tile",
  "files": [
    "rtl/icn_pkg.sv",
    "rtl/icn_clock_gate.sv",
    "rtl/icn_request_reg.sv",
    "rtl/icn_response_reg.sv",
    "rtl/icn_arbiter.sv",
    "rtl/icn_core_port.sv",
    "rtl/icn_req_switch.sv",
    "rtl/icn_rsp_switch.sv",
    "rtl/icn_bank_port.sv",
    "rtl/icn_link_stage.sv",
    "rtl/icn_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "icn_tb",
    "files": [
      "rtl/icn_sync.sv",
      "rtl/icn_reset_sync.sv",
      "rtl/icn_apb.sv",
      "rtl/icn_config.sv",
      "rtl/icn_top.sv",
      "tb/icn_tb.sv"
    ],
    "instance": "dut.u_tile_0",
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
    ],
    "inc": [],
    "data": [],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/icn_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/icn_tile.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
