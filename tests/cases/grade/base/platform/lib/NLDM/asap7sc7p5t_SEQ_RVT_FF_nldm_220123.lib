library (asap7sc7p5t_SEQ_RVT_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_temperature : 0;
  nom_voltage : 0.77;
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
          values ("37.5, 52.5", "45, 61.5");
        }
        cell_fall (delay_template_2x2) {
          index_1 ("10, 80");
          index_2 ("1.44, 11.52");
          values ("33.75, 47.25", "40.5, 55.35");
        }
      }
    }
  }
}
