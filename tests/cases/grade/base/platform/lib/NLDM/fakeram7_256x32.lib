library (fakeram7_256x32) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  nom_temperature : 25.000;
  nom_voltage : 0.7;
  cell (fakeram7_256x32) {
    area : 100;
  }
}
