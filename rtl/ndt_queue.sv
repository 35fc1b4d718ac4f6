// ============================================================================
// ndt_queue.sv
// Partition point queue with credit sender
// ============================================================================

module ndt_queue
  import ndt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_write,
  input  logic [63:0] in_entry,
  output logic        room,

  output logic        upd_valid,
  output logic [63:0] upd_data,
  input  logic        upd_credit
);

  localparam int DEPTH        = 64;
  localparam int CREDIT_WIDTH = $clog2(UPD_CREDITS + 1);

  // Ingress releases a point up to four cycles before it is written here
  // (release, quantizer, hash, write), so room is kept for four entries.
  localparam int ROOM_LIMIT   = DEPTH - 4;

  logic [5:0]              write_ptr;
  logic [5:0]              read_ptr;
  logic [6:0]              stored;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    credit_q;
  logic                    read_pending;
  logic                    held_valid;
  logic [63:0]             held_data;
  logic [63:0]             macro_data;

  logic                    have_credit;
  logic                    bypass;
  logic                    store;
  logic                    fetch;

  // Bypass only when nothing older is stored or on its way out
  assign have_credit = (credits != '0);
  assign bypass      = in_write & have_credit & (stored == 7'd0) & ~read_pending & ~held_valid;
  assign store       = in_write & ~bypass;
  assign fetch       = (stored != 7'd0) & have_credit;

  // Storage
  ndt_sram_64x64 u_sram (
    .clk     (clk),
    .wr_en   (store),
    .wr_addr (write_ptr),
    .wr_data (in_entry),
    .rd_en   (fetch),
    .rd_addr (read_ptr),
    .rd_data (macro_data)
  );

  // Pointers, occupancy and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= 6'd0;
      read_ptr     <= 6'd0;
      stored       <= 7'd0;
      credits      <= CREDIT_WIDTH'(UPD_CREDITS);
      credit_q     <= 1'b0;
      read_pending <= 1'b0;
      held_valid   <= 1'b0;
      room         <= 1'b0;
    end else begin
      if (store) begin
        write_ptr <= write_ptr + 6'd1;
      end
      if (fetch) begin
        read_ptr <= read_ptr + 6'd1;
      end
      stored       <= stored + {6'd0, store} - {6'd0, fetch};
      credit_q     <= upd_credit;
      credits      <= credits + CREDIT_WIDTH'(credit_q) - CREDIT_WIDTH'(bypass | fetch);
      read_pending <= fetch;
      held_valid   <= read_pending;
      room         <= (stored <= 7'(ROOM_LIMIT));
    end
  end

  // Macro output register
  always_ff @(posedge clk) begin
    if (read_pending) begin
      held_data <= macro_data;
    end
  end

  // Link output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= bypass | held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bypass | held_valid) begin
      upd_data <= bypass ? in_entry : held_data;
    end
  end

endmodule
