{
  "top": "opn_port",
  "files": [
    "rtl/opn_pkg.sv",
    "rtl/opn_send_queue.sv",
    "rtl/opn_inbound_queue.sv",
    "rtl/opn_select.sv",
    "rtl/opn_port.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0714, "target_ns": 1.0714}
  ],
  "reset": {"port": "reset_n", "active": "low", "sync": true},
  "bench": {
    "top": "maradi_opn_tb",
    "files": [
      "rtl/opn_sram_64x64.sv",
      "rtl/opn_landing.sv",
      "rtl/opn_links.sv",
      "rtl/opn_clock_gate.sv",
      "rtl/opn_clock_mux.sv",
      "rtl/opn_reset_sync.sv",
      "rtl/opn_gate_control.sv",
      "rtl/opn_counters.sv",
      "rtl/opn_regs.sv",
      "rtl/maradi_opn.sv",
      "tb/opn_ref_model.sv",
      "tb/maradi_opn_tb.sv"
    ],
    "instance": "dut.u_port0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_link",
      "+test=grants_toggle",
      "+test=grants_held",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=protocol_errors",
      "+test=registers",
      "+test=isolated",
      "+test=blocked_link",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/opn_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/opn_port/setup.tcl", "sdc": ["constraints/opn_port.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
