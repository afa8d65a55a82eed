--- a/tb/teignmouth_hdr_tb.sv
+++ b/tb/teignmouth_hdr_tb.sv
@@ -53,6 +53,17 @@
     bit [39:0] data;
   } pair_t;
 
+  // Pairs whose whole 5 x 6 window is flagged, so that no tap of either pixel has weight
+  typedef struct {
+    int dark;                             // no sample of the pair's quad saturated
+    int clipped;                          // some sample of its quad saturated
+    int dark_then_clipped;                // a dark pair with a clipped one to its right
+    int clipped_then_dark;
+    int centre_differs;                   // pixels whose own sample's saturation differs from the quad's
+    int edge_dark [4];                    // first row, last row, first pair, last pair
+    int edge_clipped [4];
+  } flagged_pairs_t;
+
   class frame_c;
     string name;
     int rows;
@@ -130,6 +141,10 @@
       linear = hdr_linearize(cfg, raw);
       return hdr_saturated(cfg, linear) | hdr_dark(cfg, linear);
     endfunction
+
+    static function bit saturated(hdr_config_t cfg, bit [11:0] raw);
+      return hdr_saturated(cfg, hdr_linearize(cfg, raw));
+    endfunction
   endclass
 
   // CLOCKS AND PINS
@@ -1198,6 +1213,108 @@
         end
     endfunction
 
