{
  "top": "egcf_top",
  "files": [
    "rtl/egcf_pkg.sv",
    "rtl/egcf_clock_gate.sv",
    "rtl/egcf_sync_bit.sv",
    "rtl/egcf_reset_sync.sv",
    "rtl/egcf_rotator.sv",
    "rtl/egcf_window.sv",
    "rtl/egcf_seed_control.sv",
    "rtl/egcf_seed_extract.sv",
    "rtl/egcf_local_maximum.sv",
    "rtl/egcf_window_sums.sv",
    "rtl/egcf_ratio_test.sv",
    "rtl/egcf_level_encoder.sv",
    "rtl/egcf_object_select.sv",
    "rtl/egcf_object_sequencer.sv",
    "rtl/egcf_tile.sv",
    "rtl/egcf_input_gearbox.sv",
    "rtl/egcf_crossing_timer.sv",
    "rtl/egcf_sram_64x64.sv",
    "rtl/egcf_read_sequencer.sv",
    "rtl/egcf_config_ring.sv",
    "rtl/egcf_output_packer.sv",
    "rtl/egcf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "egcf_tb",
    "files": [
      "model/egcf_model.sv",
      "tb/egcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ties,freshness",
      "+test=saturation",
      "+test=alignment,late",
      "+test=ring",
      "+test=handshake",
      "+test=frame_reset",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=release_requests",
      "+test=relock_majority,relock_split",
      "+test=ring_reset_capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/egcf_model.sv",
  "macros": [
    "egcf_tile",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/egcf_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
