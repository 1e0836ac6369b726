{
  "top": "edt_tile",
  "files": [
    "build/eco/rtl/edt_pkg.sv",
    "build/eco/rtl/synchroniser.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/frame_tracker.sv",
    "build/eco/rtl/lane_capture.sv",
    "build/eco/rtl/pixel_correction.sv",
    "build/eco/rtl/line_buffer.sv",
    "build/eco/rtl/window_maximum.sv",
    "build/eco/rtl/candidate_queue.sv",
    "build/eco/rtl/lane_output.sv",
    "build/eco/rtl/lane_registers.sv",
    "build/eco/rtl/lane_register_decoder.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/edt_lane.sv",
    "rtl/reset_synchroniser.sv",
    "rtl/reset_control.sv",
    "rtl/pixel_input.sv",
    "rtl/skid_buffer.sv",
    "rtl/merger.sv",
    "rtl/repeat_match.sv",
    "rtl/history_bank.sv",
    "rtl/history_prefetch.sv",
    "rtl/history_writer.sv",
    "rtl/event_output.sv",
    "rtl/ring_exit.sv",
    "rtl/tile_registers.sv",
    "rtl/edt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "edt_tile_tb",
    "files": [
      "build/eco/tb/edt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=classes",
      "+test=repeat",
      "+test=drops",
      "+test=halo",
      "+test=framing",
      "+test=ring",
      "+test=resets",
      "+test=reset_sweep",
      "+test=random",
      "+test=class_three"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/edt_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "edt_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/edt_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
