// ============================================================================
// ndt_quant.sv
// Voxel key and in-voxel offsets
// ============================================================================

module ndt_quant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  shift,

  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [60:0] in_data,

  output logic        out_valid,
  output logic        out_marker,
  output logic [29:0] out_key,
  output logic [10:0] out_offset_x,
  output logic [10:0] out_offset_y,
  output logic [10:0] out_offset_z,

  output logic        skip_event,
  output logic        range_event
);

  logic signed [19:0] coord  [3];
  logic signed [19:0] index  [3];
  logic        [10:0] offset [3];
  logic        [2:0]  in_range;
  logic        [10:0] offset_mask;
  logic               skip;
  logic               keep;

  assign coord[0] = in_data[19:0];
  assign coord[1] = in_data[39:20];
  assign coord[2] = in_data[59:40];
  assign skip     = in_data[60];

  // Per-axis index and offset
  assign offset_mask = ~(11'h7FF << shift);

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    assign index[axis]  = coord[axis] >>> shift;
    assign offset[axis] = coord[axis][10:0] & offset_mask;
    assign in_range[axis] = (&index[axis][19:9]) | ~(|index[axis][19:9]);
  end

  assign keep = in_valid & ~skip & (&in_range);

  // Events and valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_marker  <= 1'b0;
      skip_event  <= 1'b0;
      range_event <= 1'b0;
    end else begin
      out_valid   <= keep;
      out_marker  <= in_marker;
      skip_event  <= in_valid & skip;
      range_event <= in_valid & ~skip & ~(&in_range);
    end
  end

  // Key and offsets
  always_ff @(posedge clk) begin
    if (keep) begin
      out_key      <= {index[2][9:0], index[1][9:0], index[0][9:0]};
      out_offset_x <= offset[0];
      out_offset_y <= offset[1];
      out_offset_z <= offset[2];
    end
  end

endmodule
