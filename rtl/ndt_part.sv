// ============================================================================
// ndt_part.sv
// Map partition with NUM_BANKS voxel bin banks
// ============================================================================

module ndt_part
  import ndt_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,

  input  logic                        upd_valid,
  input  logic [63:0]                 upd_data,
  output logic                        upd_credit,

  output logic                        drn_valid,
  output logic [63:0]                 drn_data,
  output logic                        drn_last,
  input  logic                        drn_credit,

  output logic                        sts_ready,
  output logic [2:0]                  sts_full_drops,
  output logic [2:0]                  sts_sat_hits,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                 reset_n;
  logic                 upd_valid_q;
  logic [63:0]          upd_data_q;
  logic                 drn_credit_q;

  logic                 rx_fifo_valid;
  logic [63:0]          rx_fifo_data;
  logic                 rx_head_valid;
  logic [63:0]          rx_head_data;
  logic                 rx_take;
  logic                 rx_push;
  logic                 rx_pop;

  logic                 mom_valid;
  logic                 mom_marker;
  logic [29:0]          mom_key;
  logic [164:0]         mom_delta;
  logic                 mom_ready;

  logic [NUM_BANKS-1:0] bank_valid;
  logic [29:0]          bank_key   [NUM_BANKS];
  logic [7:0]           bank_home  [NUM_BANKS];
  logic [164:0]         bank_delta [NUM_BANKS];
  logic [NUM_BANKS-1:0] bank_pop;
  logic [NUM_BANKS-1:0] bank_idle;
  logic [NUM_BANKS-1:0] bank_ready;
  logic [NUM_BANKS-1:0] bank_full_drop;
  logic [NUM_BANKS-1:0] bank_sat_hit;
  logic [NUM_BANKS-1:0] bank_read;
  logic [NUM_BANKS-1:0] bank_clear;
  logic [7:0]           drain_slot;
  logic [31:0]          bin_key  [NUM_BANKS];
  logic [383:0]         bin_data [NUM_BANKS];

  logic                 frame_end;
  logic                 drain_done;
  logic                 beat_valid;
  logic [63:0]          beat_data;
  logic                 beat_last;

  logic [2:0]           full_drops;
  logic [2:0]           sat_hits;
  logic                 unused_test;
  logic                 unused_rx_full;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Reset
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      upd_valid_q  <= 1'b0;
      drn_credit_q <= 1'b0;
    end else begin
      upd_valid_q  <= upd_valid;
      drn_credit_q <= drn_credit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (upd_valid) begin
      upd_data_q <= upd_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      upd_credit     <= 1'b0;
      drn_valid      <= 1'b0;
      drn_last       <= 1'b0;
      sts_ready      <= 1'b0;
      sts_full_drops <= 3'd0;
      sts_sat_hits   <= 3'd0;
    end else begin
      upd_credit     <= rx_pop;
      drn_valid      <= beat_valid;
      drn_last       <= beat_valid & beat_last;
      sts_ready      <= &bank_ready;
      sts_full_drops <= full_drops;
      sts_sat_hits   <= sat_hits;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_valid) begin
      drn_data <= beat_data;
    end
  end

  // Scan is stitched in the layout
  assign scan_out    = {PART_SCAN_CHAINS{1'b0}};
  assign unused_test = ^{scan_en, test_mode, scan_in};

  // ==========================================================================
  // Receiving FIFO
  // ==========================================================================

  // An entry skips the FIFO when it is empty. Every entry that leaves,
  // bypassed or not, returns one credit, so the sender can never overrun it.
  ndt_fifo #(
    .WIDTH (64),
    .DEPTH (UPD_CREDITS)
  ) u_rx_fifo (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .push       (rx_push),
    .push_data  (upd_data_q),
    .pop        (rx_pop & rx_fifo_valid),
    .head_valid (rx_fifo_valid),
    .head_data  (rx_fifo_data),
    .full       (unused_rx_full)
  );

  assign rx_head_valid = rx_fifo_valid | upd_valid_q;
  assign rx_head_data  = rx_fifo_valid ? rx_fifo_data : upd_data_q;
  assign rx_pop        = rx_head_valid & rx_take;
  assign rx_push       = upd_valid_q & ~(~rx_fifo_valid & rx_take);

  // ==========================================================================
  // Moments and dispatch
  // ==========================================================================

  ndt_moment u_moment (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .in_valid   (rx_head_valid),
    .in_data    (rx_head_data),
    .in_ready   (rx_take),
    .out_valid  (mom_valid),
    .out_marker (mom_marker),
    .out_key    (mom_key),
    .out_delta  (mom_delta),
    .out_ready  (mom_ready)
  );

  ndt_dispatch u_dispatch (
    .clk        (clk_core),
    .rst_n      (reset_n),
    .in_valid   (mom_valid),
    .in_marker  (mom_marker),
    .in_key     (mom_key),
    .in_delta   (mom_delta),
    .in_ready   (mom_ready),
    .bank_valid (bank_valid),
    .bank_key   (bank_key),
    .bank_home  (bank_home),
    .bank_delta (bank_delta),
    .bank_pop   (bank_pop),
    .bank_idle  (bank_idle),
    .frame_end  (frame_end),
    .drain_done (drain_done)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    ndt_bank u_bank (
      .clk         (clk_core),
      .rst_n       (reset_n),
      .in_valid    (bank_valid[b]),
      .in_key      (bank_key[b]),
      .in_home     (bank_home[b]),
      .in_delta    (bank_delta[b]),
      .in_pop      (bank_pop[b]),
      .drain_read  (bank_read[b]),
      .drain_clear (bank_clear[b]),
      .drain_slot  (drain_slot),
      .bin_key     (bin_key[b]),
      .bin_data    (bin_data[b]),
      .ready       (bank_ready[b]),
      .idle        (bank_idle[b]),
      .full_drop   (bank_full_drop[b]),
      .sat_hit     (bank_sat_hit[b])
    );
  end

  always_comb begin
    full_drops = 3'd0;
    sat_hits   = 3'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      full_drops = full_drops + {2'd0, bank_full_drop[b]};
      sat_hits   = sat_hits + {2'd0, bank_sat_hit[b]};
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  ndt_drain u_drain (
    .clk           (clk_core),
    .rst_n         (reset_n),
    .start         (frame_end),
    .done          (drain_done),
    .bank_read     (bank_read),
    .bank_clear    (bank_clear),
    .slot          (drain_slot),
    .bin_key       (bin_key),
    .bin_data      (bin_data),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .credit_return (drn_credit_q)
  );

endmodule
