// ============================================================================
// ndt_stage.sv
// Record staging and record stream output
// ============================================================================

module ndt_stage
  import ndt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_end,
  input  logic [319:0] in_record,

  output logic [127:0] rec_tdata,
  output logic         rec_tvalid,
  output logic         rec_tlast,
  input  logic         rec_tready,

  output logic         record_sent,
  output logic         marker_sent
);

  localparam int DEPTH       = 64;
  localparam int COUNT_WIDTH = $clog2(4 * NUM_BANKS * BINS + 1);

  logic [5:0]             write_ptr;
  logic [5:0]             read_ptr;
  logic [6:0]             stored;
  logic [COUNT_WIDTH-1:0] frame_records;
  logic                   read_pending;
  logic                   running;
  logic [320:0]           packet;
  logic                   packet_valid;
  logic [1:0]             beat;

  logic                   fetch;
  logic                   write;
  logic [320:0]           entry;
  logic [511:0]           macro_wr_data;
  logic [511:0]           macro_rd_data;
  logic                   load_beat;
  logic                   handshake;
  logic                   unused_rd_data;

  // Port use, reads first
  assign fetch    = (stored != 7'd0) & ~packet_valid & ~read_pending;
  assign in_ready = running & (stored != 7'(DEPTH)) & ~fetch;
  assign write    = in_valid & in_ready;

  // A marker entry carries the frame's record count in place of a record
  assign entry = in_end ? {1'b1, 288'd0, 32'(frame_records)} : {1'b0, in_record};

  assign macro_wr_data = {191'd0, entry};

  // Staging memory, one entry per record
  for (genvar half = 0; half < 2; half++) begin : g_sram
    ndt_sram_64x256 u_sram (
      .clk     (clk),
      .enable  (write | fetch),
      .write   (write),
      .addr    (write ? write_ptr : read_ptr),
      .wr_data (macro_wr_data[256*half +: 256]),
      .rd_data (macro_rd_data[256*half +: 256])
    );
  end

  assign unused_rd_data = ^macro_rd_data[511:321];

  // Pointers and record count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= 6'd0;
      read_ptr      <= 6'd0;
      stored        <= 7'd0;
      frame_records <= '0;
      read_pending  <= 1'b0;
      running       <= 1'b0;
    end else begin
            if (write) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (fetch) begin
        read_ptr <= read_ptr + 6'd1;
      end
      stored       <= stored + {6'd0, write} - {6'd0, fetch};
      read_pending <= fetch;
      running      <= 1'b1;
      if (write) begin
        frame_records <= in_end ? '0 : frame_records + 1'b1;
      end
    end
  end

  // Packet register on the macro output
  always_ff @(posedge clk) begin
    if (read_pending) begin
      packet <= macro_rd_data[320:0];
    end
  end

  // Beat output register
  assign load_beat = packet_valid & (~rec_tvalid | rec_tready);
  assign handshake = rec_tvalid & rec_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      beat         <= 2'd0;
      rec_tvalid   <= 1'b0;
      rec_tlast    <= 1'b0;
    end else begin
      if (read_pending) begin
        packet_valid <= 1'b1;
      end else if (load_beat & (beat == 2'd2)) begin
        packet_valid <= 1'b0;
      end
      if (load_beat) begin
        beat       <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
        rec_tvalid <= 1'b1;
        rec_tlast  <= (beat == 2'd2);
      end else if (rec_tready) begin
        rec_tvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      case (beat)
        2'd0:    rec_tdata <= packet[127:0];
        2'd1:    rec_tdata <= packet[255:128];
        default: rec_tdata <= {63'd0, packet[320:256]};
      endcase
    end
  end

  // Sent packets, registered off the rec_tready input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_sent <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      record_sent <= handshake & rec_tlast & ~rec_tdata[64];
      marker_sent <= handshake & rec_tlast & rec_tdata[64];
    end
  end

endmodule
