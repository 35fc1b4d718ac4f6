// ============================================================================
// tb_quant.sv
// Quantizer unit test
// ============================================================================

module tb_quant;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [3:0]  shift;
  logic        in_valid;
  logic        in_marker;
  logic [60:0] in_data;
  logic        out_valid;
  logic        out_marker;
  logic [29:0] out_key;
  logic [10:0] out_offset_x;
  logic [10:0] out_offset_y;
  logic [10:0] out_offset_z;
  logic        skip_event;
  logic        range_event;

  int errors = 0;
  int checks = 0;
  bit break_input;

  always #5 clk = ~clk;

  ndt_quant dut (.*);

  // Reference by floor division
  function automatic int floor_div(int value, int shift_amount);
    int scale = 1 << shift_amount;
    if (value >= 0) begin
      return value / scale;
    end
    return -((-value + scale - 1) / scale);
  endfunction

  task automatic check_point(int x, int y, int z, bit skip, int s);
    int          coord [3];
    int          index [3];
    int          offset [3];
    bit          in_range;
    logic [60:0] word;
    coord[0] = x;
    coord[1] = y;
    coord[2] = z;
    in_range = 1'b1;
    for (int axis = 0; axis < 3; axis++) begin
      index[axis]  = floor_div(coord[axis], s);
      offset[axis] = coord[axis] - index[axis] * (1 << s);
      if (index[axis] < -512 || index[axis] > 511) begin
        in_range = 1'b0;
      end
    end
    word = {skip, 20'(z), 20'(y), 20'(x)};

    // A broken input flips the lowest bit of x once
    if (break_input && checks == 0) begin
      word[0] = ~word[0];
    end

    @(negedge clk);
    shift    = 4'(s);
    in_valid = 1'b1;
    in_data  = word;
    @(negedge clk);
    in_valid = 1'b0;
    checks++;

    if (skip) begin
      if (out_valid || !skip_event || range_event) begin
        $display("FAIL skip beat (%0d, %0d, %0d) s=%0d", x, y, z, s);
        errors++;
      end
    end else if (!in_range) begin
      if (out_valid || !range_event || skip_event) begin
        $display("FAIL range drop (%0d, %0d, %0d) s=%0d", x, y, z, s);
        errors++;
      end
    end else begin
      if (!out_valid || range_event || skip_event
          || out_key != {10'(index[2]), 10'(index[1]), 10'(index[0])}
          || out_offset_x != 11'(offset[0])
          || out_offset_y != 11'(offset[1])
          || out_offset_z != 11'(offset[2])) begin
        $display("FAIL point (%0d, %0d, %0d) s=%0d key %h offsets %h %h %h",
                 x, y, z, s, out_key, out_offset_x, out_offset_y, out_offset_z);
        errors++;
      end
    end
  endtask

  localparam int COORD_MIN = -524288;
  localparam int COORD_MAX = 524287;

  initial begin
    break_input = $test$plusargs("break");
    rst_n     = 1'b0;
    shift     = 4'd0;
    in_valid  = 1'b0;
    in_marker = 1'b0;
    in_data   = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Smallest shift, edges on every axis
    check_point(511, 0, 0, 0, 0);
    check_point(-512, 0, 0, 0, 0);
    check_point(512, 0, 0, 0, 0);
    check_point(-513, 0, 0, 0, 0);
    check_point(0, 511, -512, 0, 0);
    check_point(0, 512, 0, 0, 0);
    check_point(0, -513, 0, 0, 0);
    check_point(0, 0, 512, 0, 0);
    check_point(0, 0, -513, 0, 0);
    check_point(-1, -1, -1, 0, 0);
    check_point(512, 0, 0, 1, 0);

    // Largest shift, where every 20-bit coordinate is in range
    check_point(COORD_MAX, COORD_MIN, -1, 0, 11);
    check_point(COORD_MIN, COORD_MAX, 2047, 0, 11);
    check_point(2048, -2048, -2049, 0, 11);
    check_point(-2047, 1, 0, 0, 11);

    // Next shift down, where the range limit falls inside 20 bits
    check_point(511 * 512 + 511, 0, 0, 0, 9);
    check_point(512 * 512, 0, 0, 0, 9);
    check_point(-512 * 512, 0, 0, 0, 9);
    check_point(-512 * 512 - 1, 0, 0, 0, 9);

    // Random points at every shift
    for (int n = 0; n < 2000; n++) begin
      check_point($urandom_range(0, 1048575) - 524288,
                  $urandom_range(0, 1048575) - 524288,
                  $urandom_range(0, 4095) - 2048,
                  ($urandom_range(0, 15) == 0), $urandom_range(0, 11));
    end

    // Marker passes through
    @(negedge clk);
    in_marker = 1'b1;
    @(negedge clk);
    in_marker = 1'b0;
    if (!out_marker || out_valid) begin
      $display("FAIL marker");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_quant %0d checks", checks);
      $finish;
    end else begin
      $fatal(1, "tb_quant %0d errors", errors);
    end
  end

endmodule
