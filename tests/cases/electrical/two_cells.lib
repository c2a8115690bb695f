/* Two cells for the Liberty reader tests of miskolc-scan, written by the project */
library (miskolc_test) {
  time_unit : "1ns";
  capacitive_load_unit (1, pf);
  default_max_transition : 0.32;
  lu_table_template (slew_by_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.010, 0.040");
    index_2 ("0.001, 0.010, 0.020");
  }
  lu_table_template (load_by_slew) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("0.001, 0.020");
    index_2 ("0.010, 0.040");
  }
  cell (BUFTEST) {
    area : 0.07;
    pin (A) {
      direction : input;
      capacitance : 0.0006;
      max_transition : 0.3;
    }
    pin (Y) {
      direction : output;
      function : "A";
      max_capacitance : 0.04608;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        rise_transition (slew_by_load) {
          index_1 ("0.010, 0.040");
          index_2 ("0.001, 0.010, 0.020");
          values ( \
            "0.010, 0.060, 0.110", \
            "0.020, 0.070, 0.120" \
          );
        }
        fall_transition (slew_by_load) {
          values ( \
            "0.008, 0.050, 0.100", \
            "0.018, 0.060, 0.110" \
          );
        }
      }
    }
  }
  cell (FLOPTEST) {
    area : 0.3;
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (QN) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        rise_transition (load_by_slew) {
          values ( \
            "0.015, 0.025", \
            "0.120, 0.130" \
          );
        }
      }
    }
  }
}
