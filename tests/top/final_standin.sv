// ============================================================================
// final_standin.sv
// Finalize stand-in that packs the bin into the record
// ============================================================================

// The integration test checks the path around the finalize unit, so this
// module returns the bin fields unchanged in place of the arithmetic.
module ndt_final (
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

  localparam int DELAY = 5;

  logic       held;
  logic [7:0] wait_count;

  assign in_ready = rst_n & ~held;
  assign busy     = held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= 1'b0;
      out_valid  <= 1'b0;
      wait_count <= '0;
    end else if (in_valid & in_ready) begin
      held       <= 1'b1;
      wait_count <= 8'(DELAY);
      out_end    <= in_end;
      out_record <= {4'd0, in_m_xy[15:0], in_m_xz[15:0], in_m_yz[15:0], in_shift,
                     in_m_zz, in_m_yy, in_m_xx, in_sum_z, in_sum_y, in_sum_x,
                     in_count, 2'b00, in_key};
    end else if (held & ~out_valid) begin
      if (wait_count == 8'd0) begin
        out_valid <= 1'b1;
      end else begin
        wait_count <= wait_count - 8'd1;
      end
    end else if (out_valid & out_ready) begin
      out_valid <= 1'b0;
      held      <= 1'b0;
    end
  end

endmodule
