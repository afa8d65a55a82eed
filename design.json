{
  "top": "teignmouth_hdr",
  "files": [
    "rtl/hdr_sync.sv",
    "rtl/hdr_reset_sync.sv",
    "rtl/hdr_clock_gate.sv",
    "rtl/hdr_sram.sv",
    "rtl/hdr_iso_clamp.sv",
    "rtl/hdr_pkt_decoder.sv",
    "rtl/hdr_config.sv",
    "rtl/hdr_bypass.sv",
    "rtl/hdr_frame_ctrl.sv",
    "rtl/hdr_power_ctrl.sv",
    "rtl/hdr_out_select.sv",
    "rtl/hdr_aon.sv",
    "rtl/hdr_input_stage.sv",
    "rtl/hdr_line_buffer.sv",
    "rtl/hdr_row_control.sv",
    "rtl/hdr_window.sv",
    "rtl/hdr_tensor_store.sv",
    "rtl/hdr_tensor.sv",
    "rtl/hdr_solver.sv",
    "rtl/hdr_lane.sv",
    "rtl/hdr_adder_tree.sv",
    "rtl/hdr_divider.sv",
    "rtl/hdr_regression.sv",
    "rtl/hdr_bist.sv",
    "rtl/hdr_core.sv",
    "rtl/teignmouth_hdr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 6.06,
      "target_ns": 6.06
    },
    {
      "port": "pm_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "teignmouth_hdr_tb",
    "files": [
      "build/teignmouth_hdr_165/src/model/hdr_model_pkg.sv",
      "build/teignmouth_hdr_165/src/tb/teignmouth_hdr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packets +then=raw_clip",
      "+test=contrast",
      "+test=saturation",
      "+test=frame_edges +then=pix_reset_sof",
      "+test=power +then=request_return",
      "+test=resets +then=pm_reset_sof",
      "+test=bist +then=refused_bist",
      "+test=extra_rows +then=wake_return",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode +then=request_return_test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/teignmouth_hdr_165/src/model/hdr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/teignmouth_hdr/setup.tcl",
    "sdc": [
      "constraints/hdr_on.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
