{
  "top": "shinyanga_ddp",
  "files": [
    "build/eco1/src/rtl/ddp_sync.sv",
    "build/eco1/src/rtl/ddp_reset_sync.sv",
    "build/eco1/src/rtl/ddp_clock_gate.sv",
    "build/eco1/src/rtl/ddp_sram_256x128.sv",
    "build/eco1/src/rtl/ddp_sram_256x64.sv",
    "build/eco1/src/rtl/ddp_regfile_128x64.sv",
    "build/eco1/src/rtl/ddp_tx_station.sv",
    "build/eco1/src/rtl/thermal_monitor.sv",
    "build/eco1/src/rtl/ddp_sensor_if.sv",
    "build/eco1/src/rtl/ddp_ahb.sv",
    "build/eco1/src/rtl/ddp_header_align.sv",
    "build/eco1/src/rtl/ddp_segment_tracker.sv",
    "build/eco1/src/rtl/ddp_tagged_path.sv",
    "build/eco1/src/rtl/ddp_untagged_path.sv",
    "build/eco1/src/rtl/ddp_post.sv",
    "build/eco1/src/rtl/ddp_placement.sv",
    "build/eco1/src/rtl/ddp_completion.sv",
    "build/eco1/src/rtl/shinyanga_ddp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "sensor_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "sensor_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shinyanga_ddp_tb",
    "files": [
      "build/eco1/src/tb/ddp_tb_pkg.sv",
      "build/eco1/src/tb/shinyanga_ddp_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=unaligned",
      "+test=errors",
      "+test=pages",
      "+test=untagged",
      "+test=ahb",
      "+test=resets",
      "+test=feedthrough",
      "+test=overrun",
      "+test=powerup",
      "+test=threshold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/ddp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "thermal_monitor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
