library (brg_chip_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  cell ("brg_chip") {
    pin("core_clk_i") {
      direction : input;
      clock : true;
      capacitance : 2.06;
