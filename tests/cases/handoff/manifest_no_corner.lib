# expect: no nominal voltage and temperature
library (amphibole_trig_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
}
