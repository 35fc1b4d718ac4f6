// ============================================================================
// AO32x1_ASAP7_75t_R.v
// Behavioural model of the kit and-or cell with a three-input term
// ============================================================================

module AO32x1_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire A3,
  input  wire B1,
  input  wire B2
);

  assign Y = (A1 & A2 & A3) | (B1 & B2);

endmodule
