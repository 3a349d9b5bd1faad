library (asap7sc7p5t_SEQ_RVT_TT) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_temperature : 25;
  nom_voltage : 0.7;
  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (CLK) {
      direction : input;
    }
    pin (QN) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (delay_template_2x2) {
          index_1 ("10, 80");
          index_2 ("1.44, 11.52");
          values ("50, 70", "60");
        }
        cell_fall (delay_template_2x2) {
          index_1 ("10, 80");
          index_2 ("1.44, 11.52");
          values ("45, 63", "54, 73.8");
        }
      }
    }
  }
}
