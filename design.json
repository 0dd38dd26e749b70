{
  "top": "vega_sqs",
  "files": [
    "rtl/vega_classifier.v",
    "rtl/vega_clock_gate.v",
    "rtl/vega_control.v",
    "rtl/vega_divider.v",
    "rtl/vega_entry_transform.v",
    "rtl/vega_fifo.v",
    "rtl/vega_geometry.v",
    "rtl/vega_gradient_merge.v",
    "rtl/vega_group_former.v",
    "rtl/vega_lane.v",
    "rtl/vega_load_unit.v",
    "rtl/vega_projector.v",
    "rtl/vega_ray_generator.v",
    "rtl/vega_ray_ports.v",
    "rtl/vega_ray_retire.v",
    "rtl/vega_reset_sync.v",
    "rtl/vega_residual_port.v",
    "rtl/vega_residual_unit.v",
    "rtl/vega_ring_crossing.v",
    "rtl/vega_ring_node.v",
    "rtl/vega_sqs.v",
    "rtl/vega_sram_256x128.v",
    "rtl/vega_sram_256x64.v",
    "rtl/vega_sync2.v",
    "rtl/vega_tile_banks.v",
    "rtl/vega_update_unit.v",
    "rtl/vega_view_table.v",
    "rtl/vega_voxel_window.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vega_sqs_tb",
    "files": [
      "model/vega_model_pkg.sv",
      "tb/vega_sqs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=angles",
      "+test=span",
      "+test=passthrough",
      "+test=backtoback",
      "+test=edges",
      "+test=resets",
      "+test=bpreset",
      "+test=stress",
      "+test=registers",
      "+test=timeouts",
      "+test=overlaps"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/vega_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vega_sqs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subset_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
