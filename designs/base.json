{
  "top": "patch_classifier",
  "files": [
    "rtl/activation_sram.sv",
    "rtl/age_matrix.sv",
    "rtl/angle_table.sv",
    "rtl/clock_gate.sv",
    "rtl/config_port.sv",
    "rtl/conv_sequencer.sv",
    "rtl/conv_stack.sv",
    "rtl/descriptor_input.sv",
    "rtl/fc_head.sv",
    "rtl/line_ring.sv",
    "rtl/mac_lane.sv",
    "rtl/oldest_pick.sv",
    "rtl/patch_classifier.sv",
    "rtl/patch_extractor.sv",
    "rtl/patch_normalizer.sv",
    "rtl/patch_start_table.sv",
    "rtl/queue_entry.sv",
    "rtl/reject_output.sv",
    "rtl/reorder_queue.sv",
    "rtl/requantizer.sv",
    "rtl/reset_pipeline.sv",
    "rtl/ring_sram.sv",
    "rtl/rsqrt_table.sv",
    "rtl/weight_sram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "patch_classifier_tb",
    "files": [
      "tb/patch_classifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=pairing",
      "+test=timeout",
      "+test=outputs",
      "+test=burst",
      "+test=reset",
      "+test=ring",
      "+test=config",
      "+test=queue",
      "+test=slow_lines",
      "+test=entries",
      "+test=patches"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
