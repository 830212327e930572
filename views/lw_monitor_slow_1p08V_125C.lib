/* hand-written pin view of the process monitor, without timing arcs */
library (lw_monitor_slow_1p08V_125C) {
  delay_model : table_lookup;
  capacitive_load_unit (1, pf);
  current_unit : "1uA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  nom_process : 1;
  nom_temperature : 125;
  nom_voltage : 1.08;
  operating_conditions (slow_1p08V_125C) {
    process : 1;
    temperature : 125;
    voltage : 1.08;
  }
  default_operating_conditions : slow_1p08V_125C;
  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0);
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_lower_threshold_pct_fall : 20;
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_fall : 80;
  slew_upper_threshold_pct_rise : 80;
  slew_derate_from_library : 1;

  cell (lw_monitor) {
    area : 122500;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    cell_leakage_power : 2500;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (mon_en) {
      direction : input;
      capacitance : 0.0040;
      max_transition : 2.5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (mon_out) {
      direction : output;
      max_capacitance : 0.3;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
  }
}
