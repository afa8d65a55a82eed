--- a/rtl/hdr_core.sv
+++ b/rtl/hdr_core.sv
@@ -138,6 +138,7 @@
     logic                    window_eol;
     logic [4:0][5:0][19:0]   window_sample;
     logic [4:0][5:0]         window_flag;
+    logic                    window_quad_saturated;
 
     hdr_window u_window (
         .clk               (clk),
@@ -175,6 +176,7 @@
         .window_eol        (window_eol),
         .sample            (window_sample),
         .flag              (window_flag),
+        .quad_saturated_pair (window_quad_saturated),
         .frame_done        (frame_done)
     );
 
@@ -253,6 +255,7 @@
         .c22         (c22),
         .sample      (window_sample),
         .flag        (window_flag),
+        .quad_saturated (window_quad_saturated),
         .out_valid   (out_valid),
         .out_sof     (out_sof),
         .out_eol     (out_eol),
--- a/rtl/hdr_regression.sv
+++ b/rtl/hdr_regression.sv
@@ -13,6 +13,7 @@
     input  logic        [11:0]     c22,
     input  logic [4:0][5:0][19:0]  sample,    // [row][column], row 0 is c-2, column 0 is 2k-2
     input  logic [4:0][5:0]        flag,
+    input  logic                   quad_saturated,   // of the centre pair of sample
     output logic                   out_valid,
     output logic                   out_sof,
     output logic                   out_eol,
@@ -109,6 +110,18 @@
         c22_1 <= c22;
     end
 
+    // QUAD SATURATION
+    // The saturation bit of the centre pair's quad takes the registers of
+    // the samples, so that it meets sample_2 of its own pair.
+    logic [1:0] all_flagged;
+    logic       quad_saturated_1;
+    logic       quad_saturated_2;
+
+    always_ff @(posedge lane_clk) begin
+        quad_saturated_1 <= quad_saturated;
+        quad_saturated_2 <= quad_saturated_1;
+    end
+
     // SAMPLE PIPELINE
     // Samples that no tap reads have no registers. Each used sample keeps
     // its registers in its own generate block, so that every register is a
@@ -119,6 +132,10 @@
     for (genvar row = 0; row < 5; row++) begin : g_row
         for (genvar column = 0; column < 6; column++) begin : g_column
             if (sample_used(row, column)) begin : g_used
+                // Columns 2 and 3 of row 2 are the centre samples of
+                // pixels 0 and 1.
+                localparam bit CENTRE = (row == 2) && (column == 2 || column == 3);
+
                 logic [19:0] sample_1;
                 logic [19:0] sample_2;
                 logic [19:0] sample_3;
@@ -128,7 +145,11 @@
                 always_ff @(posedge lane_clk) begin
                     sample_1 <= sample[row][column];
                     sample_2 <= sample_1;
-                    sample_3 <= sample_2;
+                    if (CENTRE && all_flagged[column % 2]) begin
+                        sample_3 <= {20{quad_saturated_2}};
+                    end else begin
+                        sample_3 <= sample_2;
+                    end
                     flag_1 <= flag[row][column];
                     flag_2 <= flag_1;
                 end
@@ -145,8 +166,10 @@
     // LANES
     // With every tap of a pixel flagged both sums are zero, so the centre
     // lane then passes its sample with weight one into the product sum, and
-    // the divider returns that sum as the substitute value.
-    logic [1:0]                  all_flagged;
+    // the divider returns that sum as the substitute value. That sample is
+    // then all ones when a sample of the pixel's quad is saturated and zero
+    // otherwise. A neighbour pixel's tap that reads the same register is
+    // flagged too, so it weighs it by zero.
     logic [1:0]                  pass_3;
     logic [1:0][TAPS-1:0][7:0]   weight_3;
     logic [1:0][TAPS-1:0][27:0]  product_4;
--- a/rtl/hdr_window.sv
+++ b/rtl/hdr_window.sv
@@ -43,6 +43,7 @@
     output logic                   window_eol,
     output logic [4:0][5:0][19:0]  sample,             // [row][column], row 0 is c-2, column 0 is 2k-2
     output logic [4:0][5:0]        flag,
+    output logic                   quad_saturated_pair, // beside the centre samples of register 22
     output logic                   frame_done
 );
 
@@ -175,6 +176,7 @@
     // left edge columns -2 and -1 stand for columns 2 and 1, and at its
     // right edge columns 2048 and 2049 for 2046 and 2045.
     window_sample_t [4:0][1:0] entering;
+    logic [4:0][1:0]           entering_saturated;
     window_sample_t [4:0][1:0] newest;
     window_sample_t [4:0][1:0] middle;
     window_sample_t [4:0][1:0] oldest;
@@ -194,6 +196,7 @@
                 entry = expose(delayed_pair[SAMPLE_DELAY-1][j][12*column +: 12], ratio_copy[8*position +: 8]);
                 entering[j][column].flag = entry.flag;
                 entering[j][column].scaled = entry.scaled;
+                entering_saturated[j][column] = entry.saturated;
             end
         end
     end
@@ -214,6 +217,26 @@
         end
     end
 
+    // QUAD SATURATION
+    // One bit per pair: any of the four samples of the pair's quad is
+    // saturated. Row c shares its quad with row c+1 when c is even and
+    // with row c-1 when it is odd. The bit enters beside the samples and
+    // takes the two registers of the centre row's samples, so that it
+    // leaves register 22 with the centre pair. It is a register of its own,
+    // outside the sample records.
+    logic quad_saturated_entering;
+    logic quad_saturated_newest;
+    logic quad_saturated_middle;
+
+    assign quad_saturated_entering = (|entering_saturated[2]) | (odd_row[4] ? (|entering_saturated[1]) : (|entering_saturated[3]));
+
+    always_ff @(posedge clk) begin
+        quad_saturated_newest <= quad_saturated_entering;
+        quad_saturated_middle <= quad_saturated_newest;
+    end
+
+    assign quad_saturated_pair = quad_saturated_middle;
+
     always_comb begin
         for (int j = 0; j < 5; j++) begin
             for (int column = 0; column < 2; column++) begin
