// ============================================================================
// ndt_pkg.sv
// Shared parameters and the voxel hash
// ============================================================================

package ndt_pkg;

  // Sizing
  localparam int NUM_BANKS         = 4;
  localparam int BINS              = 256;
  localparam int MIN_POINTS        = 6;

  // Voxel size
  localparam int VOXEL_SHIFT_MAX   = 11;
  localparam int VOXEL_SHIFT_RESET = 10;

  // Link credits
  localparam int UPD_CREDITS       = 16;
  localparam int DRN_CREDITS       = 8;

  // Scan chains
  localparam int PART_SCAN_CHAINS  = 20;
  localparam int TOP_SCAN_CHAINS   = 20;
  localparam int SCAN_CHAINS       = TOP_SCAN_CHAINS + 4 * PART_SCAN_CHAINS;

  // CRC-16, polynomial 0x1021, seed 0xFFFF, key fed from bit 29 down
  function automatic logic [15:0] ndt_hash(input logic [29:0] key);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 29; i >= 0; i--) begin
      feedback = crc[15] ^ key[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // Each field takes only its own bits of the hash
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] hash_partition(input logic [15:0] hash);
    return hash[1:0];
  endfunction

  // Multiply-high spreads the six-bit field evenly over any bank count
  function automatic logic [2:0] hash_bank(input logic [15:0] hash);
    logic [8:0] scaled;
    scaled = 9'(hash[7:2]) * 9'(NUM_BANKS);
    return scaled[8:6];
  endfunction

  function automatic logic [7:0] hash_slot(input logic [15:0] hash);
    return hash[15:8];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
