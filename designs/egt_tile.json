{
  "top": "egt_tile",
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
    "rtl/egt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "egt_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/egt_sram_lane.sv",
      "rtl/egt_sram_table.sv",
      "rtl/egt_lane.sv",
      "rtl/egt_cluster_port.sv",
      "rtl/egt_tag_stream.sv",
      "rtl/egt_track_bus.sv",
      "rtl/egt_load_control.sv",
      "rtl/egt_table_access.sv",
      "rtl/egt_axi_slave.sv",
      "rtl/egt_bist.sv",
      "rtl/egt_tap.sv",
      "rtl/egt_top.sv",
      "tb/egt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_tile[0].u_tile",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=axi +seed=1",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_transfer +seed=1",
      "+test=bist",
      "+test=change +seed=1",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/egt_tile.cfg",
    "sdc": [
      "constraints/egt_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
