// ============================================================================
// ndt_dispatch.sv
// Bank select, bank FIFOs and frame-end hold
// ============================================================================

module ndt_dispatch
  import ndt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic                 in_marker,
  input  logic [29:0]          in_key,
  input  logic [164:0]         in_delta,
  output logic                 in_ready,

  output logic [NUM_BANKS-1:0] bank_valid,
  output logic [29:0]          bank_key   [NUM_BANKS],
  output logic [7:0]           bank_home  [NUM_BANKS],
  output logic [164:0]         bank_delta [NUM_BANKS],
  input  logic [NUM_BANKS-1:0] bank_pop,
  input  logic [NUM_BANKS-1:0] bank_idle,

  output logic                 frame_end,
  input  logic                 drain_done
);

  localparam int ENTRY_BITS = 30 + 8 + 165;
  localparam int FIFO_DEPTH = 4;

  logic [15:0]            hash;
  logic [2:0]             target;
  logic [7:0]             home;
  logic [ENTRY_BITS-1:0]  entry;
  logic [NUM_BANKS-1:0]   bank_full;
  logic [NUM_BANKS-1:0]   bank_push;
  logic                   target_full;
  logic                   quiet;
  logic                   draining_q;

  // Bank and home slot
  assign hash   = ndt_hash(in_key);
  assign target = hash_bank(hash);
  assign home   = hash_slot(hash);
  assign entry  = {in_delta, home, in_key};

  // Bank FIFOs
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_fifo
    logic [ENTRY_BITS-1:0] head;

    assign bank_push[b] = in_valid & ~in_marker & (target == b[2:0]) & ~bank_full[b];

    ndt_fifo #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (bank_push[b]),
      .push_data  (entry),
      .pop        (bank_pop[b]),
      .head_valid (bank_valid[b]),
      .head_data  (head),
      .full       (bank_full[b])
    );

    assign bank_key[b]   = head[29:0];
    assign bank_home[b]  = head[37:30];
    assign bank_delta[b] = head[ENTRY_BITS-1:38];
  end

  always_comb begin
    target_full = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (target == b[2:0]) begin
        target_full = bank_full[b];
      end
    end
  end

  // Frame end waits for every bank to write its last point
  assign quiet     = ~|bank_valid & &bank_idle;
  assign frame_end = in_valid & in_marker & ~draining_q & quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining_q <= 1'b0;
    end else if (frame_end) begin
      draining_q <= 1'b1;
    end else if (drain_done) begin
      draining_q <= 1'b0;
    end
  end

  // The marker leaves only when the drain has cleared every bin
  assign in_ready = in_marker ? (draining_q & drain_done) : ~target_full;

endmodule
