library (asap7sc7p5t_INVBUF_RVT_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_temperature : 100;
  cell (INVx2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        cell_rise (delay_template_2x2) {
          index_1 ("10, 80");
          index_2 ("1.44, 11.52");
          values ("15.6, 52", "32.5, 71.5");
        }
        cell_fall (delay_template_2x2) {
          index_1 ("10, 80");
          index_2 ("1.44, 11.52");
          values ("14.04, 46.8", "29.25, 64.35");
        }
      }
    }
  }
}
