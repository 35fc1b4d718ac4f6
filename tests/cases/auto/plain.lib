/* ========================================================================== */
/* plain.lib                                                                  */
/* Kit-like library with the kit's transition limits                          */
/* ========================================================================== */
library (auto_plain) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  voltage_unit : "1V";
  default_max_transition : 320;
  cell (FLOP_PLAIN) {
    area : 1.0;
    pin (CLK) {
      clock : true;
      direction : input;
      max_transition : 320;
      capacitance : 0.5;
    }
    pin (D) {
      direction : input;
      max_transition : 320;
      capacitance : 0.5;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
      }
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
  }
  cell (GATE_PLAIN) {
    area : 1.0;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (A) {
      direction : input;
      capacitance : 0.5;
    }
  }
}
