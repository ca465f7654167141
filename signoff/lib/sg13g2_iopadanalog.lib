library (hh_analog_pad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 1.2;
  nom_temperature : 25;
  cell (sg13g2_IOPadAnalog) {
    area : 14400;
    dont_touch : true;
    dont_use : true;
    pad_cell : true;
    pin (pad) { direction : inout; is_pad : true; capacitance : 0; }
    pin (padres) { direction : inout; capacitance : 0; }
  }
}
