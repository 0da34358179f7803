library (wfc_typ) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  type ("sel") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("wfc") {
    area : 1200.0;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin ("d") {
      direction : input;
      capacitance : 0.002;
    }
    bus ("sel") {
      bus_type : sel;
      direction : input;
      capacitance : 0.002;
    }
    pin ("q") {
      direction : output;
      timing () {
        related_pin : "d";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("0.1"); }
        cell_fall (scalar) { values ("0.1"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
  }
}