+    // Uniform radiance through the programmed ratios, without noise
+    static function void paint_uniform(frame_c f, hdr_config_t cfg, longint radiance);
+      for (int row = 0; row < f.rows; row++)
+        for (int column = 0; column < HDR_COLUMNS; column++)
+          f.set(row, column, expose(radiance, cfg, row, column, 0));
+    endfunction
+
+    // Clipped lamps over mid-level texture, most with a soft rim, and a dark region below NOISE_LEVEL
+    // with a hard-edged lamp inside it. Lamps touch the first and last rows and the last column.
+    static function void paint_lamps(frame_c f, hdr_config_t cfg);
+      int centre_row [5] = '{3, 0, 7, 4, 4};
+      int centre_column [5] = '{300, 900, 1500, 1200, 2040};
+      int width [5] = '{30, 12, 20, 24, 16};
+      int height [5] = '{3, 3, 4, 3, 6};
+      bit rim [5] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b1};
+      for (int row = 0; row < f.rows; row++)
+        for (int column = 0; column < HDR_COLUMNS; column++) begin
+          int value;
+          value = random_range(300, 3000);
+          if (column >= 1100 && column < 1300)
+            value = random_range(0, int'(cfg.noise_level) - 1);
+          for (int i = 0; i < 5; i++) begin
+            real x;
+            real y;
+            real distance;
+            x = real'(column - centre_column[i]) / real'(width[i]);
+            y = real'(row - centre_row[i]) / real'(height[i]);
+            distance = x * x + y * y;
+            if (distance <= 1.0)
+              value = 4095;
+            else if (rim[i] && distance < 4.0 && $rtoi(4095.0 / distance) > value)
+              value = $rtoi(4095.0 / distance);
+          end
+          f.set(row, column, value);
+        end
+    endfunction
+
+    // Every sample clipped or dark, by a mask of saturated positions for each quad. Along a quad row the
+    // first quarter alternates dark and clipped pairs, the second has runs of one to four pairs with
+    // single saturated positions among the clipped ones, and the rest takes random masks. The phase
+    // changes from one quad row to the next.
+    static function void paint_flagged_pairs(frame_c f, hdr_config_t cfg);
+      int mask [];
+      int single [6] = '{1, 2, 4, 8, 15, 6};
+      mask = new[(f.rows / 2) * HDR_PAIRS];
+      for (int q = 0; q < f.rows / 2; q++) begin
+        int run;
+        int used;
+        bit clipped;
+        run = 0;
+        used = q;
+        clipped = q % 2 == 1;
+        for (int k = 0; k < HDR_PAIRS; k++) begin
+          int value;
+          if (k < HDR_PAIRS / 4)
+            value = (k + q) % 2 == 1 ? 15 : 0;
+          else if (k < HDR_PAIRS / 2) begin
+            if (run == 0) begin
+              clipped = !clipped;
+              run = random_range(1, 4);
+            end
+            run--;
+            value = 0;
+            if (clipped) begin
+              value = single[used % 6];
+              used++;
+            end
+          end
+          else
+            value = random_word() % 2 == 0 ? 0 : random_range(1, 15);
+          mask[q * HDR_PAIRS + k] = value;
+        end
+      end
+      for (int row = 0; row < f.rows; row++)
+        for (int column = 0; column < HDR_COLUMNS; column++)
+          if (mask[(row / 2) * HDR_PAIRS + column / 2][position(row, column)])
+            f.set(row, column, 4095);
+          else
+            f.set(row, column, random_range(0, int'(cfg.noise_level) - 1));
+    endfunction
+
+    // Dark and clipped quads in a checkerboard along every frame edge (four rows at the top and the
+    // bottom, four pairs at the left and the right), each clipped quad with a random mask of saturated
+    // positions, and texture inside.
+    static function void paint_flagged_borders(frame_c f, hdr_config_t cfg);
+      int mask [];
+      mask = new[(f.rows / 2) * HDR_PAIRS];
+      foreach (mask[i])
+        mask[i] = (i / HDR_PAIRS + i % HDR_PAIRS) % 2 == 0 ? 0 : random_range(1, 15);
+      for (int row = 0; row < f.rows; row++)
+        for (int column = 0; column < HDR_COLUMNS; column++) begin
+          bit border;
+          border = row < 4 || row >= f.rows - 4 || column < 8 || column >= HDR_COLUMNS - 8;
+          if (!border)
+            f.set(row, column, random_range(300, 3000));
+          else if (mask[(row / 2) * HDR_PAIRS + column / 2][position(row, column)])
+            f.set(row, column, 4095);
+          else
+            f.set(row, column, random_range(0, int'(cfg.noise_level) - 1));
+        end
+    endfunction
+
     // STIMULUS COVERAGE
     // Pixels where every unflagged tap took the minimum weight, and pixels with no unflagged tap.
     static task count_weight_cases(frame_c f, int first_row, int last_row, int first_column, int last_column,
@@ -1229,6 +1346,78 @@
       return count;
     endfunction
 
+    static function flagged_pairs_t count_flagged_pairs(frame_c f);
+      flagged_pairs_t counts;
+      bit [1:0] sample [];                // {saturated, flagged}
+      byte state [];                      // 0 some tap unflagged, 1 dark quad, 2 clipped quad
+      counts.dark = 0;
+      counts.clipped = 0;
+      counts.dark_then_clipped = 0;
+      counts.clipped_then_dark = 0;
+      counts.centre_differs = 0;
+      for (int side = 0; side < 4; side++) begin
+        counts.edge_dark[side] = 0;
+        counts.edge_clipped[side] = 0;
+      end
+      sample = new[f.rows * HDR_COLUMNS];
+      foreach (f.raw[i])
+        sample[i] = {model_calls::saturated(f.cfg, f.raw[i]), model_calls::flagged(f.cfg, f.raw[i])};
+
+      state = new[f.rows * HDR_PAIRS];
+      for (int row = 0; row < f.rows; row++)
+        for (int k = 0; k < HDR_PAIRS; k++) begin
+          bit all_flagged;
+          bit quad_saturated;
+          bit [3:0] at_edge;
+          all_flagged = 1'b1;
+          for (int r = -2; r <= 2; r++)
+            for (int x = -2; x <= 3; x++)
+              all_flagged &= sample[hdr_mirror_index(row + r, f.rows) * HDR_COLUMNS
+                                    + hdr_mirror_index(2 * k + x, HDR_COLUMNS)][0];
+          quad_saturated = 1'b0;
+          for (int p = 0; p < 4; p++)
+            quad_saturated |= sample[(row / 2 * 2 + p / 2) * HDR_COLUMNS + 2 * k + p % 2][1];
+          state[row * HDR_PAIRS + k] = !all_flagged ? 0 : quad_saturated ? 2 : 1;
+          if (!all_flagged)
+            continue;
+          if (quad_saturated)
+            counts.clipped++;
+          else
+            counts.dark++;
+          for (int pixel = 0; pixel < 2; pixel++)
+            if (sample[row * HDR_COLUMNS + 2 * k + pixel][1] != quad_saturated)
+              counts.centre_differs++;
+          at_edge = {k == HDR_PAIRS - 1, k == 0, row == f.rows - 1, row == 0};
+          for (int side = 0; side < 4; side++)
+            if (at_edge[side] && quad_saturated)
+              counts.edge_clipped[side]++;
+            else if (at_edge[side])
+              counts.edge_dark[side]++;
+        end
+
+      for (int row = 0; row < f.rows; row++)
+        for (int k = 0; k < HDR_PAIRS - 1; k++) begin
+          byte left;
+          byte right;
+          left = state[row * HDR_PAIRS + k];
+          right = state[row * HDR_PAIRS + k + 1];
+          if (left == 1 && right == 2)
+            counts.dark_then_clipped++;
+          if (left == 2 && right == 1)
+            counts.clipped_then_dark++;
+        end
+      return counts;
+    endfunction
+
+    static function void show_flagged_pairs(string what, flagged_pairs_t counts);
+      $display("%s: %0d dark and %0d clipped pairs with every tap flagged, %0d dark-clipped and %0d clipped-dark neighbours, %0d centre samples unlike their quad",
+               what, counts.dark, counts.clipped, counts.dark_then_clipped, counts.clipped_then_dark,
+               counts.centre_differs);
+      $display("%s: dark/clipped at the first row %0d/%0d, last row %0d/%0d, first pair %0d/%0d, last pair %0d/%0d",
+               what, counts.edge_dark[0], counts.edge_clipped[0], counts.edge_dark[1], counts.edge_clipped[1],
+               counts.edge_dark[2], counts.edge_clipped[2], counts.edge_dark[3], counts.edge_clipped[3]);
+    endfunction
+
     static task count_outputs_above(frame_c f, int limit, output int count);
       hdr_out_frame_t out;
       model_calls::frame(f.cfg, f.raw, out);
@@ -1416,6 +1605,7 @@
       int unused;
       int split;
       int high;
+      flagged_pairs_t flagged;
       cfg = make_config(1, 4, 16, 64, 4000, 40, 200, 8, 12);
       send_config(cfg);
       power_up("wake");
@@ -1443,12 +1633,48 @@
       $display("full scale: %0d outputs above 0xDFFFF and below 0xFFFFF", high);
       if (high < 1000)
         bench_fail("full-scale picture gives too few outputs near full scale");
+
+      // Ratios far apart: a uniform radiance of 16,200 clips positions 0 and 1 and leaves 2 and 3 in the
+      // noise floor, so every tap is flagged and both rows of every quad give full scale.
+      cfg = make_config(1, 4, 64, 255, 4000, 256, 16, 64, 8);
+      send_config(cfg);
+      f = new("mixed_quad", 8, MIN_PERIOD, MODE_HDR);
+      paint_uniform(f, cfg, 16200);
+      drive_frame(f, 3);
+      check_frame(f);
+      flagged = count_flagged_pairs(f);
+      show_flagged_pairs("mixed quad", flagged);
+      if (flagged.clipped != f.rows * HDR_PAIRS || flagged.centre_differs != f.rows * HDR_COLUMNS / 2)
+        bench_fail("mixed-quad picture is not flagged throughout with dark odd rows");
+
+      // Reset ratios with a noise floor
+      cfg = make_config(1, 1, 1, 1, 4095, 96, 16, 64, 8);
+      send_config(cfg);
+      f = new("lamps", 8, MIN_PERIOD, MODE_HDR);
+      paint_lamps(f, cfg);
+      drive_frame(f, 3);
+      check_frame(f);
+      flagged = count_flagged_pairs(f);
+      show_flagged_pairs("lamps", flagged);
+      if (flagged.dark == 0 || flagged.clipped == 0 || flagged.centre_differs == 0)
+        bench_fail("lamp picture misses a clipped, a dark or a mixed quad with every tap flagged");
+
+      f = new("flagged_pairs", 8, MIN_PERIOD, MODE_HDR);
+      paint_flagged_pairs(f, cfg);
+      drive_frame(f, 3);
+      check_frame(f);
+      flagged = count_flagged_pairs(f);
+      show_flagged_pairs("flagged pairs", flagged);
+      if (flagged.dark_then_clipped == 0 || flagged.clipped_then_dark == 0 || flagged.centre_differs == 0)
+        bench_fail("flagged-pair picture misses a dark pair beside a clipped one in either order");
     endtask
 
     static task test_frame_edges();
       frame_c first;
       frame_c second;
+      frame_c third;
       hdr_config_t cfg;
+      flagged_pairs_t flagged;
       cfg = make_config(2, 3, 5, 7, 4050, 20, 32, 40, 5);
       set_knees(cfg, 16, 1500, 1500, 12, 3000, 2625, 24, 3900, 4000, 4);
       send_config(cfg);
@@ -1465,6 +1691,20 @@
       paint_borders(second);
       drive_frame(second, 4);
       check_frame(second);
+
+      // Raw 4095 linearizes to 4048 through the third knee, so SAT_LEVEL comes down to 4000
+      send_packet(HDR_ADDR_SAT_LEVEL, 16'd4000);
+      send_packet(HDR_ADDR_NOISE_LEVEL, 16'd200);
+      send_packet(HDR_ADDR_FRAME_ROWS, 16'd12);
+      third = new("flagged_borders", 12, MIN_PERIOD, MODE_HDR);
+      paint_flagged_borders(third, programmed);
+      drive_frame(third, 3);
+      check_frame(third);
+      flagged = count_flagged_pairs(third);
+      show_flagged_pairs("flagged borders", flagged);
+      for (int side = 0; side < 4; side++)
+        if (flagged.edge_dark[side] == 0 || flagged.edge_clipped[side] == 0)
+          bench_fail($sformatf("flagged-border picture misses a dark or a clipped quad at edge %0d", side));
     endtask
 
     static task test_power();
