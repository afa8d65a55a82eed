library (block_hdr_off_fast_1p32V_m40C) {
  nom_voltage : 1.32;
  cell ("block") {
    pin("pix_clk") {
      direction : input;
      timing() {
        related_pin : "pix_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.0");
        }
      }
    }
    pin("pm_clk") {
      direction : input;
      timing() {
        related_pin : "pm_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("2.0");
        }
      }
    }
    pin("a_in[0]") {
      direction : input;
    }
    pin("b_out[0]") {
      direction : output;
      timing() {
        related_pin : "pix_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("2.0,2.0");
        }
      }
    }
  }
}
