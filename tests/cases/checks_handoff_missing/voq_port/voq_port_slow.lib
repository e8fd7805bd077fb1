library (voq_port_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  voltage_map ("VDD", 0.63);
  voltage_map ("VSS", 0.00);
  cell ("voq_port") {
    area : 18.6624;
    is_macro_cell : true;
    pg_pin ("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin ("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : min_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : max_clock_tree_path;
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("66"); }
        cell_fall (scalar) { values ("66"); }
      }
    }
    pin ("port_valid") {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30"); }
        fall_constraint (scalar) { values ("30"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
    }
    pin ("port_ready") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) { values ("135"); }
        cell_fall (scalar) { values ("135"); }
        rise_transition (scalar) { values ("24"); }
        fall_transition (scalar) { values ("24"); }
      }
    }
  }
}
