{
  "top": "pce",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_sync.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_256x128.sv",
    "rtl/pce_sram_64x256.sv",
    "rtl/pce_sram_32x46.sv",
    "rtl/pce_feedthrough.sv",
    "rtl/pce_ring_node.sv",
    "rtl/pce_bank.sv",
    "rtl/pce_ingress.sv",
    "rtl/pce_directory.sv",
    "rtl/pce_hazard.sv",
    "rtl/pce_spill.sv",
    "rtl/pce_refill.sv",
    "rtl/pce_drain.sv",
    "rtl/pce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ft_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ft_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_model.sv",
      "tb/pce_reset_tracker.sv",
      "tb/pce_ingress_driver.sv",
      "tb/pce_drain_monitor.sv",
      "tb/pce_dram.sv",
      "tb/pce_axi_checker.sv",
      "tb/pce_ring_bfm.sv",
      "tb/pce_feedthrough_checker.sv",
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spill",
      "+test=victims",
      "+test=order",
      "+test=errors",
      "+test=directory",
      "+test=random",
      "+test=core_reset",
      "+test=link_reset",
      "+test=ring",
      "+test=ring_reset",
      "+test=feedthrough"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pce_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pce_func.sdc",
      "constraints/pce_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spill_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
