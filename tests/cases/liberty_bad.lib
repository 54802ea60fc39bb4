/* ------------------------------------------------------------------
   liberty_bad.lib  Fast plcr model with faults for check_liberty
   ------------------------------------------------------------------
   A fast model written with the slow corner loaded: us_dec_valid keeps
   its slow clock-to-output. Most ports are lost, us_desc_valid has no
   hold arc, and VDD is a plain input with no VSS. */
library (plcr_FF) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1v";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
  lu_table_template (template_1) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.44, 2.88");
  }
  cell (plcr) {
    area : 35292.348;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 14.6865;
    }
    pin (VDD) {
      direction : input;
      capacitance : 0.0;
    }
    pin (us_desc_valid) {
      direction : input;
      capacitance : 11.1881;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-27.28654"); }
        fall_constraint (scalar) { values ("-28.49791"); }
      }
    }
    pin (us_dec_valid) {
      direction : output;
      capacitance : 0.3606;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          index_1 ("1.44, 2.88");
          values ("421.05902, 425.23233");
        }
        rise_transition (template_1) {
          index_1 ("1.44, 2.88");
          values ("14.15872, 21.91522");
        }
        cell_fall (template_1) {
          index_1 ("1.44, 2.88");
          values ("418.53650, 422.24786");
        }
        fall_transition (template_1) {
          index_1 ("1.44, 2.88");
          values ("12.48440, 18.05568");
        }
      }
    }
  }
}
