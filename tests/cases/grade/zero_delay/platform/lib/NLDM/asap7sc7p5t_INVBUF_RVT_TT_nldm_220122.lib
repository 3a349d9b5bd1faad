library (asap7sc7p5t_INVBUF_RVT_TT) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  nom_temperature : 25;
  nom_voltage : 0.7;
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
          values ("0, 0", "0, 0");
        }
        cell_fall (delay_template_2x2) {
          index_1 ("10, 80");
          index_2 ("1.44, 11.52");
          values ("10.8, 36", "22.5, 49.5");
        }
      }
    }
  }
}
