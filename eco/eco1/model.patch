--- a/model/hdr_model_pkg.sv
+++ b/model/hdr_model_pkg.sv
@@ -69,6 +69,7 @@
     bit dark;
     bit flag;
     bit [19:0] quad_value;
+    bit quad_saturated;
     bit [11:0] level;
     bit signed [12:0] gx;
     bit signed [12:0] gy;
@@ -409,13 +410,18 @@
     return 20'(hdr_sat_u(20, (num * r1) >>> (16 + lead)));
   endfunction
 
-  function automatic bit [19:0] hdr_pixel_output(longint num, int den, bit [19:0] centre);
-    return (den == 0) ? centre : hdr_divide(num, den);
+  // A pixel with every tap flagged takes the value of its own quad for n = 0, so both rows of a quad agree
+  function automatic bit [19:0] hdr_pixel_output(longint num, int den, bit quad_saturated);
+    if (den == 0)
+      return quad_saturated ? 20'hFFFFF : 20'h0;
+    return hdr_divide(num, den);
   endfunction
 
-  // Regression of one pair from its 5 x 6 window (row index 0 is row c-2, column index 0 is column 2k-2)
+  // Regression of one pair from its 5 x 6 window (row index 0 is row c-2, column index 0 is column 2k-2).
+  // Both pixels of the pair lie in quad (c/2, k), whose saturation comes as one bit.
   function automatic bit [39:0] hdr_regression_pair(hdr_steering_t steering, bit [4:0][5:0][19:0] sample,
-                                                    bit [4:0][5:0] flag, int taps = HDR_TAPS);
+                                                    bit [4:0][5:0] flag, bit quad_saturated,
+                                                    int taps = HDR_TAPS);
     int count;
     int dx [HDR_MAX_TAPS];
     int dy [HDR_MAX_TAPS];
@@ -436,7 +442,7 @@
         num += longint'(weight) * longint'(sample[row][column]);
         den += weight;
       end
-      result[pixel] = hdr_pixel_output(num, den, sample[2][2 + pixel]);
+      result[pixel] = hdr_pixel_output(num, den, quad_saturated);
     end
     return result;
   endfunction
@@ -462,6 +468,7 @@
     bit [11:0] linear_table [4096];
     bit [21:0] sample [];                             // {saturated, flag, scaled}
     bit [11:0] level [];
+    bit quad_any_saturated [];
     hdr_tensor_t tensor [];
     hdr_steering_t steering [];
     bit [21:0] window [5][HDR_COLUMNS + 4];
@@ -494,6 +501,7 @@
 
     // QUAD LEVELS
     level = new[quad_rows * HDR_PAIRS];
+    quad_any_saturated = new[quad_rows * HDR_PAIRS];
     for (int q = 0; q < quad_rows; q++)
       for (int k = 0; k < HDR_PAIRS; k++) begin
         bit [3:0][19:0] quad_scaled;
@@ -507,6 +515,7 @@
           quad_saturated[p] = word[21];
         end
         level[q * HDR_PAIRS + k] = hdr_log2q(hdr_quad_value(quad_scaled, quad_flag, quad_saturated));
+        quad_any_saturated[q * HDR_PAIRS + k] = quad_saturated != 4'b0;
       end
 
     // TENSORS
@@ -566,7 +575,6 @@
         int pair;
         bit [63:0] num;
         bit [31:0] den;
-        bit [21:0] centre;
         pair = column >> 1;
         num = 0;
         den = 0;
@@ -580,8 +588,8 @@
             den += 32'(lane);
           end
         end
-        centre = window[2][column + 2];
-        out[row * HDR_COLUMNS + column] = hdr_pixel_output(longint'(num), int'(den), centre[19:0]);
+        out[row * HDR_COLUMNS + column] = hdr_pixel_output(longint'(num), int'(den),
+                                                           quad_any_saturated[(row / 2) * HDR_PAIRS + pair]);
       end
     end
   endfunction
@@ -636,6 +644,17 @@
     return hdr_quad_value(quad_scaled, quad_flag, quad_saturated);
   endfunction
 
+  // A pixel's own quad lies inside the frame, so it needs no clamp
+  function automatic bit hdr_quad_saturated_at(hdr_config_t cfg, hdr_raw_frame_t raw, int rows, int q, int k);
+    bit [3:0] quad_saturated;
+    for (int p = 0; p < 4; p++) begin
+      bit [19:0] scaled;
+      bit flag;
+      hdr_sample_at(cfg, raw, rows, 2 * q + p / 2, 2 * k + p % 2, scaled, flag, quad_saturated[p]);
+    end
+    return quad_saturated != 4'b0;
+  endfunction
+
   function automatic int hdr_level_at(hdr_config_t cfg, hdr_raw_frame_t raw, int rows, int q, int k);
     return int'(hdr_log2q(hdr_quad_value_at(cfg, raw, rows, q, k)));
   endfunction
@@ -686,6 +705,7 @@
 
     // QUAD OF THE PIXEL
     trace.quad_value = hdr_quad_value_at(cfg, raw, rows, q, k);
+    trace.quad_saturated = hdr_quad_saturated_at(cfg, raw, rows, q, k);
     trace.level = hdr_log2q(trace.quad_value);
     trace.tensor = hdr_tensor_at(cfg, raw, rows, q, k, gx, gy);
     trace.gx = 13'(gx);
@@ -731,15 +751,15 @@
     end
     trace.num = 33'(num);
     trace.den = 13'(den);
-    trace.result = hdr_pixel_output(num, den, trace.scaled);
+    trace.result = hdr_pixel_output(num, den, trace.quad_saturated);
     return trace;
   endfunction
 
   function automatic string hdr_trace_string(hdr_trace_t trace);
     string text;
-    text = $sformatf("raw %0d lin %0d s %0d sat %0d dark %0d | quad v %0d L %0d gx %0d gy %0d",
+    text = $sformatf("raw %0d lin %0d s %0d sat %0d dark %0d | quad v %0d sat %0d L %0d gx %0d gy %0d",
                      trace.raw, trace.linear, trace.scaled, trace.saturated, trace.dark,
-                     trace.quad_value, trace.level, trace.gx, trace.gy);
+                     trace.quad_value, trace.quad_saturated, trace.level, trace.gx, trace.gy);
     text = {text, $sformatf(" | T %0d %0d %0d | J %0d %0d %0d | d %0d i %0d j %0d | C %0d %0d %0d",
                             trace.tensor.t11, trace.tensor.t12, trace.tensor.t22,
                             trace.smoothed.j11, trace.smoothed.j12, trace.smoothed.j22,
