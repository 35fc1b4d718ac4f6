// ============================================================================
// ndt_axis_in.sv
// Point stream skid buffer and frame-end marker
// ============================================================================

module ndt_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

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

  logic        push;
  logic        pop;
  logic        head_last;
  logic        emit_marker;
  logic [1:0]  count_next;
  logic        unused_reserved;

  // Bits 63:61 of a beat are reserved and dropped here
  assign unused_reserved = ^pt_tdata[63:61];

  // Handshake and release
  assign push        = pt_tvalid & ready_q;
  assign head_last   = slot_last[read_sel];
  assign pop         = (count != 2'd0) & room & ~marker_pending;
  assign emit_marker = marker_pending & room;
  assign count_next  = count + {1'b0, push} - {1'b0, pop};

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
    end else begin
      if (push) begin
        write_sel <= ~write_sel;
      end
      if (pop) begin
        read_sel <= ~read_sel;
      end
      count <= count_next;

      // pt_tready drops the cycle after the last beat of a frame
      ready_q <= enable & ~(push & pt_tlast) & (count_next != 2'd2);

      if (pop & head_last) begin
        marker_pending <= 1'b1;
      end else if (emit_marker) begin
        marker_pending <= 1'b0;
      end
    end
  end

  assign pt_tready   = ready_q;
  assign out_valid   = pop;
  assign out_marker  = emit_marker;
  assign out_data    = slot_data[read_sel];
  assign accept      = push;
  assign accept_last = push & pt_tlast;

endmodule
