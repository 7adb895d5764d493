/* Bad case of check-liberty: the I/O supply at the core voltage, no operating conditions, an input
   without supplies and an output without an arc. */
library (liberty_bad) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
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
  voltage_map("IOVDD", 1.08);
  voltage_map("IOVSS", 0.00);
  voltage_map("VDD", 1.08);
  voltage_map("VSS", 0.00);
  lu_table_template(slew) {
    variable_1 : input_net_transition;
    index_1("0.1,1.0");
  }
  lu_table_template(slew_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.1,1.0");
    index_2("1.0,10.0");
  }
  cell ("liberty_bad") {
    area : 100.0;
    is_macro_cell : true;
    pg_pin("IOVDD") {
      pg_type : primary_power;
      voltage_name : "IOVDD";
    }
    pg_pin("IOVSS") {
      pg_type : primary_ground;
      voltage_name : "IOVSS";
    }
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("clk") {
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      direction : input;
      clock : true;
      capacitance : 1.8;
    }
    pin("data_in") {
      direction : input;
      capacitance : 1.8;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(slew) {
          values("1.0,1.2");
        }
        fall_constraint(slew) {
          values("1.0,1.2");
        }
      }
    }
    pin("data_out") {
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(slew_load) {
          values("5.0,6.0", "5.5,6.5");
        }
        cell_fall(slew_load) {
          values("5.0,6.0", "5.5,6.5");
        }
        rise_transition(slew_load) {
          values("0.5,2.0", "0.6,2.1");
        }
        fall_transition(slew_load) {
          values("0.5,2.0", "0.6,2.1");
        }
      }
    }
    pin("flag") {
      related_power_pin : "IOVDD";
      related_ground_pin : "IOVSS";
      direction : output;
    }
  }
}
