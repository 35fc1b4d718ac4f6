// ============================================================================
// ndt_sync_reset.sv
// Reset synchronizer with scan bypass
// ============================================================================

module ndt_sync_reset (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] sync_q;
  logic [1:0] hold_q;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Plain flops, so the distributed reset is an ordinary timed path
  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], sync_q[1]};
  end

  // The output is low while either plain flop is low, so that it acts at
  // the edge after hold_q[0] falls and is released as hold_q[1] rises. A
  // pin pulse of any width clears sync_q, which then stays low up to the
  // second edge, so the output stays low for at least three cycles. Every
  // register chain of the domain needs that: a chain whose stages take the
  // reset one cycle apart keeps the data ahead of the reset moving, and its
  // far end must still be in reset when that data leaves the last stage
  // (ndt_pipe). No chain in the block is deeper than three stages.

  // Scan control drives the reset straight from the pin. The select is built
  // from kit cells so that synthesis adds no consensus term, which would leave
  // a structural path from the raw pin to the logic in functional mode.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  AO32x1_ASAP7_75t_R u_bypass (
    .A1 (functional),
    .A2 (hold_q[1]),
    .A3 (hold_q[0]),
    .B1 (test_mode),
    .B2 (rst_in_n),
    .Y  (rst_out_n)
  );

endmodule
