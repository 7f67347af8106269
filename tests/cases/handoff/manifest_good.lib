# expect: pass
library (amphibole_trig_ss) {
  nom_temperature : 100.0;
  nom_voltage : 0.63;
}
