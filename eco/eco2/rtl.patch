--- a/rtl/hdr_aon.sv
+++ b/rtl/hdr_aon.sv
@@ -47,6 +47,7 @@
     output logic [7:0]  core_cfg_kernel_scale,
     output logic [15:0] core_cfg_regularizer,
     output logic [11:0] core_cfg_frame_rows,
+    output logic        core_cfg_clip_enable,
     output logic        core_bist_go,
 
     // From the switched domain, all through the output clamps
@@ -117,6 +118,8 @@
     logic [7:0]  cfg_kernel_scale;
     logic [15:0] cfg_regularizer;
     logic [11:0] cfg_frame_rows;
+    logic        cfg_raw_clip_off;
+    logic        clip_enable;
 
     logic [7:0]  scan_out_clamped;
     logic        bist_busy_clamped;
@@ -276,9 +279,12 @@
         .slope         (cfg_slope),
         .kernel_scale  (cfg_kernel_scale),
         .regularizer   (cfg_regularizer),
-        .frame_rows    (cfg_frame_rows)
+        .frame_rows    (cfg_frame_rows),
+        .raw_clip_off  (cfg_raw_clip_off)
     );
 
+    assign clip_enable = ~cfg_raw_clip_off;
+
     // FRAME CONTROL
     hdr_frame_ctrl u_frame_ctrl (
         .clk          (pix_clk),
@@ -330,6 +336,16 @@
                     core_cfg_slope, core_cfg_kernel_scale, core_cfg_regularizer, core_cfg_frame_rows})
     );
 
+    // The full-scale clip enable has an input gate of its own, so that the
+    // gates of release 2.3 keep their bit order.
+    hdr_iso_clamp #(
+        .WIDTH (1)
+    ) u_clip_gate (
+        .data_in  (clip_enable),
+        .enable   (input_gate_enable),
+        .data_out (core_cfg_clip_enable)
+    );
+
     // OUTPUT CLAMPS
     hdr_iso_clamp #(
         .WIDTH (OUT_WIDTH)
--- a/rtl/hdr_config.sv
+++ b/rtl/hdr_config.sv
@@ -17,7 +17,8 @@
     output logic [31:0] slope,
     output logic [7:0]  kernel_scale,
     output logic [15:0] regularizer,
-    output logic [11:0] frame_rows
+    output logic [11:0] frame_rows,
+    output logic        raw_clip_off
 );
 
     localparam logic [11:0] MIN_ROWS = 12'd8;
@@ -32,6 +33,7 @@
     logic [7:0]       kernel_scale_programmed;
     logic [15:0]      regularizer_programmed;
     logic [11:0]      frame_rows_programmed;
+    logic             raw_clip_off_programmed;
 
     logic [11:0]      even_rows;
     logic [11:0]      legal_rows;
@@ -80,6 +82,7 @@
             kernel_scale_programmed <= 8'd16;
             regularizer_programmed <= 16'd64;
             frame_rows_programmed <= 12'd2048;
+            raw_clip_off_programmed <= 1'b0;
         end else begin
             case (write_address)
                 8'h00: ratio_programmed[0] <= write_data[7:0];
@@ -101,6 +104,7 @@
                 8'h10: kernel_scale_programmed <= write_data[7:0];
                 8'h11: regularizer_programmed <= write_data;
                 8'h12: frame_rows_programmed <= legal_rows;
+                8'h13: raw_clip_off_programmed <= write_data[0];
                 default: ;
             endcase
         end
@@ -118,6 +122,7 @@
             kernel_scale <= 8'd16;
             regularizer <= 16'd64;
             frame_rows <= 12'd2048;
+            raw_clip_off <= 1'b0;
         end else begin
             ratio <= ratio_programmed;
             sat_level <= sat_level_programmed;
@@ -128,6 +133,7 @@
             kernel_scale <= kernel_scale_programmed;
             regularizer <= regularizer_programmed;
             frame_rows <= frame_rows_programmed;
