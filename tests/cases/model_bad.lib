/* Timing model with the clock pin alone and no arc */
library (dace_csg_bad) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell (dace_csg) {
    area : 29275.707;
    pin("clk_core") {
      direction : input;
      capacitance : 27.8;
    }
  }
}
