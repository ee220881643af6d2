{
  "top": "maradi_opn",
  "files": [
    "rtl/opn_pkg.sv",
    "rtl/opn_send_queue.sv",
    "rtl/opn_inbound_queue.sv",
    "rtl/opn_select.sv",
    "rtl/opn_port.sv",
    "rtl/opn_sram_64x64.sv",
    "rtl/opn_landing.sv",
    "rtl/opn_links.sv",
    "rtl/opn_clock_gate.sv",
    "rtl/opn_clock_mux.sv",
    "rtl/opn_reset_sync.sv",
    "rtl/opn_gate_control.sv",
    "rtl/opn_counters.sv",
    "rtl/opn_regs.sv",
    "rtl/maradi_opn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0714, "target_ns": 1.0714},
    {"port": "cfg_clk", "period_ns": 2.1428, "target_ns": 2.1428},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "maradi_opn_tb",
    "files": ["tb/opn_ref_model.sv", "tb/maradi_opn_tb.sv"],
    "inc": [],
    "data": [],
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
  "spec": "doc/interface.rst",
  "model": "tb/opn_ref_model.sv",
  "macros": ["fakeregfile_64x64", "opn_port"],
  "platform": "asap7",
  "flow": {"config": "flow/maradi_opn/setup.tcl", "sdc": ["constraints/maradi_opn.func.sdc"]},
  "goal": {"figure": "bench_copies_per_cycle", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
