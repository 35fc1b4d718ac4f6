// ============================================================================
// ndt_frame.sv
// Frame control, event counters and interrupt causes
// ============================================================================

module ndt_frame
  import ndt_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      sts_ready,
  input  logic [3:0][2:0] sts_full_drops,
  input  logic [3:0][2:0] sts_sat_hits,

  input  logic            accept,
  input  logic            accept_last,
  input  logic            skip_event,
  input  logic            range_event,
  input  logic            drained,
  input  logic            record_sent,
  input  logic            marker_sent,
  input  logic            final_busy,

  input  logic            shift_load,
  input  logic [3:0]      shift_value,
  input  logic [3:0]      cause_clear,

  output logic [3:0]      frame_shift,
  output logic [7:0]      status,
  output logic [3:0]      causes,
  output logic [31:0]     points,
  output logic [31:0]     skipped,
  output logic [31:0]     range_drops,
  output logic [31:0]     full_drops,
  output logic [31:0]     sat_hits,
  output logic [31:0]     records,
  output logic [31:0]     frames
);

  logic [3:0]      ready_q;
  logic [3:0][2:0] full_q;
  logic [3:0][2:0] sat_q;
  logic [4:0]      full_sum;
  logic [4:0]      sat_sum;
  logic            all_ready;
  logic            frame_open;
  logic            draining;
  logic            busy_q;
  logic            accept_q;
  logic [3:0]      clear_seen;
  logic [3:0]      clear_pulse;
  logic [3:0]      cause_set;

  // ==========================================================================
  // Partition status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q   <= 4'b0000;
      full_q    <= '0;
      sat_q     <= '0;
      full_sum  <= 5'd0;
      sat_sum   <= 5'd0;
      all_ready <= 1'b0;
      busy_q    <= 1'b0;
    end else begin
      ready_q   <= sts_ready;
      full_q    <= sts_full_drops;
      sat_q     <= sts_sat_hits;
      full_sum  <= 5'(full_q[0]) + 5'(full_q[1]) + 5'(full_q[2]) + 5'(full_q[3]);
      sat_sum   <= 5'(sat_q[0]) + 5'(sat_q[1]) + 5'(sat_q[2]) + 5'(sat_q[3]);
      all_ready <= &ready_q;
      busy_q    <= final_busy;
    end
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  // The shift follows the ingress copy, which loads at the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open  <= 1'b0;
      draining    <= 1'b0;
      frame_shift <= 4'(VOXEL_SHIFT_RESET);
    end else begin
      if (accept_last) begin
        frame_open <= 1'b0;
      end else if (accept) begin
        frame_open <= 1'b1;
      end

      if (accept_last) begin
        draining <= 1'b1;
      end else if (drained) begin
        draining <= 1'b0;
      end

      if (shift_load) begin
        frame_shift <= shift_value;
      end
    end
  end

  assign status = {frame_shift, busy_q, draining, frame_open, all_ready};

  // ==========================================================================
  // Event counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      points      <= 32'd0;
      skipped     <= 32'd0;
      range_drops <= 32'd0;
      full_drops  <= 32'd0;
      sat_hits    <= 32'd0;
      records     <= 32'd0;
      frames      <= 32'd0;
    end else begin
      if (accept_q) begin
        points <= points + 32'd1;
      end
      if (skip_event) begin
        skipped <= skipped + 32'd1;
      end
      if (range_event) begin
        range_drops <= range_drops + 32'd1;
      end
      if (full_sum != 5'd0) begin
        full_drops <= full_drops + 32'(full_sum);
      end
      if (sat_sum != 5'd0) begin
        sat_hits <= sat_hits + 32'(sat_sum);
      end
      if (record_sent) begin
        records <= records + 32'd1;
      end
      if (marker_sent) begin
        frames <= frames + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Interrupt causes
  // ==========================================================================

  // The register block holds a clear for a whole register cycle. Only its
  // first core cycle clears, and a cause set in that cycle stays set.
  assign clear_pulse = cause_clear & ~clear_seen;
  assign cause_set   = {sat_sum != 5'd0, full_sum != 5'd0, range_event, marker_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 4'd0;
      causes     <= 4'd0;
    end else begin
      clear_seen <= cause_clear;
      causes     <= (causes & ~clear_pulse) | cause_set;
    end
  end

endmodule
