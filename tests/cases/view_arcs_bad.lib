/* Timing view whose check arcs were not measured again: d has a setup and a
   hold arc against clk but no max_transition, as write_timing_model leaves it. */
library (view_arcs_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  cell ("view_arcs_bad") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.5000;
    }
    pin("d") {
      direction : input;
      capacitance : 0.5000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("10.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("20.00000");
        }
      }
    }
  }
}
