{
  "top": "arcus_det",
  "files": [
    "rtl/arcus_pkg.sv",
    "rtl/arcus_axil_slave.sv",
    "rtl/arcus_clock_gate.sv",
    "rtl/arcus_decoder.sv",
    "rtl/arcus_det.sv",
    "rtl/arcus_egress.sv",
    "rtl/arcus_engine.sv",
    "rtl/arcus_feeder.sv",
    "rtl/arcus_ingress.sv",
    "rtl/arcus_iou_lane.sv",
    "rtl/arcus_mac_array.sv",
    "rtl/arcus_post.sv",
    "rtl/arcus_regs.sv",
    "rtl/arcus_requant.sv",
    "rtl/arcus_reset_sync.sv",
    "rtl/arcus_row_buffer.sv",
    "rtl/arcus_sequencer.sv",
    "rtl/arcus_sram.sv",
    "rtl/arcus_suppress.sv",
    "rtl/arcus_weight_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.925926,
      "target_ns": 0.925926
    },
    {
      "port": "lite_clk",
      "period_ns": 1.851852,
      "target_ns": 1.851852
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arcus_det_tb",
    "files": [
      "tb/arcus_tb_stream_check.sv",
      "tb/arcus_tb_lite_check.sv",
      "tb/arcus_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=dense",
      "+test=directed",
      "+test=layers",
      "+test=frame_errors",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=handshake",
      "+test=registers",
      "+test=interlock",
      "+test=lite_pulse"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arcus_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/arcus_det_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mac_util_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low-Latency Hardware Accelerator for YOLO, section 3.1 (sort-free suppression) and section 3.2 (table-based sigmoid and exponential)"
    ]
  }
}
