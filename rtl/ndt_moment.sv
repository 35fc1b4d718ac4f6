// ============================================================================
// ndt_moment.sv
// Entry register and second-moment products
// ============================================================================

module ndt_moment (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [63:0]  in_data,
  output logic         in_ready,

  output logic         out_valid,
  output logic         out_marker,
  output logic [29:0]  out_key,
  output logic [164:0] out_delta,
  input  logic         out_ready
);

  logic         entry_valid_q;
  logic [63:0]  entry_q;
  logic         entry_move;
  logic         rows_move;
  logic         out_move;

  logic [10:0]  off_x;
  logic [10:0]  off_y;
  logic [10:0]  off_z;
  logic [35:0]  square [3];
  logic [36:0]  pair   [3];

  logic         rows_valid_q;
  logic         rows_marker_q;
  logic [29:0]  rows_key_q;
  logic [32:0]  rows_offset_q;
  logic [35:0]  square_q [3];
  logic [36:0]  pair_q   [3];
  logic [164:0] delta;

  logic         out_valid_q;
  logic         out_marker_q;
  logic [29:0]  out_key_q;
  logic [164:0] out_delta_q;

  // Full adder row, returned as {carry, sum}
  function automatic logic [43:0] compress(input logic [21:0] a, input logic [21:0] b,
                                           input logic [21:0] c);
    logic [21:0] sum;
    logic [21:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Product of two offsets as a sum row and a carry row. The tree never
  // sets sum bit 21 or carry bits 5:0, so those are not kept.
  function automatic logic [36:0] product_rows(input logic [10:0] a, input logic [10:0] b);
    logic [21:0] row [11];
    logic [21:0] sum [9];
    logic [21:0] carry [9];
    for (int i = 0; i < 11; i++) begin
      row[i] = b[i] ? (22'(a) << i) : 22'd0;
    end
    {carry[0], sum[0]} = compress(row[0], row[1], row[2]);
    {carry[1], sum[1]} = compress(row[3], row[4], row[5]);
    {carry[2], sum[2]} = compress(row[6], row[7], row[8]);
    {carry[3], sum[3]} = compress(sum[0], carry[0], sum[1]);
    {carry[4], sum[4]} = compress(carry[1], sum[2], carry[2]);
    {carry[5], sum[5]} = compress(sum[3], carry[3], sum[4]);
    {carry[6], sum[6]} = compress(carry[4], row[9], row[10]);
    {carry[7], sum[7]} = compress(sum[5], carry[5], sum[6]);
    {carry[8], sum[8]} = compress(sum[7], carry[7], carry[6]);
    return {carry[8][21:6], sum[8][20:0]};
  endfunction

  // Bit 1 of a square is always zero and is not kept either
  function automatic logic [35:0] square_rows(input logic [10:0] a);
    logic [36:0] rows;
    logic        unused_bit;
    rows       = product_rows(a, a);
    unused_bit = rows[1];
    return {rows[36:2], rows[0]};
  endfunction

  // Final adds
  function automatic logic [21:0] product_sum(input logic [36:0] rows);
    return {1'b0, rows[20:0]} + {rows[36:21], 6'd0};
  endfunction

  function automatic logic [21:0] square_sum(input logic [35:0] rows);
    return {1'b0, rows[19:1], 1'b0, rows[0]} + {rows[35:20], 6'd0};
  endfunction

  // Handshake
  assign out_move   = ~out_valid_q | out_ready;
  assign rows_move  = ~rows_valid_q | out_move;
  assign entry_move = ~entry_valid_q | rows_move;
  assign in_ready   = entry_move;

  // Entry register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else if (entry_move) begin
      entry_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_move && in_valid) begin
      entry_q <= in_data;
    end
  end

  // Offset products
  assign off_x = entry_q[40:30];
  assign off_y = entry_q[51:41];
  assign off_z = entry_q[62:52];

  assign square[0] = square_rows(off_x);
  assign square[1] = square_rows(off_y);
  assign square[2] = square_rows(off_z);
  assign pair[0]   = product_rows(off_x, off_y);
  assign pair[1]   = product_rows(off_x, off_z);
  assign pair[2]   = product_rows(off_y, off_z);

  // Carry-save register
  // A whole 11 x 11 multiply does not fit one cycle once placed, so the
  // products are held here as two rows each and added in the next stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid_q <= 1'b0;
    end else if (rows_move) begin
      rows_valid_q <= entry_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rows_move && entry_valid_q) begin
      rows_marker_q <= entry_q[63];
      rows_key_q    <= entry_q[29:0];
      rows_offset_q <= entry_q[62:30];
      square_q      <= square;
      pair_q        <= pair;
    end
  end

  // Final add
  assign delta[32:0]    = rows_offset_q;
  assign delta[54:33]   = square_sum(square_q[0]);
  assign delta[76:55]   = product_sum(pair_q[0]);
  assign delta[98:77]   = product_sum(pair_q[1]);
  assign delta[120:99]  = square_sum(square_q[1]);
  assign delta[142:121] = product_sum(pair_q[2]);
  assign delta[164:143] = square_sum(square_q[2]);

  // Product register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_move) begin
      out_valid_q <= rows_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_move && rows_valid_q) begin
      out_marker_q <= rows_marker_q;
      out_key_q    <= rows_key_q;
      out_delta_q  <= delta;
    end
  end

  assign out_valid  = out_valid_q;
  assign out_marker = out_marker_q;
  assign out_key    = out_key_q;
  assign out_delta  = out_delta_q;

endmodule
