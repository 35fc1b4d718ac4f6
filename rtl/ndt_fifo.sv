// ============================================================================
// ndt_fifo.sv
// Flop FIFO with first-word fall-through
// ============================================================================

module ndt_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  function automatic int address_bits(input int depth);
    int bits;
    bits = 1;
    while ((1 << bits) < depth) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int                 ADDR_BITS = address_bits(DEPTH);
  localparam logic [ADDR_BITS-1:0] LAST    = ADDR_BITS'(DEPTH - 1);
  localparam logic [ADDR_BITS:0]   FULL    = (ADDR_BITS + 1)'(DEPTH);

  logic [WIDTH-1:0]     entry_q [DEPTH];
  logic [ADDR_BITS-1:0] write_ptr_q;
  logic [ADDR_BITS-1:0] read_ptr_q;
  logic [ADDR_BITS:0]   count_q;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= push_data;
    end
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == LAST) ? '0 : write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == LAST) ? '0 : read_ptr_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign head_valid = (count_q != '0);
  assign head_data  = entry_q[read_ptr_q];
  assign full       = (count_q == FULL);

endmodule
