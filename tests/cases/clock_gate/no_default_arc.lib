/* A clock gate whose clock arcs all carry a condition */
library (no_default_arc_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);

  cell (GATE_ONLY_WHEN) {
    area : 1.0;
    clock_gating_integrated_cell : latch_posedge;
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "ENA";
        cell_fall (scalar) { values ("12"); }
      }
      timing () {
        related_pin : "CLK";
        when : "ENA";
        cell_rise (scalar) { values ("15"); }
      }
    }
  }
}
