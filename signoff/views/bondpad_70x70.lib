/* Bond pad of the platform's pad ring: metal only, no timing arcs. */
library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 1.2;
  cell (bondpad_70x70) {
    area : 4900;
    pad_cell : true;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : input;
      is_pad : true;
      capacitance : 0;
    }
  }
}
