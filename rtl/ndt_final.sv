// ============================================================================
// ndt_final.sv
// Voxel finalize: mean, Jacobi solve, clamped inverse
// ============================================================================

module ndt_final
  import ndt_final_program_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_end,
  input  logic [29:0]  in_key,
  input  logic [15:0]  in_count,
  input  logic [31:0]  in_sum_x,
  input  logic [31:0]  in_sum_y,
  input  logic [31:0]  in_sum_z,
  input  logic [39:0]  in_m_xx,
  input  logic [39:0]  in_m_xy,
  input  logic [39:0]  in_m_xz,
  input  logic [39:0]  in_m_yy,
  input  logic [39:0]  in_m_yz,
  input  logic [39:0]  in_m_zz,
  input  logic [3:0]   in_shift,

  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_end,
  output logic [319:0] out_record,

  output logic         busy
);

  // ==========================================================================
  // Barrel sizes
  // ==========================================================================

  // Every unit must return its result before the context comes round again.
  // Results pass one register before they enter the ring, so the program is
  // scheduled for CONTEXTS, which must be the divider's latency plus two, and
  // for the conversion latency plus one.
  localparam int DIV_ITERATIONS  = 3;
  localparam int ADD_LATENCY     = 5;
  localparam int CONVERT_LATENCY = 2;
  localparam int DIV_LATENCY     = 1 + (23 + DIV_ITERATIONS - 1) / DIV_ITERATIONS;
  localparam int MUL_WRITE       = MUL_LATENCY + 2;
  localparam int ADD_WRITE       = ADD_LATENCY + 2;
  localparam int DIV_WRITE       = (DIV_LATENCY + 2) % CONTEXTS;
  localparam int CONVERT_WRITE   = CONVERT_LATENCY + 2;
  localparam int TICKET_WIDTH    = $clog2(CONTEXTS);
  localparam int CONVERSIONS     = 13;

  localparam logic [31:0] ONE   = 32'h3F800000;
  localparam logic [31:0] PCT   = 32'h3C23D70A;
  localparam logic [31:0] FLOOR = 32'h3DAAAAAB;

  typedef logic [REGISTERS-1:0][31:0] bank_t;

  function automatic logic [31:0] read_operand(input logic [4:0] code, input logic [31:0] mask,
                                               input bank_t head);
    logic [31:0] value;
    value = '0;
    for (int r = 0; r < REGISTERS; r++) begin
      if (mask[r] && code == 5'(r)) begin
        value = value | head[r];
      end
    end
    if (mask[SRC_ONE] && code == SRC_ONE) begin
      value = value | ONE;
    end
    if (mask[SRC_PCT] && code == SRC_PCT) begin
      value = value | PCT;
    end
    if (mask[SRC_FLOOR] && code == SRC_FLOOR) begin
      value = value | FLOOR;
    end
    return value;
  endfunction

  // ==========================================================================
  // Input conversion
  // ==========================================================================

  // A voxel takes a free context at the head, and its 13 values are then
  // converted on consecutive cycles while the source holds the input. Value
  // i lands at ring position i + 4 (modulo CONTEXTS), where the new context
  // is at that moment, and in_ready rises with the last conversion.
  logic        load;
  logic        convert_active;
  logic        convert_issue;
  logic [3:0]  convert_index;
  logic        convert_negative;
  logic [39:0] convert_magnitude;
  logic [9:0]  index_field;
  logic [9:0]  index_magnitude;
  logic        convert_out_valid;
  logic [3:0]  convert_out_tag;
  logic [31:0] convert_out_result;
  logic        convert_valid;
  logic [3:0]  convert_tag;
  logic [31:0] convert_result;

  assign convert_issue = load || convert_active;
  assign in_ready = convert_active && (convert_index == 4'(CONVERSIONS - 1));

  // Voxel index of the origin conversions, from the key
  always_comb begin
    case (convert_index)
      4'd10:   index_field = in_key[9:0];
      4'd11:   index_field = in_key[19:10];
      default: index_field = in_key[29:20];
    endcase
  end

  assign index_magnitude = index_field[9] ? 10'd0 - index_field : index_field;

  always_comb begin
    convert_negative = 1'b0;
    case (convert_index)
      4'd0:    convert_magnitude = {24'd0, in_count};
      4'd1:    convert_magnitude = {8'd0, in_sum_x};
      4'd2:    convert_magnitude = {8'd0, in_sum_y};
      4'd3:    convert_magnitude = {8'd0, in_sum_z};
      4'd4:    convert_magnitude = in_m_xx;
      4'd5:    convert_magnitude = in_m_xy;
      4'd6:    convert_magnitude = in_m_xz;
      4'd7:    convert_magnitude = in_m_yy;
      4'd8:    convert_magnitude = in_m_yz;
      4'd9:    convert_magnitude = in_m_zz;
      default: begin
        convert_negative = index_field[9];
        convert_magnitude = {19'd0, {11'd0, index_magnitude} << in_shift};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_active <= 1'b0;
      convert_index <= 4'd0;
    end else if (load) begin
      convert_active <= 1'b1;
      convert_index <= 4'd1;
    end else if (in_ready) begin
      convert_active <= 1'b0;
      convert_index <= 4'd0;
    end else if (convert_active) begin
      convert_index <= convert_index + 4'd1;
    end
  end

  ndt_fp_from_int #(.TAG_WIDTH(4)) u_convert (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (convert_issue),
    .in_tag       (convert_index),
    .in_negative  (convert_negative),
    .in_magnitude (convert_magnitude),
    .out_valid    (convert_out_valid),
    .out_tag      (convert_out_tag),
    .out_result   (convert_out_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
    end else begin
      convert_valid <= convert_out_valid;
    end
    if (convert_out_valid) begin
      convert_tag <= convert_out_tag;
      convert_result <= convert_out_result;
    end
  end

  // ==========================================================================
  // Context ring
  // ==========================================================================

  // Position 0 is the head, which reads operands and emits records. Results
  // land at the position their unit's latency reaches.
  bank_t                   ring       [CONTEXTS];
  bank_t                   ring_next  [CONTEXTS];
  logic [CONTEXTS-1:0]     ctx_valid;
  logic [CONTEXTS-1:0]     ctx_end;
  logic [CONTEXTS-1:0]     ctx_saturated;
  logic [CONTEXTS-1:0]     ctx_sign;
  logic [CONTEXTS-1:0]     ctx_zero;
  logic [CONTEXTS-1:0]     ctx_floor;
  logic [6:0]              ctx_pc     [CONTEXTS];
  logic [TICKET_WIDTH-1:0] ctx_ticket [CONTEXTS];
  logic [29:0]             ctx_key    [CONTEXTS];

  word_t                   word_early;
  word_t                   word;
  logic                    running;
  logic                    done;
  logic                    emit;
  logic [TICKET_WIDTH-1:0] load_ticket;
  logic [TICKET_WIDTH-1:0] emit_ticket;

  // The word is fetched for the context two steps before it reaches the
  // head, so that its operands can be read one step before.
  always_ff @(posedge clk) begin
    word_early <= program_word(ctx_pc[CONTEXTS-2]);
    word <= word_early;
  end

  assign running = ctx_valid[0] && (ctx_pc[0] != 7'(LENGTH));
  assign done = ctx_valid[0] && (ctx_pc[0] == 7'(LENGTH));
  assign emit = done && (ctx_ticket[0] == emit_ticket) && (!out_valid || out_ready);
  assign load = in_valid && !convert_active && (!ctx_valid[0] || emit);

  // ==========================================================================
  // Units
  // ==========================================================================

  logic [1:0][31:0] mul_a;
  logic [1:0][31:0] mul_b;
  logic [1:0][31:0] add_a;
  logic [1:0][31:0] add_b;
  logic [31:0]      div_a_read;
  logic [31:0]      div_b;

  logic [1:0]       mul_out_valid;
  logic [1:0][4:0]  mul_out_dest;
  logic [1:0][31:0] mul_out_result;
  logic [1:0]       add_out_valid;
  logic [1:0][5:0]  add_out_tag;
  logic [1:0][31:0] add_out_result;
  logic [1:0]       add_out_greater;
  logic             div_out_valid;
  logic [5:0]       div_out_tag;
  logic [31:0]      div_out_result;

  logic [1:0]       mul_valid;
  logic [1:0][4:0]  mul_dest;
  logic [1:0][31:0] mul_result;
  logic [1:0]       add_valid;
  logic [1:0][5:0]  add_tag;
  logic [1:0][31:0] add_result;
  logic [1:0]       add_greater;
  logic             div_valid;
  logic [5:0]       div_tag;
  logic [31:0]      div_result;

  logic [31:0]      div_a;

  // Operands are read one step before the head from the value the head is
  // about to take, which includes a divider result landing there.
  always_ff @(posedge clk) begin
    mul_a[0]   <= read_operand(word_early.mul[0].a, READ_MUL_0_A, ring_next[0]);
    mul_b[0]   <= read_operand(word_early.mul[0].b, READ_MUL_0_B, ring_next[0]);
    mul_a[1]   <= read_operand(word_early.mul[1].a, READ_MUL_1_A, ring_next[0]);
    mul_b[1]   <= read_operand(word_early.mul[1].b, READ_MUL_1_B, ring_next[0]);
    add_a[0]   <= read_operand(word_early.add[0].a, READ_ADD_0_A, ring_next[0]);
    add_b[0]   <= read_operand(word_early.add[0].b, READ_ADD_0_B, ring_next[0]);
    add_a[1]   <= read_operand(word_early.add[1].a, READ_ADD_1_A, ring_next[0]);
    add_b[1]   <= read_operand(word_early.add[1].b, READ_ADD_1_B, ring_next[0]);
    div_a_read <= read_operand(word_early.div.a, READ_DIV_A, ring_next[0]);
    div_b      <= read_operand(word_early.div.b, READ_DIV_B, ring_next[0]);
  end
  logic [1:0]       div_op;
  logic             div_half;
  logic             div_rect;

  ndt_fp_mul #(.TAG_WIDTH(5)) u_mul0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (running && word.mul[0].enable),
    .in_tag     (word.mul[0].dest),
    .in_a       (mul_a[0]),
    .in_b       (mul_b[0]),
    .out_valid  (mul_out_valid[0]),
    .out_tag    (mul_out_dest[0]),
    .out_result (mul_out_result[0])
  );

  ndt_fp_mul #(.TAG_WIDTH(5)) u_mul1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (running && word.mul[1].enable),
    .in_tag     (word.mul[1].dest),
    .in_a       (mul_a[1]),
    .in_b       (mul_b[1]),
    .out_valid  (mul_out_valid[1]),
    .out_tag    (mul_out_dest[1]),
    .out_result (mul_out_result[1])
  );

  ndt_fp_add #(.TAG_WIDTH(6)) u_add0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (running && word.add[0].enable),
    .in_tag      ({word.add[0].op[2], word.add[0].dest}),
    .in_op       (word.add[0].op[1:0]),
    .in_a        (add_a[0]),
    .in_b        (add_b[0]),
    .out_valid   (add_out_valid[0]),
    .out_tag     (add_out_tag[0]),
    .out_result  (add_out_result[0]),
    .out_greater (add_out_greater[0])
  );

  ndt_fp_add #(.TAG_WIDTH(6)) u_add1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (running && word.add[1].enable),
    .in_tag      ({word.add[1].op[2], word.add[1].dest}),
    .in_op       (word.add[1].op[1:0]),
    .in_a        (add_a[1]),
    .in_b        (add_b[1]),
    .out_valid   (add_out_valid[1]),
    .out_tag     (add_out_tag[1]),
    .out_result  (add_out_result[1]),
    .out_greater (add_out_greater[1])
  );

  // The reciprocal of g takes the sign of th, and becomes +0 when the pivot
  // a[pq] was zero, both as recorded by the context's half-divide.
  assign div_half = (word.div.op == DIV_HALF);
  assign div_rect = (word.div.op == DIV_RECT);
  assign div_op = div_rect ? DIV_DIV : word.div.op;

  always_comb begin
    div_a = div_a_read;
    if (div_rect) begin
      div_a[31] = ctx_sign[0];
    end
  end

  ndt_fp_div #(.TAG_WIDTH(6), .ITERATIONS_PER_STAGE(DIV_ITERATIONS)) u_div (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (running && word.div.enable),
    .in_tag     ({div_rect && ctx_zero[0], word.div.dest}),
    .in_op      (div_op),
    .in_a       (div_a),
    .in_b       (div_b),
    .out_valid  (div_out_valid),
    .out_tag    (div_out_tag),
    .out_result (div_out_result)
  );

  // Result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= '0;
      add_valid <= '0;
      div_valid <= 1'b0;
    end else begin
      mul_valid <= mul_out_valid;
      add_valid <= add_out_valid;
      div_valid <= div_out_valid;
    end

    for (int u = 0; u < 2; u++) begin
      if (mul_out_valid[u]) begin
        mul_dest[u] <= mul_out_dest[u];
        mul_result[u] <= mul_out_result[u];
      end
      if (add_out_valid[u]) begin
        add_tag[u] <= add_out_tag[u];
        add_result[u] <= add_out_result[u];
        add_greater[u] <= add_out_greater[u];
      end
    end

    if (div_out_valid) begin
      div_tag <= div_out_tag;
      div_result <= div_out_result;
    end
  end

  // ==========================================================================
  // Ring update
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < CONTEXTS; p++) begin
      ring_next[p] = ring[(p + CONTEXTS - 1) % CONTEXTS];
    end

    for (int u = 0; u < 2; u++) begin
      for (int r = 0; r < REGISTERS; r++) begin
        if (mul_valid[u] && mul_dest[u] == 5'(r) && (u == 0 ? WRITE_MUL_0[r] : WRITE_MUL_1[r])) begin
          ring_next[MUL_WRITE][r] = mul_result[u];
        end
        if (add_valid[u] && add_tag[u][4:0] == 5'(r) && (u == 0 ? WRITE_ADD_0[r] : WRITE_ADD_1[r])) begin
          ring_next[ADD_WRITE][r] = add_result[u];
        end
      end
    end

    for (int r = 0; r < REGISTERS; r++) begin
      if (div_valid && div_tag[4:0] == 5'(r) && WRITE_DIV[r]) begin
        ring_next[DIV_WRITE][r] = div_tag[5] ? 32'd0 : div_result;
      end
    end

    for (int i = 0; i < CONVERSIONS; i++) begin
      if (convert_valid && convert_tag == 4'(i)) begin
        ring_next[(i + CONVERT_WRITE) % CONTEXTS][LOAD_REGISTER[i]] = convert_result;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < CONTEXTS; p++) begin
      ring[p] <= ring_next[p];
    end
  end

  // Context state moves with the ring and changes only at the head.
  always_ff @(posedge clk) begin
    for (int p = 0; p < CONTEXTS; p++) begin
      ctx_valid[p] <= ctx_valid[(p + CONTEXTS - 1) % CONTEXTS];
      ctx_pc[p] <= ctx_pc[(p + CONTEXTS - 1) % CONTEXTS];
      ctx_ticket[p] <= ctx_ticket[(p + CONTEXTS - 1) % CONTEXTS];
      ctx_key[p] <= ctx_key[(p + CONTEXTS - 1) % CONTEXTS];
      ctx_end[p] <= ctx_end[(p + CONTEXTS - 1) % CONTEXTS];
      ctx_saturated[p] <= ctx_saturated[(p + CONTEXTS - 1) % CONTEXTS];
      ctx_sign[p] <= ctx_sign[(p + CONTEXTS - 1) % CONTEXTS];
      ctx_zero[p] <= ctx_zero[(p + CONTEXTS - 1) % CONTEXTS];
      ctx_floor[p] <= ctx_floor[(p + CONTEXTS - 1) % CONTEXTS];
    end

    // Head
    if (load) begin
      ctx_valid[1] <= 1'b1;
      ctx_pc[1] <= 7'd0;
      ctx_ticket[1] <= load_ticket;
      ctx_key[1] <= in_key;
      ctx_end[1] <= in_end;
      ctx_saturated[1] <= (in_count == 16'hFFFF);
    end else if (emit) begin
      ctx_valid[1] <= 1'b0;
    end else if (running) begin
      ctx_pc[1] <= ctx_pc[0] + 7'd1;
    end
    if (running && word.div.enable && div_half) begin
      ctx_sign[1] <= div_a[31] ^ div_b[31];
      ctx_zero[1] <= (div_b[30:23] == 8'd0);
    end

    // Floor flag from the maximum against FLOOR
    for (int u = 0; u < 2; u++) begin
      if (add_valid[u] && add_tag[u][5]) begin
        ctx_floor[ADD_WRITE] <= add_greater[u];
      end
    end

    if (!rst_n) begin
      ctx_valid <= '0;
    end
  end

  // ==========================================================================
  // Order and output
  // ==========================================================================

  // Contexts are loaded in input order and leave by ticket, so a context
  // that finished while the output was stalled waits for its turn.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_ticket <= '0;
      emit_ticket <= '0;
    end else begin
      if (load) begin
        load_ticket <= load_ticket + 1'b1;
      end
      if (emit) begin
        emit_ticket <= emit_ticket + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
    if (emit) begin
      out_end <= ctx_end[0];
      if (ctx_end[0]) begin
        out_record <= '0;
      end else begin
        out_record[29:0] <= ctx_key[0];
        out_record[30] <= ctx_floor[0];
        out_record[31] <= ctx_saturated[0];
        for (int i = 0; i < 9; i++) begin
          out_record[32*i+32 +: 32] <= ring[0][RECORD_REGISTER[i]];
        end
      end
    end
  end

  assign busy = (|ctx_valid) || out_valid || convert_active;

endmodule
