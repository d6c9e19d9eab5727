/* Stand-in timing view of rob_bank at FF for the top's partition hold stage: core_reset has lost its hold check */
library (rob_bank_lost_check) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;

  cell (rob_bank) {
    area : 100;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 13;
    }
    pin (exception_ack_valid) {
      direction : input;
      capacitance : 0.7;
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("90"); }
        fall_constraint (scalar) { values ("90"); }
      }
    }
    pin (core_reset) {
      direction : input;
      capacitance : 0.7;
    }
    pin (test_mode) {
      direction : input;
      capacitance : 0.01;
    }
  }
}
