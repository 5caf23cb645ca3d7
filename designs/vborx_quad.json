{
  "top": "vborx_quad",
  "files": [
    "rtl/vborx_sync.sv",
    "rtl/vborx_reset_sync.sv",
    "rtl/vborx_clock_gate.sv",
    "rtl/vborx_sample_capture.sv",
    "rtl/vborx_phase_picker.sv",
    "rtl/vborx_gearbox.sv",
    "rtl/vborx_comma_align.sv",
    "rtl/vborx_lane_front.sv",
    "rtl/vborx_decoder.sv",
    "rtl/vborx_descrambler.sv",
    "rtl/vborx_error_counter.sv",
    "rtl/vborx_packer.sv",
    "rtl/vborx_write_side.sv",
    "rtl/vborx_lane.sv",
    "rtl/vborx_quad_config.sv",
    "rtl/vborx_quad_status.sv",
    "rtl/vborx_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "qclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "qrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "vborx_tb",
    "files": [
      "rtl/vborx.sv",
      "rtl/vborx_clock_mux.sv",
      "rtl/vborx_deskew.sv",
      "rtl/vborx_fm_pipe.sv",
      "rtl/vborx_fm_stage.sv",
      "rtl/vborx_lane_ram.sv",
      "rtl/vborx_link_ctrl.sv",
      "rtl/vborx_quad_link.sv",
      "rtl/vborx_read_slice.sv",
      "rtl/vborx_reassembly.sv",
      "rtl/vborx_regs.sv",
      "rtl/vborx_rx_core.sv",
      "model/vborx_model_pkg.sv",
      "tb/vborx_axi_pkg.sv",
      "tb/vborx_tx.sv",
      "tb/vborx_axi_master.sv",
      "tb/vborx_scoreboard.sv",
      "tb/vborx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload",
      "+test=bpp3",
      "+test=bpp5",
      "+test=lowrate",
      "+test=wraps",
      "+test=errors",
      "+test=retrain",
      "+test=marker",
      "+test=axi",
      "+test=resets",
      "+test=cfgreset",
      "+test=buffers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vborx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/quad/config.mk",
    "sdc": [
      "constraints/vborx_quad_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
