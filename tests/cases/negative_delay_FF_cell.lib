/* A made-up cell at FF whose A to Y fall table goes below 0 once, at the slowest input and lightest load */
library (negative_delay_FF_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template (delay_template_3x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 40, 160");
    index_2 ("0.36, 2.88");
  }

  cell (NAND2x9_case_FF) {
    area : 0.1;
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
    pin (B) {
      direction : input;
      capacitance : 0.5;
    }
    pin (Y) {
      direction : output;
      function : "!(A * B)";
      timing () {
        related_pin : "A";
        timing_sense : negative_unate;
        cell_rise (delay_template_3x2) {
          values ( \
            "8.1, 20.4", \
            "14.7, 27.2", \
            "30.5, 44.0" \
          );
        }
        cell_fall (delay_template_3x2) {
          values ( \
            "6.2, 15.3", \
            "5.9, 18.8", \
            "-2.4, 21.6" \
          );
        }
      }
    }
  }
}
