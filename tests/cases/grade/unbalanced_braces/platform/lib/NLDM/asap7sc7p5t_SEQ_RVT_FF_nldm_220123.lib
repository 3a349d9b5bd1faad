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
