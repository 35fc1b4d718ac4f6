// ============================================================================
// ndt_tb_pkg.sv
// Register map and beat helpers for the testbench
// ============================================================================

package ndt_tb_pkg;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONFIG      = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_POINTS      = 12'h014;
  localparam logic [11:0] REG_SKIPPED     = 12'h018;
  localparam logic [11:0] REG_RANGE_DROPS = 12'h01C;
  localparam logic [11:0] REG_FULL_DROPS  = 12'h020;
  localparam logic [11:0] REG_SAT_HITS    = 12'h024;
  localparam logic [11:0] REG_RECORDS     = 12'h028;
  localparam logic [11:0] REG_FRAMES      = 12'h02C;

  localparam logic [31:0] ID_VALUE        = 32'h4E44_5401;
  localparam int          SHIFT_RESET     = 10;
  localparam int          SHIFT_MAX       = 11;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  // Interrupt causes
  localparam int IRQ_FRAME_DONE = 0;
  localparam int IRQ_RANGE_DROP = 1;
  localparam int IRQ_FULL_DROP  = 2;
  localparam int IRQ_SAT_HIT    = 3;
  localparam int IRQ_CFG_ERR    = 4;

  // STATUS fields
  localparam int STATUS_READY    = 0;
  localparam int STATUS_OPEN     = 1;
  localparam int STATUS_DRAINING = 2;
  localparam int STATUS_BUSY     = 3;

  // ==========================================================================
  // Counters in register order
  // ==========================================================================

  localparam int COUNTERS = 7;

  function automatic logic [11:0] counter_offset(input int index);
    case (index)
      0:       return REG_POINTS;
      1:       return REG_SKIPPED;
      2:       return REG_RANGE_DROPS;
      3:       return REG_FULL_DROPS;
      4:       return REG_SAT_HITS;
      5:       return REG_RECORDS;
      default: return REG_FRAMES;
    endcase
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      0:       return "POINTS";
      1:       return "SKIPPED";
      2:       return "RANGE_DROPS";
      3:       return "FULL_DROPS";
      4:       return "SAT_HITS";
      5:       return "RECORDS";
      default: return "FRAMES";
    endcase
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int META_WORDS      = 16;
  localparam int META_SHIFT      = 0;
  localparam int META_BEATS      = 1;
  localparam int META_REC_BEATS  = 2;
  localparam int META_COUNTERS   = 3;
  localparam int META_VOXELS     = 10;

  localparam int POINT_DEPTH     = 1 << 17;
  localparam int RECORD_DEPTH    = 1 << 15;

  // Lines that $readmemh leaves alone keep bit 67 or 131 set, so a short file is seen.
  localparam logic [67:0]  POINT_EMPTY  = {1'b1, 67'b0};
  localparam logic [131:0] RECORD_EMPTY = {1'b1, 131'b0};

  // ==========================================================================
  // Voxel hash
  // ==========================================================================

  function automatic logic [15:0] crc_key(input logic [29:0] key);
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

  function automatic int bank_of(input logic [15:0] hash, input int banks);
    return (int'(hash[7:2]) * banks) >> 6;
  endfunction

  // ==========================================================================
  // Beats
  // ==========================================================================

  function automatic logic [63:0] point_beat(input int x, input int y, input int z, input bit skip);
    logic [63:0] beat;
    beat = '0;
    beat[19:0]  = 20'(x);
    beat[39:20] = 20'(y);
    beat[59:40] = 20'(z);
    beat[60]    = skip;
    return beat;
  endfunction

  function automatic logic [29:0] voxel_key(input int ix, input int iy, input int iz);
    return {10'(iz), 10'(iy), 10'(ix)};
  endfunction

  // Beat k of the frame-end marker packet, with tlast in bit 128
  function automatic logic [128:0] marker_beat(input int k, input logic [31:0] records);
    logic [128:0] beat;
    beat = '0;
    if (k == 0) begin
      beat[31:0] = records;
    end
    if (k == 2) begin
      beat[64]  = 1'b1;
      beat[128] = 1'b1;
    end
    return beat;
  endfunction

  // Exact binary32 of an integer below 2^24 in magnitude
  function automatic logic [31:0] integer_float(input int value);
    int unsigned magnitude;
    int          top;
    if (value == 0) begin
      return 32'h0;
    end
    magnitude = (value < 0) ? int'(-value) : int'(value);
    top = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (magnitude[bit_index]) top = bit_index;
    end
    return {value < 0, 8'(127 + top), 23'((magnitude << (23 - top)) & 32'h7F_FFFF)};
  endfunction

  // Record of a voxel whose points all lie on its corner. The covariance is zero, every eigenvalue
  // takes the floor of 1/12 (flag set), and the precision diagonal is 1/FLOOR, exactly 12.0.
  localparam logic [31:0] FLOOR_PRECISION = 32'h4140_0000;

  function automatic logic [128:0] corner_record_beat(input int k, input int ix, input int iy, input int iz,
                                                      input int shift);
    logic [319:0] record;
    record          = '0;
    record[29:0]    = {10'(iz), 10'(iy), 10'(ix)};
    record[30]      = 1'b1;
    record[63:32]   = integer_float(ix <<< shift);
    record[95:64]   = integer_float(iy <<< shift);
    record[127:96]  = integer_float(iz <<< shift);
    record[159:128] = FLOOR_PRECISION;
    record[255:224] = FLOOR_PRECISION;
    record[319:288] = FLOOR_PRECISION;
    case (k)
      0:       return {1'b0, record[127:0]};
      1:       return {1'b0, record[255:128]};
      default: return {1'b1, 64'h0, record[319:256]};
    endcase
  endfunction

  // A binary32 field is Inf or NaN when its exponent is all ones
  function automatic bit not_finite(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

endpackage
