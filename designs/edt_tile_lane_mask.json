{
  "top": "edt_tile",
  "files": [
    "build/mask/rtl/edt_pkg.sv",
    "build/mask/rtl/synchroniser.sv",
    "build/mask/rtl/clock_gate.sv",
    "build/mask/rtl/frame_tracker.sv",
    "build/mask/rtl/lane_capture.sv",
    "build/mask/rtl/pixel_correction.sv",
    "build/mask/rtl/line_buffer.sv",
    "build/mask/rtl/window_maximum.sv",
    "build/mask/rtl/candidate_queue.sv",
    "build/mask/rtl/lane_output.sv",
    "build/mask/rtl/lane_registers.sv",
    "build/mask/rtl/lane_register_decoder.sv",
    "build/mask/rtl/ring_node.sv",
    "build/mask/rtl/edt_lane.sv",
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
      "build/mask/tb/edt_tile_tb.sv"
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
      "+test=lane_mask"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/mask/model/edt_model.py",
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
