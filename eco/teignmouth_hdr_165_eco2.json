{
  "top": "teignmouth_hdr",
  "files": [
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_sync.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_reset_sync.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_clock_gate.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_sram.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_iso_clamp.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_pkt_decoder.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_config.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_bypass.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_frame_ctrl.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_power_ctrl.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_out_select.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_aon.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_input_stage.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_line_buffer.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_row_control.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_window.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_tensor_store.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_tensor.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_solver.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_lane.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_adder_tree.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_divider.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_regression.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_bist.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/hdr_core.sv",
    "build/teignmouth_hdr_165_eco2/src/rtl/teignmouth_hdr.sv"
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
      "build/teignmouth_hdr_165_eco2/src/model/hdr_model_pkg.sv",
      "build/teignmouth_hdr_165_eco2/src/tb/teignmouth_hdr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=packets +then=raw_clip",
      "+test=contrast",
      "+test=saturation",
      "+test=frame_edges",
      "+test=power",
      "+test=resets",
      "+test=bist",
      "+test=extra_rows",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/teignmouth_hdr_165_eco2/src/model/hdr_model_pkg.sv",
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
