// ============================================================================
// fakeram_256x128.v
// Behavioural model of the 256 x 128 single-port SRAM
// ============================================================================

module fakeram_256x128 (
  output reg  [127:0]  rd_out,
  input  wire [127:0]  wd_in,
  input  wire [7:0]    addr_in,
  input  wire          we_in,
  input  wire          ce_in,
  input  wire          clk
);

  reg [127:0] mem [0:255];

  // A write replaces the word. rd_out keeps its last value during a write,
  // which stands in for the undefined output of the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
