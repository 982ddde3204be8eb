{
  "top": "shinyanga_ddp",
  "files": [
    "rtl/ddp_sync.sv",
    "rtl/ddp_reset_sync.sv",
    "rtl/ddp_clock_gate.sv",
    "rtl/ddp_tie_cell.sv",
    "rtl/ddp_sram_256x128.sv",
    "rtl/ddp_sram_256x64.sv",
    "rtl/ddp_regfile_128x64.sv",
    "rtl/ddp_tx_station.sv",
    "rtl/thermal_monitor.sv",
    "rtl/ddp_sensor_if.sv",
    "rtl/ddp_ahb.sv",
    "rtl/ddp_header_align.sv",
    "rtl/ddp_segment_tracker.sv",
    "rtl/ddp_tagged_path.sv",
    "rtl/ddp_untagged_path.sv",
    "rtl/ddp_post.sv",
    "rtl/ddp_placement.sv",
    "rtl/ddp_completion.sv",
    "rtl/shinyanga_ddp.sv"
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
      "tb/ddp_tb_pkg.sv",
      "tb/shinyanga_ddp_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/ddp_model.py",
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
