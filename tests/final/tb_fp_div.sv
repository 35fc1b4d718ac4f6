// ============================================================================
// tb_fp_div.sv
// Vector testbench for ndt_fp_div
// ============================================================================

module tb_fp_div;

  localparam int CAPACITY = 262144;
  localparam int TAG_WIDTH = 20;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 in_valid = 1'b0;
  logic [TAG_WIDTH-1:0] in_tag = '0;
  logic [127:0]         word = '0;
  logic                 out_valid;
  logic [TAG_WIDTH-1:0] out_tag;
  logic [31:0]          result;

  logic [127:0]         expected [CAPACITY];
  string                path;
  int                   total;
  int                   checked;
  int                   errors;

  ndt_fp_div #(.TAG_WIDTH(TAG_WIDTH)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .in_op      (word[125:124]),
    .in_a       (word[95:64]),
    .in_b       (word[63:32]),
    .out_result (result)
  );

  always #5 clk = !clk;

  // Any NaN matches an expected NaN
  function automatic logic same(input logic [31:0] actual, input logic [31:0] wanted);
    if (wanted[30:23] == 8'hFF && wanted[22:0] != 23'd0) begin
      return actual[30:23] == 8'hFF && actual[22:0] != 23'd0;
    end
    return actual == wanted;
  endfunction

  // Result check
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      int index;
      index = int'(out_tag);
      if (!same(result, expected[index][31:0])) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH %0d: vector %032x result %08x", index, expected[index], result);
        end
      end
      checked++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    for (int i = 0; i < CAPACITY; i++) begin
      expected[i] = '1;
    end
    $readmemh(path, expected);
    total = 0;
    while (total < CAPACITY && expected[total] != '1) begin
      total++;
    end
    if (total == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 0; i < total; i++) begin
      @(posedge clk);
      in_valid <= 1'b1;
      in_tag <= TAG_WIDTH'(i);
      word <= expected[i];
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (40) @(posedge clk);

    if (checked != total) begin
      $fatal(1, "checked %0d of %0d vectors", checked, total);
    end
    if (errors != 0) begin
      $fatal(1, "ndt_fp_div: %0d of %0d vectors failed", errors, total);
    end
    $display("PASS ndt_fp_div: %0d vectors", total);
    $finish;
  end

endmodule
