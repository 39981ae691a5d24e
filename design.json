{
  "top": "pmc",
  "files": [
    "rtl/pmc_pkg.sv",
    "rtl/pmc_clock_gate.sv",
    "rtl/pmc_sync.sv",
    "rtl/pmc_reset_sync.sv",
    "rtl/pmc_sram_256x32.sv",
    "rtl/pmc_sram_64x28.sv",
    "rtl/pmc_mem_collar.sv",
    "rtl/pmc_mbist_controller.sv",
    "rtl/pmc_event_counters.sv",
    "rtl/pmc_mac_lane.sv",
    "rtl/pmc_estimator.sv",
    "rtl/pmc_limiter.sv",
    "rtl/pmc_vf_command.sv",
    "rtl/pmc_idle_sequencer.sv",
    "rtl/pmc_telemetry.sv",
    "rtl/pmc_thermal_sync.sv",
    "rtl/pmc_ring_node.sv",
    "rtl/pmc_ring_bridge.sv",
    "rtl/pmc_registers.sv",
    "rtl/pmc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pmc_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/pmc_model.sv",
      "tb/pmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=g_telem[5]",
      "+test=mbist_fault +sram_fault=u_ram",
      "+test=ring",
      "+test=swap",
      "+test=idle",
      "+test=all_idle",
      "+test=backpressure",
      "+test=reset",
      "+test=limits",
      "+test=thermal"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pmc_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pmc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_close_to_command_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
