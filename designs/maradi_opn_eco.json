{
  "top": "maradi_opn",
  "files": [
    "build/maradi_opn_eco/src/rtl/opn_pkg.sv",
    "build/maradi_opn_eco/src/rtl/opn_send_queue.sv",
    "build/maradi_opn_eco/src/rtl/opn_inbound_queue.sv",
    "build/maradi_opn_eco/src/rtl/opn_select.sv",
    "build/maradi_opn_eco/src/rtl/opn_port.sv",
    "build/maradi_opn_eco/src/rtl/opn_sram_64x64.sv",
    "build/maradi_opn_eco/src/rtl/opn_landing.sv",
    "build/maradi_opn_eco/src/rtl/opn_links.sv",
    "build/maradi_opn_eco/src/rtl/opn_clock_gate.sv",
    "build/maradi_opn_eco/src/rtl/opn_clock_mux.sv",
    "build/maradi_opn_eco/src/rtl/opn_reset_sync.sv",
    "build/maradi_opn_eco/src/rtl/opn_gate_control.sv",
    "build/maradi_opn_eco/src/rtl/opn_counters.sv",
    "build/maradi_opn_eco/src/rtl/opn_regs.sv",
    "build/maradi_opn_eco/src/rtl/maradi_opn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0714,
      "target_ns": 1.0714
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.1428,
      "target_ns": 2.1428
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maradi_opn_tb",
    "files": [
      "build/maradi_opn_eco/src/tb/opn_ref_model.sv",
      "build/maradi_opn_eco/src/tb/maradi_opn_tb.sv"
    ],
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
  "model": "build/maradi_opn_eco/src/tb/opn_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "opn_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/maradi_opn/setup.tcl",
    "sdc": [
      "constraints/maradi_opn.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copies_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
