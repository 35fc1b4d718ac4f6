// ============================================================================
// tb_hash.sv
// Hash stage unit test
// ============================================================================

module tb_hash;
  import ndt_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_marker;
  logic [29:0] in_key;
  logic [10:0] in_offset_x;
  logic [10:0] in_offset_y;
  logic [10:0] in_offset_z;
  logic [3:0]  out_write;
  logic [63:0] out_entry;

  int errors = 0;
  bit break_input;

  always #5 clk = ~clk;

  ndt_hash dut (.*);

  // Keys and CRC-16 values worked bit by bit from the hash definition
  localparam int VECTORS = 7;

  logic [29:0] vector_key  [VECTORS] = '{30'h00000000, 30'h00000001, 30'h3FFFFFFF, 30'h20000000,
                                         30'h12345678, 30'h3FF015F0, 30'h2AAAAAAA};
  logic [15:0] vector_hash [VECTORS] = '{16'h2130, 16'h3111, 16'h0B5B, 16'h167E,
                                         16'h951C, 16'h29FC, 16'hE29D};
  logic [2:0]  vector_bank [VECTORS] = '{3'd0, 3'd0, 3'd1, 3'd1, 3'd0, 3'd3, 3'd2};

  task automatic send_point(logic [29:0] key, logic [10:0] x, logic [10:0] y, logic [10:0] z,
                            logic [1:0] partition);
    @(negedge clk);
    in_valid    = 1'b1;
    in_key      = key;
    in_offset_x = x;
    in_offset_y = y;
    in_offset_z = z;
    @(negedge clk);
    in_valid = 1'b0;
    if (out_write != (4'b0001 << partition) || out_entry != {1'b0, z, y, x, key}) begin
      $display("FAIL key %h: write %b entry %h", key, out_write, out_entry);
      errors++;
    end
  endtask

  initial begin
    break_input = $test$plusargs("break");
    rst_n     = 1'b0;
    in_valid  = 1'b0;
    in_marker = 1'b0;
    in_key    = '0;
    in_offset_x = '0;
    in_offset_y = '0;
    in_offset_z = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Package functions against the worked values
    for (int i = 0; i < VECTORS; i++) begin
      logic [29:0] key;
      key = vector_key[i];
      if (break_input && i == 2) begin
        key[0] = ~key[0];
      end
      if (ndt_hash(key) != vector_hash[i]
          || hash_partition(ndt_hash(key)) != vector_hash[i][1:0]
          || hash_bank(ndt_hash(key)) != vector_bank[i]
          || hash_slot(ndt_hash(key)) != vector_hash[i][15:8]) begin
        $display("FAIL hash of %h: %h", key, ndt_hash(key));
        errors++;
      end
    end

    // Stage output for the worked keys
    for (int i = 0; i < VECTORS; i++) begin
      send_point(vector_key[i], 11'(i), 11'h7FF, 11'(3 * i), vector_hash[i][1:0]);
    end

    // Nothing written without valid
    @(negedge clk);
    if (out_write != 4'b0000) begin
      $display("FAIL write without valid");
      errors++;
    end

    // Marker goes to all four queues
    in_marker = 1'b1;
    @(negedge clk);
    in_marker = 1'b0;
    if (out_write != 4'b1111 || out_entry != {1'b1, 63'd0}) begin
      $display("FAIL marker: write %b entry %h", out_write, out_entry);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_hash");
      $finish;
    end else begin
      $fatal(1, "tb_hash %0d errors", errors);
    end
  end

endmodule
