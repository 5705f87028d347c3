{
  "top": "egcf_tile",
  "files": [
    "rtl/egcf_pkg.sv",
    "rtl/egcf_clock_gate.sv",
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
    "rtl/egcf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "egcf_tb",
    "files": [
      "rtl/egcf_sync_bit.sv",
      "rtl/egcf_reset_sync.sv",
      "rtl/egcf_input_gearbox.sv",
      "rtl/egcf_crossing_timer.sv",
      "rtl/egcf_sram_64x64.sv",
      "rtl/egcf_read_sequencer.sv",
      "rtl/egcf_config_ring.sv",
      "rtl/egcf_output_packer.sv",
      "rtl/egcf_top.sv",
      "sim/fakeregfile_64x64.sv",
      "model/egcf_model.sv",
      "tb/egcf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ties",
      "+test=saturation",
      "+test=alignment",
      "+test=late",
      "+test=freshness",
      "+test=ring",
      "+test=handshake",
      "+test=frame_reset",
      "+test=resets",
      "+test=resets +seed=2"
    ],
    "instance": "dut.tile[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/egcf_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/egcf_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
