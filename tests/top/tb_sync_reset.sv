// ============================================================================
// tb_sync_reset.sv
// Reset synchronizer unit test
// ============================================================================

module tb_sync_reset;

  logic clk = 1'b0;
  logic rst_in_n;
  logic test_mode;
  logic rst_out_n;

  int errors = 0;
  bit break_input;

  always #5 clk = ~clk;

  ndt_sync_reset dut (.*);

  task automatic expect_out(logic value, string what);
    if (rst_out_n !== value) begin
      $display("FAIL %s: rst_out_n %b", what, rst_out_n);
      errors++;
    end
  endtask

  initial begin
    break_input = $test$plusargs("break");
    test_mode = break_input;
    rst_in_n  = 1'b0;
    repeat (5) @(posedge clk);
    #2;
    expect_out(1'b0, "held in reset");

    // Release between edges, four edges to the output
    rst_in_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #1;
      expect_out((edge_count == 4) ? 1'b1 : 1'b0, $sformatf("release, edge %0d", edge_count));
    end

    // Assertion between edges without a clock reaches the first two flops
    #2;
    rst_in_n = 1'b0;
    #1;
    if (dut.sync_q !== 2'b00) begin
      $display("FAIL synchronizer not cleared asynchronously");
      errors++;
    end
    expect_out(1'b1, "assertion before an edge");
    @(posedge clk);
    #1;
    expect_out(1'b0, "assertion, edge 1");

    // A pulse shorter than a cycle still resets
    rst_in_n = 1'b1;
    repeat (6) @(posedge clk);
    #2;
    rst_in_n = 1'b0;
    #1;
    // and holds the output low at three edges, then releases it at the fourth
    rst_in_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge clk);
      #1;
      expect_out((edge_count == 4) ? 1'b1 : 1'b0, $sformatf("short pulse, edge %0d", edge_count));
    end

    // Scan bypass follows the pin at once
    test_mode = 1'b1;
    #1;
    rst_in_n = 1'b0;
    #1;
    expect_out(1'b0, "bypass low");
    rst_in_n = 1'b1;
    #1;
    expect_out(1'b1, "bypass high");

    if (errors == 0) begin
      $display("PASS tb_sync_reset");
      $finish;
    end else begin
      $fatal(1, "tb_sync_reset %0d errors", errors);
    end
  end

endmodule