+            raw_clip_off <= raw_clip_off_programmed;
         end
     end
 
--- a/rtl/hdr_core.sv
+++ b/rtl/hdr_core.sv
@@ -20,6 +20,7 @@
     input  logic [35:0] cfg_knee,
     input  logic [35:0] cfg_base,
     input  logic [31:0] cfg_slope,
+    input  logic        cfg_clip_enable,
     input  logic [7:0]  cfg_kernel_scale,
     input  logic [15:0] cfg_regularizer,
     input  logic [11:0] cfg_frame_rows,
@@ -72,6 +73,7 @@
         .cfg_knee    (cfg_knee),
         .cfg_base    (cfg_base),
         .cfg_slope   (cfg_slope),
+        .cfg_clip_enable (cfg_clip_enable),
         .pair_valid  (pair_valid),
         .pair_sof    (pair_sof),
         .pair_eol    (pair_eol),
--- a/rtl/hdr_input_stage.sv
+++ b/rtl/hdr_input_stage.sv
@@ -11,6 +11,7 @@
     input  logic [35:0] cfg_knee,       // {KNEE3, KNEE2, KNEE1}
     input  logic [35:0] cfg_base,       // {BASE3, BASE2, BASE1}
     input  logic [31:0] cfg_slope,      // {SLOPE3, SLOPE2, SLOPE1, SLOPE0}
+    input  logic        cfg_clip_enable, // RAW_CLIP_OFF inverted
 
     output logic        pair_valid,     // register 2
     output logic        pair_sof,
@@ -50,6 +51,7 @@
         logic [1:0]       segment;
         logic [19:0]      product;
         logic [16:0]      sum;
+        logic             clip;
 
         assign sample = raw_pair[12*pixel +: 12];
 
@@ -83,9 +85,14 @@
             end
         end
 
+        // FULL-SCALE CLIP
+        // A full-scale sample sets the top bits of offset and slope, so the
+        // product alone passes 4095 and the saturation below gives 4095.
+        assign clip = (&sample) & cfg_clip_enable;
+
         always_ff @(posedge clk) begin
-            offset[pixel] <= segment_offset;
-            slope[pixel] <= cfg_slope[8*segment +: 8];
+            offset[pixel] <= segment_offset | {clip, 11'd0};
+            slope[pixel] <= cfg_slope[8*segment +: 8] | {clip, 7'd0};
             base[pixel] <= segment_base;
         end
 
--- a/rtl/teignmouth_hdr.sv
+++ b/rtl/teignmouth_hdr.sv
@@ -47,6 +47,7 @@
     logic [35:0] core_cfg_knee;
     logic [35:0] core_cfg_base;
     logic [31:0] core_cfg_slope;
+    logic        core_cfg_clip_enable;
     logic [7:0]  core_cfg_kernel_scale;
     logic [15:0] core_cfg_regularizer;
     logic [11:0] core_cfg_frame_rows;
@@ -98,6 +99,7 @@
         .core_cfg_knee         (core_cfg_knee),
         .core_cfg_base         (core_cfg_base),
         .core_cfg_slope        (core_cfg_slope),
+        .core_cfg_clip_enable  (core_cfg_clip_enable),
         .core_cfg_kernel_scale (core_cfg_kernel_scale),
         .core_cfg_regularizer  (core_cfg_regularizer),
         .core_cfg_frame_rows   (core_cfg_frame_rows),
@@ -132,6 +134,7 @@
         .cfg_knee         (core_cfg_knee),
         .cfg_base         (core_cfg_base),
         .cfg_slope        (core_cfg_slope),
+        .cfg_clip_enable  (core_cfg_clip_enable),
         .cfg_kernel_scale (core_cfg_kernel_scale),
         .cfg_regularizer  (core_cfg_regularizer),
         .cfg_frame_rows   (core_cfg_frame_rows),
