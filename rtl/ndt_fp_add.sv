// ============================================================================
// ndt_fp_add.sv
// FP32 adder with maximum select
// ============================================================================

module ndt_fp_add #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [1:0]           in_op,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_result,
  output logic                 out_greater
);

  localparam logic [1:0] OP_SUB    = 2'd1;
  localparam logic [1:0] OP_ABSADD = 2'd2;
  localparam logic [1:0] OP_MAX    = 2'd3;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_INF    = 2'd2;
  localparam logic [1:0] KIND_NAN    = 2'd3;

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic                 valid_0;
  logic [TAG_WIDTH-1:0] tag_0;
  logic [1:0]           op_0;
  logic [31:0]          a_0;
  logic [31:0]          b_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
    tag_0 <= in_tag;
    op_0 <= in_op;
    a_0 <= in_a;
    b_0 <= in_b;
  end

  // ==========================================================================
  // Unpack, compare and swap
  // ==========================================================================

  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_sign;
  logic        b_sign;
  logic        b_larger;
  logic        greater;
  logic        maximum;
  logic        take_b;
  logic        subtract;
  logic [1:0]  kind;
  logic        inf_sign;

  assign a_zero = (a_0[30:23] == 8'd0);
  assign b_zero = (b_0[30:23] == 8'd0);
  assign a_inf = (a_0[30:23] == 8'hFF) && (a_0[22:0] == 23'd0);
  assign b_inf = (b_0[30:23] == 8'hFF) && (b_0[22:0] == 23'd0);
  assign a_nan = (a_0[30:23] == 8'hFF) && (a_0[22:0] != 23'd0);
  assign b_nan = (b_0[30:23] == 8'hFF) && (b_0[22:0] != 23'd0);
  assign a_magnitude = a_zero ? 31'd0 : a_0[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b_0[30:0];

  // Effective signs after the operation
  assign maximum = (op_0 == OP_MAX);
  assign a_sign = a_0[31] && (op_0 != OP_ABSADD);
  assign b_sign = b_0[31] ^ (op_0 == OP_SUB);
  assign subtract = (a_sign ^ b_sign) && !maximum;
  assign b_larger = (b_magnitude > a_magnitude);

  // The maximum passes the chosen operand through as its sum with zero.
  assign take_b = maximum ? greater : b_larger;

  // Numeric b > a, with the two zeros equal
  always_comb begin
    if (a_zero && b_zero) begin
      greater = 1'b0;
    end else if (a_0[31] != b_0[31]) begin
      greater = a_0[31];
    end else if (a_0[31]) begin
      greater = (b_magnitude < a_magnitude);
    end else begin
      greater = b_larger;
    end
  end

  always_comb begin
    if (maximum) begin
      inf_sign = greater ? b_sign : a_sign;
      kind = KIND_NORMAL;
      if (greater ? b_nan : a_nan) begin
        kind = KIND_NAN;
      end else if (greater ? b_inf : a_inf) begin
        kind = KIND_INF;
      end
    end else begin
      inf_sign = a_inf ? a_sign : b_sign;
      if (a_nan || b_nan || (a_inf && b_inf && subtract)) begin
        kind = KIND_NAN;
      end else if (a_inf || b_inf) begin
        kind = KIND_INF;
      end else begin
        kind = KIND_NORMAL;
      end
    end
  end

  logic                 valid_1;
  logic [TAG_WIDTH-1:0] tag_1;
  logic                 greater_1;
  logic [1:0]           kind_1;
  logic                 inf_sign_1;
  logic                 subtract_1;
  logic                 sign_1;
  logic                 zero_sign_1;
  logic [7:0]           exponent_1;
  logic [7:0]           shift_1;
  logic [23:0]          large_1;
  logic [23:0]          small_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
    tag_1 <= tag_0;
    greater_1 <= greater;
    kind_1 <= kind;
    inf_sign_1 <= inf_sign;
    subtract_1 <= subtract;
    if (take_b) begin
      sign_1 <= b_sign;
      zero_sign_1 <= maximum ? b_sign : a_sign && b_sign;
      exponent_1 <= b_magnitude[30:23];
      shift_1 <= b_magnitude[30:23] - a_magnitude[30:23];
      large_1 <= {!b_zero, b_magnitude[22:0]};
      small_1 <= maximum ? 24'd0 : {!a_zero, a_magnitude[22:0]};
    end else begin
      sign_1 <= a_sign;
      zero_sign_1 <= maximum ? a_sign : a_sign && b_sign;
      exponent_1 <= a_magnitude[30:23];
      shift_1 <= a_magnitude[30:23] - b_magnitude[30:23];
      large_1 <= {!a_zero, a_magnitude[22:0]};
      small_1 <= maximum ? 24'd0 : {!b_zero, b_magnitude[22:0]};
    end
  end

  // ==========================================================================
  // Align
  // ==========================================================================

  // The smaller operand keeps a guard and a round bit, and a sticky bit
  // that gathers everything shifted out below them.
  logic [49:0] shifted;
  logic [26:0] aligned;

  assign shifted = {small_1, 26'd0} >> ((shift_1 > 8'd26) ? 8'd26 : shift_1);
  assign aligned = {shifted[49:24], shifted[23:0] != 24'd0};

  logic                 valid_2;
  logic [TAG_WIDTH-1:0] tag_2;
  logic                 greater_2;
  logic [1:0]           kind_2;
  logic                 inf_sign_2;
  logic                 subtract_2;
  logic                 sign_2;
  logic                 zero_sign_2;
  logic [7:0]           exponent_2;
  logic [26:0]          large_2;
  logic [26:0]          small_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    tag_2 <= tag_1;
    greater_2 <= greater_1;
    kind_2 <= kind_1;
    inf_sign_2 <= inf_sign_1;
    subtract_2 <= subtract_1;
    sign_2 <= sign_1;
    zero_sign_2 <= zero_sign_1;
    exponent_2 <= exponent_1;
    large_2 <= {large_1, 3'd0};
    small_2 <= aligned;
  end

  // ==========================================================================
  // Add
  // ==========================================================================

  logic [27:0] sum;

  assign sum = subtract_2 ? {1'b0, large_2} - {1'b0, small_2} : {1'b0, large_2} + {1'b0, small_2};

  logic                 valid_3;
  logic [TAG_WIDTH-1:0] tag_3;
  logic                 greater_3;
  logic [1:0]           kind_3;
  logic                 inf_sign_3;
  logic                 sign_3;
  logic [7:0]           exponent_3;
  logic [27:0]          sum_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
    tag_3 <= tag_2;
    greater_3 <= greater_2;
    kind_3 <= kind_2;
    inf_sign_3 <= inf_sign_2;
    sign_3 <= (sum == 28'd0) ? zero_sign_2 : sign_2;
    exponent_3 <= exponent_2;
    sum_3 <= sum;
  end

  // ==========================================================================
  // Normalize
  // ==========================================================================

  logic [4:0]  leading;
  logic [25:0] normalized;
  logic [9:0]  exponent_normalized;

  always_comb begin
    leading = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (sum_3[i]) begin
        leading = 5'(26 - i);
      end
    end
  end

  always_comb begin
    if (sum_3[27]) begin
      normalized = {sum_3[26:2], sum_3[1] | sum_3[0]};
      exponent_normalized = {2'b00, exponent_3} + 10'd1;
    end else begin
      normalized = 26'(sum_3[26:0] << leading);
      exponent_normalized = {2'b00, exponent_3} - {5'd0, leading};
    end
  end

  logic                 valid_4;
  logic [TAG_WIDTH-1:0] tag_4;
  logic                 greater_4;
  logic [1:0]           kind_4;
  logic                 inf_sign_4;
  logic                 sign_4;
  logic                 underflow_4;
  logic [7:0]           exponent_4;
  logic [22:0]          fraction_4;
  logic                 round_4;
  logic                 sticky_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
    tag_4 <= tag_3;
    greater_4 <= greater_3;
    kind_4 <= kind_3;
    inf_sign_4 <= inf_sign_3;
    sign_4 <= sign_3;
    underflow_4 <= (sum_3 == 28'd0) || exponent_normalized[9] || (exponent_normalized == 10'd0);
    exponent_4 <= exponent_normalized[7:0];
    fraction_4 <= normalized[25:3];
    round_4 <= normalized[2];
    sticky_4 <= normalized[1] | normalized[0];
  end

  // ==========================================================================
  // Round and pack
  // ==========================================================================

  // A sum below 2^-126 is exact, so it flushes without rounding.
  logic        round_up;
  logic [23:0] rounded;
  logic [8:0]  exponent_rounded;

  assign round_up = round_4 && (sticky_4 || fraction_4[0]);
  assign rounded = {1'b0, fraction_4} + 24'(round_up);
  assign exponent_rounded = {1'b0, exponent_4} + 9'(rounded[23]);

  always_comb begin
    if (kind_4 == KIND_NAN) begin
      out_result = 32'h7FC00000;
    end else if (kind_4 == KIND_INF) begin
      out_result = {inf_sign_4, 8'hFF, 23'd0};
    end else if (underflow_4) begin
      out_result = {sign_4, 31'd0};
    end else if (exponent_rounded >= 9'd255) begin
      out_result = {sign_4, 8'hFF, 23'd0};
    end else begin
      out_result = {sign_4, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  assign out_valid = valid_4;
  assign out_tag = tag_4;
  assign out_greater = greater_4;

endmodule
