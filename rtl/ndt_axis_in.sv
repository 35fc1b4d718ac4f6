// ============================================================================
// ndt_axis_in.sv
// Point stream buffer, frame gate and frame shift
// ============================================================================

module ndt_axis_in
  import ndt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  part_ready,
  input  logic        resume,
  input  logic [3:0]  config_shift,
  output logic [3:0]  frame_shift,
  output logic        shift_loaded,

  input  logic [63:0] pt_tdata,
  input  logic        pt_tvalid,
  input  logic        pt_tlast,
  output logic        pt_tready,

  input  logic        room,
  output logic        out_valid,
  output logic        out_marker,
  output logic [60:0] out_data,

  output logic        accept,
  output logic        accept_last
);

  logic [60:0] slot_data [2];
  logic [1:0]  slot_last;
  logic        write_sel;
  logic        read_sel;
  logic [1:0]  count;
  logic        ready_q;
  logic        marker_pending;
  logic        parts_ready;
  logic        frame_open;
  logic        closed;

  logic        push;
  logic        pop;
  logic        head_last;
  logic        emit_marker;
  logic [1:0]  count_next;
  logic        closed_next;
  logic        shift_load;
  logic        unused_reserved;

  // Bits 63:61 of a beat are reserved and dropped here
  assign unused_reserved = ^pt_tdata[63:61];

  // Handshake and release
  assign push        = pt_tvalid & ready_q;
  assign head_last   = slot_last[read_sel];
  assign pop         = (count != 2'd0) & room & ~marker_pending;
  assign emit_marker = marker_pending & room;
  assign count_next  = count + {1'b0, push} - {1'b0, pop};
  assign closed_next = (push & pt_tlast) | (closed & ~resume);
  assign shift_load  = push & ~frame_open;

  // Two-entry buffer
  always_ff @(posedge clk) begin
    if (push) begin
      slot_data[write_sel] <= pt_tdata[60:0];
      slot_last[write_sel] <= pt_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_sel      <= 1'b0;
      read_sel       <= 1'b0;
      count          <= 2'd0;
      ready_q        <= 1'b0;
      marker_pending <= 1'b0;
      parts_ready    <= 1'b0;
      closed         <= 1'b0;
    end else begin
      if (push) begin
        write_sel <= ~write_sel;
      end
      if (pop) begin
        read_sel <= ~read_sel;
      end
      count <= count_next;

      // pt_tready drops the cycle after the last beat of a frame and stays
      // low until the last partition has drained
      parts_ready <= &part_ready;
      closed      <= closed_next;
      ready_q     <= parts_ready & ~closed_next & (count_next != 2'd2);

      if (pop & head_last) begin
        marker_pending <= 1'b1;
      end else if (emit_marker) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Frame shift
  // ==========================================================================

  // The quantizer's copy of CONFIG is taken as the first beat of a frame is
  // accepted. The frame controller follows it through a pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open   <= 1'b0;
      frame_shift  <= 4'(VOXEL_SHIFT_RESET);
      shift_loaded <= 1'b0;
    end else begin
      if (push & pt_tlast) begin
        frame_open <= 1'b0;
      end else if (push) begin
        frame_open <= 1'b1;
      end

      if (shift_load) begin
        frame_shift <= config_shift;
      end
      shift_loaded <= shift_load;
    end
  end

  assign pt_tready   = ready_q;
  assign out_valid   = pop;
  assign out_marker  = emit_marker;
  assign out_data    = slot_data[read_sel];
  assign accept      = push;
  assign accept_last = push & pt_tlast;

endmodule
