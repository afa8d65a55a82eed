--- a/model/hdr_model_pkg.sv
+++ b/model/hdr_model_pkg.sv
@@ -26,6 +26,7 @@
   localparam bit [7:0] HDR_ADDR_KERNEL_SCALE = 8'h10;
   localparam bit [7:0] HDR_ADDR_REGULARIZER = 8'h11;
   localparam bit [7:0] HDR_ADDR_FRAME_ROWS = 8'h12;
+  localparam bit [7:0] HDR_ADDR_RAW_CLIP_OFF = 8'h13;
 
   // TYPES
   typedef struct packed {
@@ -38,6 +39,7 @@
     bit [7:0] kernel_scale;
     bit [15:0] regularizer;
     bit [11:0] frame_rows;        // as written, before rounding and clamping
+    bit raw_clip_off;             // 1: a full-scale sample follows its segment
   } hdr_config_t;
 
   typedef struct packed {
@@ -97,7 +99,8 @@
     slope: {8'd16, 8'd16, 8'd16, 8'd16},
     kernel_scale: 8'd16,
     regularizer: 16'd64,
-    frame_rows: 12'd2048
+    frame_rows: 12'd2048,
+    raw_clip_off: 1'b0
   };
 
   // TABLES
@@ -208,6 +211,7 @@
       HDR_ADDR_KERNEL_SCALE: next.kernel_scale = data[7:0];
       HDR_ADDR_REGULARIZER: next.regularizer = data;
       HDR_ADDR_FRAME_ROWS: next.frame_rows = data[11:0];
+      HDR_ADDR_RAW_CLIP_OFF: next.raw_clip_off = data[0];
       default: ;
     endcase
     return next;
@@ -234,10 +238,14 @@
     return 2 * (row % 2) + (column % 2);
   endfunction
 
+  // A full-scale sample linearizes to 4095 whatever its segment, and so is saturated, unless
+  // RAW_CLIP_OFF is set
   function automatic bit [11:0] hdr_linearize(hdr_config_t cfg, bit [11:0] raw);
     longint knee;
     longint base;
     longint slope;
+    if (raw == 12'hFFF && !cfg.raw_clip_off)
+      return 12'hFFF;
     knee = 0;
     base = 0;
     slope = longint'(cfg.slope[0]);
