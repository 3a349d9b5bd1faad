library (fakeram7_64x256) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  nom_temperature : 25.000;
  nom_voltage : 0.7;
  cell (fakeram7_64x256) {
    area : 100;
  }
}
