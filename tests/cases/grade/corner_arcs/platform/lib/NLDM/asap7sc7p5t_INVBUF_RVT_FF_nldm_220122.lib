library (asap7sc7p5t_INVBUF_RVT_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_temperature : 0;
  nom_voltage : 0.77;
  cell (INVx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "B";
        cell_rise (delay_template_2x2) {
          index_1 ("10, 80");
          index_2 ("1.44, 11.52");
          values ("9, 30", "18.75, 41.25");
        }
        cell_fall (delay_template_2x2) {
          index_1 ("10, 80");
          index_2 ("1.44, 11.52");
          values ("8.1, 27", "16.875, 37.125");
        }
      }
    }
  }
}
