// ============================================================================
// ndt_fp_div.sv
// FP32 divide and square root, radix-2 SRT
// ============================================================================

module ndt_fp_div #(
  parameter int TAG_WIDTH            = 1,
  parameter int ITERATIONS_PER_STAGE = 3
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
  output logic [31:0]          out_result
);

  // ==========================================================================
  // Operations and formats
  // ==========================================================================

  localparam logic [1:0] OP_DIVH = 2'd1;
  localparam logic [1:0] OP_SQRT = 2'd2;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO   = 2'd1;
  localparam logic [1:0] KIND_INF    = 2'd2;
  localparam logic [1:0] KIND_NAN    = 2'd3;

  // Residual bit k weighs 2^(k-25); bit 28 is the sign (-8).
  localparam int RESIDUAL = 29;
  localparam int DIGITS   = 25;
  localparam int STAGES   = (DIGITS - 2 + ITERATIONS_PER_STAGE - 1) / ITERATIONS_PER_STAGE;

  typedef struct packed {
    logic                 valid;
    logic [TAG_WIDTH-1:0] tag;
    logic                 is_sqrt;
    logic                 sign;
    logic [1:0]           kind;
    logic signed [9:0]    exponent;
    logic [RESIDUAL-1:0]  divisor;
    logic [RESIDUAL-1:0]  sum;
    logic [RESIDUAL-1:0]  carry;
    logic [25:0]          root;
    logic [25:0]          root_minus;
    logic                 plus;
    logic                 minus;
  } state_t;

  // Digit selection from the top five bits of the doubled residual
  function automatic logic [1:0] select_digit(input logic [4:0] sum_top, input logic [4:0] carry_top);
    logic [4:0] estimate;
    estimate = sum_top + carry_top;
    return {!estimate[4], estimate[4] && (estimate != 5'h1F)};
  endfunction

  // One digit: add the digit chosen in the step before, convert the root
  // on the fly, and choose the next digit for all three outcomes at once so
  // that the selection overlaps the carry-save add.
  function automatic state_t srt_step(input state_t state, input int digit);
    state_t              next;
    logic [RESIDUAL-1:0] sum2;
    logic [RESIDUAL-1:0] carry2;
    logic [RESIDUAL-1:0] term_plus;
    logic [RESIDUAL-1:0] term_minus;
    logic [RESIDUAL-1:0] addend;
    logic [RESIDUAL-2:0] majority;
    logic [25:0]         digit_bit;
    logic [1:0]          choice [3];
    logic [5:0]          option;
    logic [4:0]          top_sum;
    logic [4:0]          top_carry;
    next = state;
    sum2 = {state.sum[RESIDUAL-2:0], 1'b0};
    carry2 = {state.carry[RESIDUAL-2:0], 1'b0};
    digit_bit = 26'd1 << (24 - digit);

    if (state.is_sqrt) begin
      term_plus = {2'b00, state.root, 1'b0} | (29'd1 << (24 - digit));
      term_minus = {2'b00, state.root_minus, 1'b0} | (29'd3 << (24 - digit));
    end else begin
      term_plus = state.divisor;
      term_minus = state.divisor;
    end

    // Next digit for a plus, a minus and a zero digit now
    for (int c = 0; c < 3; c++) begin
      option = (c == 0) ? ~term_plus[27:22] : ((c == 1) ? term_minus[27:22] : 6'd0);
      top_sum = sum2[27:23] ^ carry2[27:23] ^ option[5:1];
      top_carry = (sum2[26:22] & carry2[26:22]) | (sum2[26:22] & option[4:0])
                | (carry2[26:22] & option[4:0]);
      choice[c] = select_digit(top_sum, top_carry);
    end

    if (state.plus) begin
      addend = ~term_plus;
      next.plus = choice[0][1];
      next.minus = choice[0][0];
    end else if (state.minus) begin
      addend = term_minus;
      next.plus = choice[1][1];
      next.minus = choice[1][0];
    end else begin
      addend = '0;
      next.plus = choice[2][1];
      next.minus = choice[2][0];
    end

    majority = (sum2[RESIDUAL-2:0] & carry2[RESIDUAL-2:0])
             | (sum2[RESIDUAL-2:0] & addend[RESIDUAL-2:0])
             | (carry2[RESIDUAL-2:0] & addend[RESIDUAL-2:0]);
    next.sum = sum2 ^ carry2 ^ addend;
    next.carry = {majority, state.plus};

    if (state.plus) begin
      next.root = state.root | digit_bit;
      next.root_minus = state.root;
    end else if (state.minus) begin
      next.root = state.root_minus | digit_bit;
      next.root_minus = state.root_minus;
    end else begin
      next.root = state.root;
      next.root_minus = state.root_minus | digit_bit;
    end
    return next;
  endfunction

  // ==========================================================================
  // Unpack
  // ==========================================================================

  logic        a_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  a_exponent_raw;
  logic [22:0] a_fraction;
  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic        b_sign;
  logic [7:0]  b_exponent;
  logic        b_zero;
  logic        b_inf;
  logic        b_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic        is_sqrt;
  logic        below;
  logic        odd;
  logic [1:0]  first_digit;
  state_t      unpacked;

  assign a_sign = in_a[31];
  assign a_exponent_raw = in_a[30:23];
  assign b_sign = in_b[31];
  assign b_exponent = in_b[30:23];
  assign a_mantissa = {1'b1, a_fraction};
  assign b_mantissa = {1'b1, in_b[22:0]};
  assign is_sqrt = (in_op == OP_SQRT);

  // Halving the smallest binade rounds at subnormal precision, so only an
  // all-ones fraction survives the flush, as the smallest normal.
  always_comb begin
    a_exponent = a_exponent_raw;
    a_fraction = in_a[22:0];
    if (in_op == OP_DIVH && a_exponent_raw != 8'hFF) begin
      if (a_exponent_raw == 8'd1 && in_a[22:0] == 23'h7FFFFF) begin
        a_fraction = 23'd0;
      end else if (a_exponent_raw <= 8'd1) begin
        a_exponent = 8'd0;
      end else begin
        a_exponent = a_exponent_raw - 8'd1;
      end
    end
  end

  assign a_zero = (a_exponent == 8'd0);
  assign a_inf = (a_exponent == 8'hFF) && (a_fraction == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) && (a_fraction != 23'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign b_inf = (b_exponent == 8'hFF) && (in_b[22:0] == 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (in_b[22:0] != 23'd0);
  assign below = (a_mantissa < b_mantissa);
  assign odd = !b_exponent[0];

  always_comb begin
    unpacked = '0;
    unpacked.valid = in_valid;
    unpacked.tag = in_tag;
    unpacked.is_sqrt = is_sqrt;
    unpacked.divisor = {4'd0, b_mantissa, 1'b0};

    // The root starts at 1 with the residual x/4 - 1, for x scaled into [1, 4).
    // The dividend enters as a/4, or as a/2 below b, so that the quotient
    // lies in [1/2, 1).
    if (is_sqrt) begin
      unpacked.sign = b_sign;
      unpacked.exponent = 10'(({2'b00, b_exponent} + 10'd126 + 10'(b_exponent[0])) >> 1);
      unpacked.sum = (odd ? {4'd0, b_mantissa, 1'b0} : {5'd0, b_mantissa}) - (29'd1 << 25);
      unpacked.root = 26'd1 << 25;
      if (b_nan || (b_sign && !b_zero)) begin
        unpacked.kind = KIND_NAN;
      end else if (b_zero) begin
        unpacked.kind = KIND_ZERO;
      end else if (b_inf) begin
        unpacked.kind = KIND_INF;
      end else begin
        unpacked.kind = KIND_NORMAL;
      end
    end else begin
      unpacked.sign = a_sign ^ b_sign;
      unpacked.exponent = $signed({2'b00, a_exponent}) - $signed({2'b00, b_exponent})
                        + 10'sd127 - $signed({9'd0, below});
      unpacked.sum = below ? {4'd0, a_mantissa, 1'b0} : {5'd0, a_mantissa};
      if (a_nan || b_nan || (a_zero && b_zero) || (a_inf && b_inf)) begin
        unpacked.kind = KIND_NAN;
      end else if (a_inf || b_zero) begin
        unpacked.kind = KIND_INF;
      end else if (a_zero || b_inf) begin
        unpacked.kind = KIND_ZERO;
      end else begin
        unpacked.kind = KIND_NORMAL;
      end
    end

    // The residual starts with no carry part.
    first_digit = select_digit(unpacked.sum[RESIDUAL-2:RESIDUAL-6], 5'd0);
    unpacked.plus = first_digit[1];
    unpacked.minus = first_digit[0];
  end

  // ==========================================================================
  // Digit stages
  // ==========================================================================

  // Digit 0 is taken in the unpack stage, which leaves the last digit stage
  // one step short. Its carry part is zero and its choices do not wait for
  // the first digit, so only the addend and digit muxes are added there.
  state_t first;
  state_t stage_q [STAGES+1];

  assign first = srt_step(unpacked, 0);

  always_ff @(posedge clk) begin
    stage_q[0] <= first;
    if (!rst_n) begin
      stage_q[0].valid <= 1'b0;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    state_t chain;

    always_comb begin
      chain = stage_q[s];
      for (int i = 0; i < ITERATIONS_PER_STAGE; i++) begin
        if (1 + s * ITERATIONS_PER_STAGE + i < DIGITS - 1) begin
          chain = srt_step(chain, 1 + s * ITERATIONS_PER_STAGE + i);
        end
      end
    end

    always_ff @(posedge clk) begin
      stage_q[s+1] <= chain;
      if (!rst_n) begin
        stage_q[s+1].valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Correct, round and pack
  // ==========================================================================

  // The last digit is added here. A negative remainder takes the root one
  // unit lower, and since root_minus is root less that unit, both choices
  // round to (root >> 1) or one more, so the increment runs beside the
  // remainder sign. A quotient or root of binary32 operands is never a tie,
  // so the round bit alone decides.

  // The divisor, lower root and next digit of the final state are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  state_t              last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RESIDUAL-1:0] remainder;
  logic                sign;
  logic [1:0]          kind;
  logic signed [9:0]   exponent;
  logic [23:0]         root;
  logic                negative;
  logic [22:0]         fraction;
  logic [22:0]         fraction_up;
  logic                carry_up;
  logic                round_up;
  logic                ones;
  logic signed [9:0]   exponent_up;

  assign last = srt_step(stage_q[STAGES], DIGITS - 1);
  assign remainder = last.sum + last.carry;
  assign sign = last.sign;
  assign kind = last.kind;
  assign exponent = last.exponent;
  assign root = last.root[23:0];
  assign negative = remainder[RESIDUAL-1];
  assign fraction = root[23:1];
  assign {carry_up, fraction_up} = {1'b0, fraction} + 24'd1;
  assign round_up = root[0] && !negative;
  assign exponent_up = exponent + 10'sd1;

  // Fraction of the corrected quotient all ones, for the flush boundary
  assign ones = (negative && !root[0]) ? (fraction == 23'd0) : (fraction == 23'h7FFFFF);

  always_comb begin
    if (kind == KIND_NAN) begin
      out_result = 32'h7FC00000;
    end else if (kind == KIND_INF) begin
      out_result = {sign, 8'hFF, 23'd0};
    end else if (kind == KIND_ZERO) begin
      out_result = {sign, 31'd0};
    end else if (exponent == 10'sd0 && ones) begin
      out_result = {sign, 8'd1, 23'd0};
    end else if (exponent <= 10'sd0) begin
      out_result = {sign, 31'd0};
    end else if (round_up && carry_up) begin
      out_result = (exponent_up >= 10'sd255) ? {sign, 8'hFF, 23'd0}
                                             : {sign, exponent_up[7:0], 23'd0};
    end else if (exponent >= 10'sd255) begin
      out_result = {sign, 8'hFF, 23'd0};
    end else begin
      out_result = {sign, exponent[7:0], round_up ? fraction_up : fraction};
    end
  end

  assign out_valid = last.valid;
  assign out_tag = last.tag;

endmodule
