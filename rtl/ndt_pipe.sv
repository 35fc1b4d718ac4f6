// ============================================================================
// ndt_pipe.sv
// Register stages for long partition links
// ============================================================================

module ndt_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2,
  parameter bit FLAGS  = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_bus,
  output logic [WIDTH-1:0] out_bus
);

  logic [WIDTH-1:0] stage_q [STAGES];
  logic             stage_rst_n [STAGES];

  // The reset travels down the pipe beside the data, one flop per stage, so
  // that no stage is reset across the whole length of the link. A stage
  // leaves reset in the same cycle as the data behind it and enters reset
  // a cycle per stage late, so the data ahead of the reset leaves the last
  // stage at the latest STAGES - 1 cycles after rst_n falls. That is
  // harmless only while the far end is still in reset then: a far end reset
  // with rst_n must stay in reset for at least STAGES cycles. The core and
  // register synchronizers hold every reset for at least three cycles
  // (ndt_sync_reset), and no pipe of the block is deeper than three stages.
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic [WIDTH-1:0] stage_in;

    if (i == 0) begin : g_first
      assign stage_in = in_bus;
      assign stage_rst_n[i] = rst_n;
    end else begin : g_next
      assign stage_in = stage_q[i-1];

      always_ff @(posedge clk) begin
        stage_rst_n[i] <= stage_rst_n[i-1];
      end
    end

    // Bit 0 is the valid or pulse bit and the only one with a reset. The
    // upper bits load on every edge, because an enable from the valid bit
    // would have to fan out along the channel to every payload flop. Both
    // ends hold their payload between transfers, so the stages stay quiet.
    // With FLAGS set every bit is a separate flag or count with a reset.
    always_ff @(posedge clk) begin
      if (!stage_rst_n[i]) begin
        stage_q[i][0] <= 1'b0;
      end else begin
        stage_q[i][0] <= stage_in[0];
      end
    end

    // Payload
    if (WIDTH > 1 && FLAGS) begin : g_flags
      always_ff @(posedge clk) begin
        if (!stage_rst_n[i]) begin
          stage_q[i][WIDTH-1:1] <= '0;
        end else begin
          stage_q[i][WIDTH-1:1] <= stage_in[WIDTH-1:1];
        end
      end
    end else if (WIDTH > 1) begin : g_payload
      always_ff @(posedge clk) begin
        stage_q[i][WIDTH-1:1] <= stage_in[WIDTH-1:1];
      end
    end
  end

  assign out_bus = stage_q[STAGES-1];

endmodule
