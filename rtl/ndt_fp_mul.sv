// ============================================================================
// ndt_fp_mul.sv
// FP32 multiplier, four stages
// ============================================================================

module ndt_fp_mul #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_result
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO   = 2'd1;
  localparam logic [1:0] KIND_INF    = 2'd2;
  localparam logic [1:0] KIND_NAN    = 2'd3;

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic                 valid_0;
  logic [TAG_WIDTH-1:0] tag_0;
  logic [31:0]          a_0;
  logic [31:0]          b_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
    tag_0 <= in_tag;
    a_0 <= in_a;
    b_0 <= in_b;
  end

  // ==========================================================================
  // Unpack and partial products
  // ==========================================================================

  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic        b_zero;
  logic        b_inf;
  logic        b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic [1:0]  kind;

  assign a_zero = (a_0[30:23] == 8'd0);
  assign a_inf = (a_0[30:23] == 8'hFF) && (a_0[22:0] == 23'd0);
  assign a_nan = (a_0[30:23] == 8'hFF) && (a_0[22:0] != 23'd0);
  assign b_zero = (b_0[30:23] == 8'd0);
  assign b_inf = (b_0[30:23] == 8'hFF) && (b_0[22:0] == 23'd0);
  assign b_nan = (b_0[30:23] == 8'hFF) && (b_0[22:0] != 23'd0);
  assign a_mantissa = {1'b1, a_0[22:0]};
  assign b_mantissa = {1'b1, b_0[22:0]};

  always_comb begin
    if (a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf)) begin
      kind = KIND_NAN;
    end else if (a_inf || b_inf) begin
      kind = KIND_INF;
    end else if (a_zero || b_zero) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_NORMAL;
    end
  end

  // The mantissa product is taken as four 24x6 partial products, registered
  // before they are summed, so that no stage holds a whole 24x12 array.
  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic                 sign_1;
  logic [1:0]           kind_1;
  logic signed [9:0]    exponent_1;
  logic [3:0][29:0]     partial_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
    tag_1 <= tag_0;
    sign_1 <= a_0[31] ^ b_0[31];
    kind_1 <= kind;
    exponent_1 <= $signed({2'b00, a_0[30:23]}) + $signed({2'b00, b_0[30:23]}) - 10'sd127;
    for (int k = 0; k < 4; k++) begin
      partial_1[k] <= a_mantissa * b_mantissa[6*k +: 6];
    end
  end

  // ==========================================================================
  // Partial product sums
  // ==========================================================================

  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic                 sign_2;
  logic [1:0]           kind_2;
  logic signed [9:0]    exponent_2;
  logic [35:0]          low_2;
  logic [35:0]          high_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    tag_2 <= tag_1;
    sign_2 <= sign_1;
    kind_2 <= kind_1;
    exponent_2 <= exponent_1;
    low_2 <= {partial_1[1], 6'd0} + {6'd0, partial_1[0]};
    high_2 <= {partial_1[3], 6'd0} + {6'd0, partial_1[2]};
  end

  // ==========================================================================
  // Product and normalize
  // ==========================================================================

  logic [47:0] product;
  logic        carry;

  assign product = {high_2, 12'd0} + {12'd0, low_2};
  assign carry = product[47];

  logic                 valid_3;
  logic [TAG_WIDTH-1:0] tag_3;
  logic                 sign_3;
  logic [1:0]           kind_3;
  logic signed [9:0]    exponent_3;
  logic [22:0]          fraction_3;
  logic                 round_3;
  logic                 sticky_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    tag_3 <= tag_2;
    sign_3 <= sign_2;
    kind_3 <= kind_2;
    exponent_3 <= exponent_2 + $signed({9'd0, carry});
    if (carry) begin
      fraction_3 <= product[46:24];
      round_3 <= product[23];
      sticky_3 <= (product[22:0] != 23'd0);
    end else begin
      fraction_3 <= product[45:23];
      round_3 <= product[22];
      sticky_3 <= (product[21:0] != 22'd0);
    end
  end

  // ==========================================================================
  // Round and pack
  // ==========================================================================

  // Below 2^-126 only a product that rounds up to the smallest normal at
  // subnormal precision survives the flush.
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent_rounded;

  assign round_up = round_3 && (sticky_3 || fraction_3[0]);
  assign rounded = {1'b0, fraction_3} + 24'(round_up);
  assign exponent_rounded = exponent_3 + $signed({9'd0, rounded[23]});

  always_comb begin
    if (kind_3 == KIND_NAN) begin
      out_result = 32'h7FC00000;
    end else if (kind_3 == KIND_INF) begin
      out_result = {sign_3, 8'hFF, 23'd0};
    end else if (kind_3 == KIND_ZERO) begin
      out_result = {sign_3, 31'd0};
    end else if (exponent_3 == 10'sd0 && fraction_3 == 23'h7FFFFF) begin
      out_result = {sign_3, 8'd1, 23'd0};
    end else if (exponent_3 <= 10'sd0) begin
      out_result = {sign_3, 31'd0};
    end else if (exponent_rounded >= 10'sd255) begin
      out_result = {sign_3, 8'hFF, 23'd0};
    end else begin
      out_result = {sign_3, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  assign out_valid = valid_3;
  assign out_tag = tag_3;

endmodule
