library (case_ss) {
  time_unit : "1ns";
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,0.01,0.028173,0.07937,0.223607,0.629961,1.498995");
  }
  cell ("bodensee_acq") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_2) {
 values("3.63593,3.64015,3.64785,3.67117,3.73695,3.90628,4.15192");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("3.72351,3.72773,3.73544,3.75875,3.82453,3.9938,4.23922");
        }
      }
    }
  }
}
