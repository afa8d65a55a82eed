--- a/tb/teignmouth_hdr_tb.sv
+++ b/tb/teignmouth_hdr_tb.sv
@@ -1058,6 +1058,38 @@
       return cfg;
     endfunction
 
+    // Curves whose top segment takes raw 4095 below SAT_LEVEL, each with every raw value from 300 to
+    // 4094 unsaturated and above NOISE_LEVEL unless noted
+    static function hdr_config_t clip_curve(int index);
+      hdr_config_t cfg;
+      cfg = make_config(1, 3, 7, 15, 3500, 20, 24, 64, 8);
+      case (index)
+        // Raw 4095 gives 3173 in segment 3
+        0: set_knees(cfg, 16, 2000, 2000, 12, 3000, 2750, 8, 3600, 3050, 4);
+
+        // KNEE3 at full scale: raw 4095 alone is in segment 3 and gives BASE3 (900), raw 4094 gives 3496
+        1: begin
+          cfg.sat_level = 12'd3600;
+          set_knees(cfg, 16, 1500, 1500, 16, 2500, 2500, 10, 4095, 900, 200);
+        end
+
+        // Flat top segment from raw 3000 at 2900, one below SAT_LEVEL
+        2: begin
+          cfg.sat_level = 12'd2901;
+          set_knees(cfg, 16, 1000, 1000, 16, 2000, 2000, 14, 3000, 2900, 0);
+        end
+
+        // Raw 3800 and above fall below NOISE_LEVEL (raw 4095 gives 18), so full scale is dark by its
+        // segment and saturated by the rule
+        default: begin
+          cfg.sat_level = 12'd4000;
+          cfg.noise_level = 12'd40;
+          set_knees(cfg, 16, 4095, 4095, 16, 4095, 4095, 16, 3800, 0, 1);
+        end
+      endcase
+      return cfg;
+    endfunction
+
     // PICTURES
     static function int position(int row, int column);
       return 2 * (row % 2) + column % 2;
@@ -1315,6 +1347,40 @@
         end
     endfunction
 
