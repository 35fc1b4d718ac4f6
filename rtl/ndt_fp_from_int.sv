// ============================================================================
// ndt_fp_from_int.sv
// Signed 41-bit integer to FP32
// ============================================================================

module ndt_fp_from_int #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic                 in_negative,
  input  logic [39:0]          in_magnitude,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_result
);

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic                 valid_0;
  logic [TAG_WIDTH-1:0] tag_0;
  logic                 negative_0;
  logic [39:0]          magnitude_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
    tag_0 <= in_tag;
    negative_0 <= in_negative;
    magnitude_0 <= in_magnitude;
  end

  // ==========================================================================
  // Normalize
  // ==========================================================================

  logic [5:0]  leading;
  logic [38:0] normalized;

  always_comb begin
    leading = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (magnitude_0[i]) begin
        leading = 6'(39 - i);
      end
    end
  end

  assign normalized = 39'(magnitude_0 << leading);

  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic                 sign_1;
  logic                 zero_1;
  logic [7:0]           exponent_1;
  logic [22:0]          fraction_1;
  logic                 round_1;
  logic                 sticky_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
    tag_1 <= tag_0;
    sign_1 <= negative_0;
    zero_1 <= (magnitude_0 == 40'd0);
    exponent_1 <= 8'd166 - {2'b00, leading};
    fraction_1 <= normalized[38:16];
    round_1 <= normalized[15];
    sticky_1 <= (normalized[14:0] != 15'd0);
  end

  // ==========================================================================
  // Round and pack
  // ==========================================================================

  logic        round_up;
  logic [23:0] rounded;

  assign round_up = round_1 && (sticky_1 || fraction_1[0]);
  assign rounded = {1'b0, fraction_1} + 24'(round_up);

  always_comb begin
    if (zero_1) begin
      out_result = 32'd0;
    end else begin
      out_result = {sign_1, exponent_1 + 8'(rounded[23]), rounded[22:0]};
    end
  end

  assign out_valid = valid_1;
  assign out_tag = tag_1;

endmodule
