/* Clock-gate models for the Liberty copy tests */
library (gates_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);

  cell (GATE_OPEN_WHEN) {
    /* no semicolon after the area, as in the kit's TT files */
    area : 1.0
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) {
      direction : input;
      clock : true;
      clock_gate_clock_pin : true;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
    }
    pin (SE) {
      direction : input;
      clock_gate_test_pin : true;
    }
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      state_function : "CLK & IQ";
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "ENA | SE";
        cell_fall (scalar) { values ("12"); }
      }
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "!ENA * !SE";
        cell_fall (scalar) { values ("12"); }
      }
      timing () {
        related_pin : "CLK";
        when : "ENA SE'";
        cell_rise (scalar) { values ("15"); }
        cell_fall (scalar) { values ("12"); }
      }
      timing () {
        related_pin : "CLK";
        cell_rise (scalar) { values ("15"); }
        cell_fall (scalar) { values ("12"); }
      }
    }
  }

  cell (PLAIN_AND) {
    area : 1.0;
    pin (ENA) {
      direction : input;
    }
    pin (CLK) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "CLK & ENA";
      timing () {
        related_pin : "CLK";
        when : "ENA";
        cell_fall (scalar) { values ("9"); }
      }
      timing () {
        related_pin : "CLK";
        cell_rise (scalar) { values ("9"); }
        cell_fall (scalar) { values ("9"); }
      }
    }
  }
}
