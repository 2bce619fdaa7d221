/* ==============================================================================
 * slow.lib  Test model without the hold arc of scan_en
 * ==============================================================================
 */

library (mlppp_slow) {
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
        rise_constraint (check) { values ("0.20,0.25", "0.22,0.27"); }
        fall_constraint (check) { values ("0.20,0.25", "0.22,0.27"); }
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
    }
    pin (scan_out[0]) {
      direction : output;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (delay) { values ("1.0,1.2", "1.1,1.3"); }
        cell_fall (delay) { values ("1.0,1.2", "1.1,1.3"); }
      }
    }
    pin (tm_rx_tdata[0]) {
      direction : output;
      timing () {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise (delay) { values ("2.0,2.2", "2.1,2.3"); }
        cell_fall (delay) { values ("2.0,2.2", "2.1,2.3"); }
      }
    }
  }
}
