/* ========================================================================== */
/* tight_clock.lib                                                            */
/* Library whose flop clock pin allows only 30 ps                             */
/* ========================================================================== */
library (auto_tight_clock) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  time_unit : "1ps";
  voltage_unit : "1V";
  default_max_transition : 320;
  cell (FLOP_TIGHT) {
    area : 1.0;
    pin (CLK) {
      clock : true;
      direction : input;
      max_transition : 30;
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
  cell (GATE_TIGHT) {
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
