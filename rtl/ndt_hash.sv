// ============================================================================
// ndt_hash.sv
// Partition select and queue entry
// ============================================================================

module ndt_hash
  import ndt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic        in_marker,
  input  logic [29:0] in_key,
  input  logic [10:0] in_offset_x,
  input  logic [10:0] in_offset_y,
  input  logic [10:0] in_offset_z,

  output logic [3:0]  out_write,
  output logic [63:0] out_entry
);

  logic [1:0] partition;
  logic [3:0] select;

  assign partition = hash_partition(ndt_hash(in_key));

  // The marker goes to every queue
  always_comb begin
    select = 4'b0000;
    select[partition] = in_valid;
    if (in_marker) begin
      select = 4'b1111;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_write <= 4'b0000;
    end else begin
      out_write <= select;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid | in_marker) begin
      if (in_marker) begin
        out_entry <= {1'b1, 63'd0};
      end else begin
        out_entry <= {1'b0, in_offset_z, in_offset_y, in_offset_x, in_key};
      end
    end
  end

endmodule
