// ============================================================================
// ndt_sram_64x256.sv
// Single-port 64 x 256 SRAM wrapper
// ============================================================================

module ndt_sram_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data
);

  fakeram7_64x256 u_macro (
    .rd_out  (rd_data),
    .wd_in   (wr_data),
    .addr_in (addr),
    .we_in   (write),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule
