library (fakeram_256x128) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  nom_temperature : 100.000;
  nom_voltage : 0.63;
  cell (fakeram_256x128) {
    area : 100;
  }
}
