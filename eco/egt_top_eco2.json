{
  "top": "egt_top",
  "files": [
    "build/eco2/src/rtl/egt_pkg.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/egt_tile_register.sv",
    "build/eco2/src/rtl/egt_tile_window.sv",
    "build/eco2/src/rtl/egt_tile_compare.sv",
    "build/eco2/src/rtl/egt_tile_seed.sv",
    "build/eco2/src/rtl/egt_tile_merge.sv",
    "build/eco2/src/rtl/egt_tile_weight.sv",
    "build/eco2/src/rtl/egt_tile_divide.sv",
    "build/eco2/src/rtl/egt_tile_choice.sv",
    "build/eco2/src/rtl/egt_tile.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/reset_sync.sv",
    "build/eco2/src/rtl/egt_sram_lane.sv",
    "build/eco2/src/rtl/egt_sram_table.sv",
    "build/eco2/src/rtl/egt_lane.sv",
    "build/eco2/src/rtl/egt_cluster_port.sv",
    "build/eco2/src/rtl/egt_tag_stream.sv",
    "build/eco2/src/rtl/egt_track_bus.sv",
    "build/eco2/src/rtl/egt_lane_flush.sv",
    "build/eco2/src/rtl/egt_load_control.sv",
    "build/eco2/src/rtl/egt_table_access.sv",
    "build/eco2/src/rtl/egt_axi_slave.sv",
    "build/eco2/src/rtl/egt_bist.sv",
    "build/eco2/src/rtl/egt_tap.sv",
    "build/eco2/src/rtl/egt_top.sv"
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
      "build/eco2/src/tb/egt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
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
  "model": "build/eco2/src/model/egt_model.py",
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
