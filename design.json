{
  "top": "egt_top",
  "files": [
    "rtl/egt_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/egt_tile_register.sv",
    "rtl/egt_tile_window.sv",
    "rtl/egt_tile_compare.sv",
    "rtl/egt_tile_seed.sv",
    "rtl/egt_tile_merge.sv",
    "rtl/egt_tile_weight.sv",
    "rtl/egt_tile_divide.sv",
    "rtl/egt_tile_choice.sv",
    "rtl/egt_tile.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/egt_sram_lane.sv",
    "rtl/egt_sram_table.sv",
    "rtl/egt_lane.sv",
    "rtl/egt_cluster_port.sv",
    "rtl/egt_tag_stream.sv",
    "rtl/egt_track_bus.sv",
    "rtl/egt_lane_flush.sv",
    "rtl/egt_load_control.sv",
    "rtl/egt_table_access.sv",
    "rtl/egt_axi_slave.sv",
    "rtl/egt_bist.sv",
    "rtl/egt_tap.sv",
    "rtl/egt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "egt_tb",
    "files": [
      "tb/egt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=axi,lane_register +seed=1",
      "+test=stalls +seed=1",
      "+test=stalls,lane_rate +seed=2",
      "+test=resets +seed=1",
      "+test=resets,lane_resets +seed=2",
      "+test=reset_transfer +seed=1",
      "+test=bist",
      "+test=change,lane_flush,flush_status +seed=1",
      "+test=random,lane_disable +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "egt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/egt_top.cfg",
    "sdc": [
      "constraints/egt_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
