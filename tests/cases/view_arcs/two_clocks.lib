/* A hand-written block model with two clocks in the form that
   write_timing_model gives: one clock-to-output arc per output and
   launching clock, at the latest path, and scalar setup and hold checks.
   Input s is checked on both clocks, and output y is launched by both, by
   hclk on its falling edge. Input to tools/view_arcs.py tests. */
library (two_clocks_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1,ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  lu_table_template (template_1) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.44, 2.88, 5.76, 11.52");
  }
  cell ("two_clocks") {
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 10.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("180.0"); }
        cell_fall (scalar) { values ("185.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("230.0"); }
        cell_fall (scalar) { values ("240.0"); }
      }
    }
    pin ("hclk") {
      direction : input;
      clock : true;
      capacitance : 10.0;
      timing () {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise (scalar) { values ("90.0"); }
        cell_fall (scalar) { values ("95.0"); }
      }
      timing () {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise (scalar) { values ("110.0"); }
        cell_fall (scalar) { values ("115.0"); }
      }
    }
    pin ("d") {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-80.0"); }
        fall_constraint (scalar) { values ("-60.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("100.0"); }
        fall_constraint (scalar) { values ("95.0"); }
      }
    }
    pin ("a") {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-40.0"); }
        fall_constraint (scalar) { values ("-35.0"); }
      }
      timing () {
        related_pin : "hclk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("50.0"); }
        fall_constraint (scalar) { values ("45.0"); }
      }
    }
    pin ("s") {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-30.0"); }
        fall_constraint (scalar) { values ("-25.0"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("60.0"); }
        fall_constraint (scalar) { values ("55.0"); }
      }
      timing () {
        related_pin : "hclk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20.0"); }
        fall_constraint (scalar) { values ("15.0"); }
      }
      timing () {
        related_pin : "hclk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("30.0"); }
        fall_constraint (scalar) { values ("28.0"); }
      }
    }
    pin ("q") {
      direction : output;
      capacitance : 0.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("320.0, 322.0, 326.0, 334.0");
        }
        rise_transition (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("7.0, 10.0, 16.0, 28.0");
        }
        cell_fall (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("318.0, 320.0, 324.0, 332.0");
        }
        fall_transition (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("6.0, 9.0, 15.0, 27.0");
        }
      }
    }
    pin ("r") {
      direction : output;
      capacitance : 0.0;
      timing () {
        related_pin : "hclk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("150.0, 152.0, 156.0, 164.0");
        }
        rise_transition (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("7.0, 10.0, 16.0, 28.0");
        }
        cell_fall (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("146.0, 148.0, 152.0, 160.0");
        }
        fall_transition (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("6.0, 9.0, 15.0, 27.0");
        }
      }
    }
    pin ("y") {
      direction : output;
      capacitance : 0.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("410.0, 412.0, 416.0, 424.0");
        }
        rise_transition (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("7.0, 10.0, 16.0, 28.0");
        }
        cell_fall (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("405.0, 407.0, 411.0, 419.0");
        }
        fall_transition (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("6.0, 9.0, 15.0, 27.0");
        }
      }
      timing () {
        related_pin : "hclk";
        timing_type : falling_edge;
        cell_rise (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("260.0, 262.0, 266.0, 274.0");
        }
        rise_transition (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("7.0, 10.0, 16.0, 28.0");
        }
        cell_fall (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("255.0, 257.0, 261.0, 269.0");
        }
        fall_transition (template_1) {
          index_1 ("1.44, 2.88, 5.76, 11.52");
          values ("6.0, 9.0, 15.0, 27.0");
        }
      }
    }
  }
}