+    // Full-scale samples at every position over mid-level texture: single ones, then samples one bit
+    // below full scale, pairs clipped in pixel 0, pixel 1 or both, a clipped patch, and bright samples
+    // near full scale with some clipped among them and beyond.
+    static function void paint_clip_cases(frame_c f);
+      for (int row = 0; row < f.rows; row++)
+        for (int column = 0; column < HDR_COLUMNS; column++) begin
+          int value;
+          value = random_range(300, 3000);
+          if (column < 256) begin
+            if (random_word() % 8 == 0)
+              value = 4095;
+          end
+          else if (column < 512) begin
+            if (random_word() % 4 == 0)
+              value = 4095 ^ (1 << random_range(0, 11));
+          end
+          else if (column < 768) begin
+            case ((column / 2 + row) % 4)
+              0: value = column % 2 == 0 ? 4095 : value;
+              1: value = column % 2 == 1 ? 4095 : value;
+              2: value = 4095;
+              default: ;
+            endcase
+          end
+          else if (column < 896)
+            value = 4095;
+          else if (column < 1024)
+            value = random_word() % 4 == 0 ? 4095 : random_range(3600, 4094);
+          else if (random_word() % 32 == 0)
+            value = 4095;
+          f.set(row, column, value);
+        end
+    endfunction
+
     // STIMULUS COVERAGE
     // Pixels where every unflagged tap took the minimum weight, and pixels with no unflagged tap.
     static task count_weight_cases(frame_c f, int first_row, int last_row, int first_column, int last_column,
@@ -1489,6 +1555,106 @@
         bench_fail("edge picture misses a steering limit");
     endtask
 
+    static function void count_full_scale(frame_c f, output int by_position [4]);
+      for (int p = 0; p < 4; p++)
+        by_position[p] = 0;
+      for (int row = 0; row < f.rows; row++)
+        for (int column = 0; column < HDR_COLUMNS; column++)
+          if (f.raw[row * HDR_COLUMNS + column] == 12'hFFF)
+            by_position[position(row, column)]++;
+    endfunction
+
+    // A bypass frame passes full-scale samples at every position unchanged
+    static function void check_bypass_full_scale(frame_c f);
+      int by_position [4];
+      count_full_scale(f, by_position);
+      $display("%s: raw 4095 at positions 0 to 3: %0d %0d %0d %0d", f.name, by_position[0], by_position[1],
+               by_position[2], by_position[3]);
+      for (int p = 0; p < 4; p++)
+        if (by_position[p] == 0)
+          bench_fail($sformatf("%s has no full-scale sample at position %0d", f.name, p));
+    endfunction
+
+    static function void expect_clip_off(frame_c f, bit value);
+      if (f.cfg.raw_clip_off != value)
+        bench_fail($sformatf("frame %s took RAW_CLIP_OFF %0d, the test expects %0d", f.name, f.cfg.raw_clip_off,
+                             value));
+    endfunction
+
+    // The frame must tell the two rules apart at every position, whichever of them it took: full-scale
+    // samples that the rule saturates and the curve alone does not, and output pixels on them that the
+    // rule changes. Pairs clipped in one pixel and in both, and every value one bit below full scale
+    // left unsaturated, must be there as well.
+    static task check_clip_cases(frame_c f);
+      hdr_config_t rule_on;
+      hdr_config_t rule_off;
+      hdr_out_frame_t out_on;
+      hdr_out_frame_t out_off;
+      int clipped [4];
+      int changed [4];
+      int near_full_scale [12];
+      int one_pixel;
+      int both_pixels;
+      int differ;
+      rule_on = f.cfg;
+      rule_on.raw_clip_off = 1'b0;
+      rule_off = f.cfg;
+      rule_off.raw_clip_off = 1'b1;
+      model_calls::frame(rule_on, f.raw, out_on);
+      model_calls::frame(rule_off, f.raw, out_off);
+      for (int p = 0; p < 4; p++) begin
+        clipped[p] = 0;
+        changed[p] = 0;
+      end
+      for (int b = 0; b < 12; b++)
+        near_full_scale[b] = 0;
+      differ = 0;
+      for (int row = 0; row < f.rows; row++)
+        for (int column = 0; column < HDR_COLUMNS; column++) begin
+          int i;
+          bit [11:0] raw;
+          i = row * HDR_COLUMNS + column;
+          raw = f.raw[i];
+          if (out_on[i] != out_off[i])
+            differ++;
+          if (raw == 12'hFFF && model_calls::saturated(rule_on, raw) && !model_calls::saturated(rule_off, raw)) begin
+            clipped[position(row, column)]++;
+            if (out_on[i] != out_off[i])
+              changed[position(row, column)]++;
+          end
+          for (int b = 0; b < 12; b++)
+            if (raw == (12'hFFF ^ (12'h1 << b)) && !model_calls::saturated(rule_on, raw))
+              near_full_scale[b]++;
+        end
+      one_pixel = 0;
+      both_pixels = 0;
+      for (int row = 0; row < f.rows; row++)
+        for (int k = 0; k < HDR_PAIRS; k++) begin
+          bit [23:0] pair;
+          pair = hdr_raw_pair(f.raw, row, k);
+          if ((pair[11:0] == 12'hFFF) != (pair[23:12] == 12'hFFF))
+            one_pixel++;
+          if (pair == 24'hFFFFFF)
+            both_pixels++;
+        end
+      $display("%s (RAW_CLIP_OFF %0d): raw 4095 saturated by the rule alone at positions 0 to 3: %0d %0d %0d %0d, output changed there: %0d %0d %0d %0d, %0d outputs differ in all",
+               f.name, f.cfg.raw_clip_off, clipped[0], clipped[1], clipped[2], clipped[3], changed[0], changed[1],
+               changed[2], changed[3], differ);
+      $display("%s: %0d pairs clipped in one pixel, %0d in both; one bit below full scale, bits 0 to 11: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
+               f.name, one_pixel, both_pixels, near_full_scale[0], near_full_scale[1], near_full_scale[2],
+               near_full_scale[3], near_full_scale[4], near_full_scale[5], near_full_scale[6], near_full_scale[7],
+               near_full_scale[8], near_full_scale[9], near_full_scale[10], near_full_scale[11]);
+      for (int p = 0; p < 4; p++)
+        if (clipped[p] == 0 || changed[p] == 0)
+          bench_fail($sformatf("%s: no full-scale sample at position %0d that the rule alone saturates and that changes the output",
+                               f.name, p));
+      for (int b = 0; b < 12; b++)
+        if (near_full_scale[b] == 0)
+          bench_fail($sformatf("%s: no unsaturated raw sample with only bit %0d low", f.name, b));
+      if (one_pixel == 0 || both_pixels == 0)
+        bench_fail($sformatf("%s: no pair clipped in one pixel or none in both", f.name));
+    endtask
+
     // TESTS
     static task test_workload();
       frame_c f;
@@ -2311,10 +2477,124 @@
       end
     endtask
 
+    // Full-scale rule and RAW_CLIP_OFF. The bit is 0 from reset, and is then set by a packet, cleared and
+    // set again in mid-frame, cleared on the clock ahead of a start of frame, set again before a
+    // power-down and returned to 0 by pix_rst_n. Packets to the unused addresses near 0x13 carry data
+    // bit 0 high. Every HDR frame must tell the two rules apart.
+    static task test_raw_clip();
+      frame_c f;
+      hdr_config_t cfg;
+      longint release_cycle;
+      bit [7:0] unused_address [10] = '{8'h14, 8'h15, 8'h17, 8'h1B, 8'h1F, 8'h33, 8'h53, 8'h93, 8'hF3, 8'hFF};
+      int rows;
+      rows = 8;
+      idle_junk = 1'b1;
+      cfg = clip_curve(0);
+      send_config(cfg);
+
+      // HDR off from reset
+      f = new("clip_bypass_from_reset", rows, MIN_PERIOD, MODE_BYPASS);
+      paint_clip_cases(f);
+      drive_frame(f, 3);
+      check_frame(f);
+      check_bypass_full_scale(f);
+
+      // Rule on from reset under each curve
+      power_up("wake");
+      for (int i = 0; i < 4; i++) begin
+        if (i > 0)
+          send_config(clip_curve(i));
+        f = new($sformatf("clip_curve_%0d", i), rows, MIN_PERIOD, MODE_HDR);
+        paint_clip_cases(f);
+        drive_frame(f, 3);
+        check_frame(f);
+        expect_clip_off(f, 1'b0);
+        check_clip_cases(f);
+      end
+
+      // Only data bit 0 counts
+      send_config(cfg);
+      send_packet(HDR_ADDR_RAW_CLIP_OFF, {15'(random_word()), 1'b1});
+      f = new("clip_off", rows, MIN_PERIOD, MODE_HDR);
+      paint_clip_cases(f);
+      drive_frame(f, 3);
+      check_frame(f);
+      expect_clip_off(f, 1'b1);
+      check_clip_cases(f);
+
+      // Cleared in row 1 and used from the next start of frame. Packets to the unused addresses and
+      // FRAME_ROWS 9 follow.
+      f = new("clip_off_cleared_in_frame", rows, MIN_PERIOD, MODE_HDR);
+      paint_clip_cases(f);
+      plan_packet(1, HDR_PAIRS + 10, HDR_ADDR_RAW_CLIP_OFF, 16'hFFFE);
+      foreach (unused_address[j])
+        plan_packet(3, HDR_PAIRS + 6 + 2 * j, unused_address[j], 16'hFFFF);
+      plan_packet(5, HDR_PAIRS + 6, HDR_ADDR_FRAME_ROWS, 16'd9);
+      drive_frame(f, 3);
+      check_frame(f);
+      expect_clip_off(f, 1'b1);
+      check_clip_cases(f);
+      if (programmed.raw_clip_off != 1'b0 || hdr_frame_rows(programmed) != rows)
+        bench_fail("bench set after the packets in frame clip_off_cleared_in_frame is not the expected one");
+
+      // Set in row 2 and again in blanking line 1, under the last output rows: the whole frame keeps
+      // the rule
+      f = new("clip_on_after_packet", rows, MIN_PERIOD, MODE_HDR);
+      paint_clip_cases(f);
+      plan_packet(2, HDR_PAIRS + 10, HDR_ADDR_RAW_CLIP_OFF, 16'h0001);
+      plan_packet(rows + 1, 10, HDR_ADDR_RAW_CLIP_OFF, 16'h0003);
+      drive_frame(f, 3);
+      check_frame(f);
+      expect_clip_off(f, 1'b0);
+      check_clip_cases(f);
+
+      // Cleared on the clock ahead of the start of frame, which counts for this frame. It is set again
+      // in blanking line 1, and the power-down follows under the last output rows.
+      f = new("clip_on_cleared_before_sof", rows, MIN_PERIOD, MODE_HDR);
+      paint_clip_cases(f);
+      plan_packet(-1, 0, HDR_ADDR_RAW_CLIP_OFF, 16'h8000);
+      plan_packet(rows + 1, 10, HDR_ADDR_RAW_CLIP_OFF, 16'h7FFF);
+      plan(rows + 1, 100, ACT_REQUEST, '0, 1'b0);
+      drive_frame(f, 3);
+      check_frame(f);
+      expect_clip_off(f, 1'b0);
+      check_clip_cases(f);
+      expect_drain_after_frame(f, "down after frame clip_on_cleared_before_sof");
+
+      // HDR off with the bit set, written twice more while the domain is down
+      f = new("clip_bypass_while_down", rows, MIN_PERIOD, MODE_BYPASS);
+      paint_clip_cases(f);
+      plan_packet(2, HDR_PAIRS + 4, HDR_ADDR_RAW_CLIP_OFF, 16'h0000);
+      plan_packet(3, HDR_PAIRS + 4, HDR_ADDR_RAW_CLIP_OFF, 16'h0001);
+      drive_frame(f, 3);
+      check_frame(f);
+      check_bypass_full_scale(f);
+
+      // Wake with no packets: the bit is still set
+      power_up("wake without reprogramming");
+      f = new("clip_off_after_wake", rows, MIN_PERIOD, MODE_HDR);
+      paint_clip_cases(f);
+      drive_frame(f, 3);
+      check_frame(f);
+      expect_clip_off(f, 1'b1);
+      check_clip_cases(f);
+
+      // pix_rst_n clears it with the rest of the set; the curve is sent again without it
+      pix_reset_pulse(release_cycle);
+      send_config(cfg);
+      f = new("clip_on_after_pix_reset", rows, MIN_PERIOD, MODE_HDR);
+      paint_clip_cases(f);
+      drive_frame(f, 3);
+      check_frame(f);
+      expect_clip_off(f, 1'b0);
+      check_clip_cases(f);
+    endtask
+
   endclass
 
   // MAIN
   initial begin
+    string then_name;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     rng_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
@@ -2337,11 +2617,26 @@
       "extra_rows": bench::test_extra_rows();
       "random": bench::test_random();
       "test_mode": bench::test_test_mode();
+      "raw_clip": bench::test_raw_clip();
       default: bench_fail($sformatf("unknown test %s", test_name));
     endcase
     bench::idle(3 * LINE_PERIOD);
     bench::check_no_output("end of test");
 
+    // A second test after both resets, in function mode, so that one run can hold two tests
+    if ($value$plusargs("then=%s", then_name)) begin
+      $display("then test %s", then_name);
+      drive.test_mode = 1'b0;
+      drive.scan_en = 1'b0;
+      bench::reset_both();
+      case (then_name)
+        "raw_clip": bench::test_raw_clip();
+        default: bench_fail($sformatf("unknown test %s", then_name));
+      endcase
+      bench::idle(3 * LINE_PERIOD);
+      bench::check_no_output("end of the second test");
+    end
+
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0 && bench_errors == 0)
       $display("BENCH PASS");
