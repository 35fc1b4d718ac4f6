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
  logic         out_move;

  logic [10:0]  off_x;
  logic [10:0]  off_y;
  logic [10:0]  off_z;
  logic [164:0] delta;

  logic         out_valid_q;
  logic         out_marker_q;
  logic [29:0]  out_key_q;
  logic [164:0] out_delta_q;

  // Handshake
  assign out_move   = ~out_valid_q | out_ready;
  assign entry_move = ~entry_valid_q | out_move;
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

  assign delta[10:0]    = off_x;
  assign delta[21:11]   = off_y;
  assign delta[32:22]   = off_z;
  assign delta[54:33]   = off_x * off_x;
  assign delta[76:55]   = off_x * off_y;
  assign delta[98:77]   = off_x * off_z;
  assign delta[120:99]  = off_y * off_y;
  assign delta[142:121] = off_y * off_z;
  assign delta[164:143] = off_z * off_z;

  // Product register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_move) begin
      out_valid_q <= entry_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_move && entry_valid_q) begin
      out_marker_q <= entry_q[63];
      out_key_q    <= entry_q[29:0];
      out_delta_q  <= delta;
    end
  end

  assign out_valid  = out_valid_q;
  assign out_marker = out_marker_q;
  assign out_key    = out_key_q;
  assign out_delta  = out_delta_q;

endmodule
