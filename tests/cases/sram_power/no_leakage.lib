library(no_leakage) {
  time_unit : "1ns";
  voltage_unit : "1V";
  leakage_power_unit : "1uW";
  capacitive_load_unit (1,pf);
  cell(fakeregfile_64x64) {
    pin(rclk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(scalar) { values ("1.0"); }
        fall_power(scalar) { values ("1.0"); }
      }
    }
    pin(wclk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(scalar) { values ("1.0"); }
        fall_power(scalar) { values ("1.0"); }
      }
    }
  }
}
