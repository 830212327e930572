library (views_chip_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  type ("desc_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("ludwigite") {
    is_macro_cell : true;
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.2440;
    }
    pin("desc_clk") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "desc_clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("4.89985");
        }
        rise_transition(scalar) {
          values("0.77062");
        }
      }
    }
    pin("desc_ready") {
      direction : input;
      capacitance : 0.2440;
    }
    pin("desc_valid") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("7.38802");
        }
        rise_transition(scalar) {
          values("0.77062");
        }
      }
    }
    bus("desc_data") {
      bus_type : desc_data;
      direction : output;
      capacitance : 0.0000;
    pin("desc_data[1]") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("8.14832");
        }
        rise_transition(scalar) {
          values("0.77062");
        }
      }
    }
    pin("desc_data[0]") {
      direction : output;
      capacitance : 0.0000;
    }
    }
  }
}
