/* ==============================================================================
 * fast.lib  Test model with a driver and a late output
 * ==============================================================================
 */

library (mlppp_fast) {
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  lu_table_template (check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.01,0.5");
    index_2 ("0.01,0.5");
  }
  lu_table_template (delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01,0.5");
    index_2 ("0.002,0.3");
  }
  cell (mlppp) {
    pin (clk_core) {
      direction : input;
      clock : true;
    }
    pin (scan_in[0]) {
      direction : input;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint (check) { values ("0.20,0.20", "0.22,0.22"); }
        fall_constraint (check) { values ("0.20,0.20", "0.22,0.22"); }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint (check) { values ("0.05,0.03", "0.06,0.04"); }
        fall_constraint (check) { values ("0.05,0.03", "0.06,0.04"); }
      }
    }
    pin (scan_en) {
      direction : input;
      timing () {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint (check) { values ("0.40,0.45", "0.42,0.47"); }
        fall_constraint (check) { values ("0.40,0.45", "0.42,0.47"); }
      }
      timing () {
        related_pin : "clk_core";
        timing_type : hold_rising;
        rise_constraint (check) { values ("0.02,0.01", "0.03,0.02"); }
        fall_constraint (check) { values ("0.02,0.01", "0.03,0.02"); }
      }
    }
    pin (scan_out[0]) {
      direction : output;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (delay) { values ("0.5,0.6", "0.55,0.65"); }
        cell_fall (delay) { values ("0.5,0.6", "0.55,0.65"); }
      }
    }
    pin (tm_rx_tdata[0]) {
      direction : output;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (delay) { values ("2.5,2.7", "2.6,2.8"); }
        cell_fall (delay) { values ("2.5,2.7", "2.6,2.8"); }
      }
    }
  }
}
