// ============================================================================
// tb_queue.sv
// Point queue unit test, bypass and credits
// ============================================================================

module tb_queue;
  import ndt_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_write;
  logic [63:0] in_entry;
  logic        room;
  logic        upd_valid;
  logic [63:0] upd_data;
  logic        upd_credit;

  int errors = 0;
  bit break_input;

  always #5 clk = ~clk;

  ndt_queue dut (.*);

  // ==========================================================================
  // Partition model
  // ==========================================================================

  localparam int CREDIT_DELAY = 3;

  logic [63:0] expected [$];
  logic [63:0] received [$];
  logic [CREDIT_DELAY-1:0] credit_line;
  bit          drain_enable;
  int          drain_percent;
  int          max_held;
  int          total_received;
  bit          extra_credit;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_line <= '0;
    end else begin
      logic freed;
      freed = 1'b0;
      if (upd_valid) begin
        received.push_back(upd_data);
      end
      if (received.size() > max_held) begin
        max_held = received.size();
      end
      if (received.size() > UPD_CREDITS) begin
        $display("FAIL receiver holds %0d entries", received.size());
        errors++;
      end
      if (drain_enable && received.size() != 0 && $urandom_range(1, 100) <= drain_percent) begin
        logic [63:0] head;
        head = received.pop_front();
        total_received++;
        if (expected.size() == 0 || head != expected[0]) begin
          $display("FAIL entry %h out of order", head);
          errors++;
        end else begin
          void'(expected.pop_front());
        end
        freed = 1'b1;
      end
      credit_line <= {credit_line[CREDIT_DELAY-2:0], freed | extra_credit};
    end
  end

  assign upd_credit = credit_line[CREDIT_DELAY-1];

  // ==========================================================================
  // Writer, two cycles behind its room decision like the ingress path
  // ==========================================================================

  bit   [1:0]  decided;
  bit          writer_enable;
  int          write_percent;
  logic [63:0] next_entry;
  int          written;
  bit          saw_full;

  always @(negedge clk) begin
    in_write = decided[1];
    if (decided[1]) begin
      in_entry = next_entry;
      expected.push_back(next_entry);
      next_entry = {$urandom, $urandom};
      written++;
    end
    decided = {decided[0], writer_enable && room && ($urandom_range(1, 100) <= write_percent)};
    if (!room && writer_enable) begin
      saw_full = 1'b1;
    end
    if (dut.stored > 7'd64) begin
      $display("FAIL queue overflow");
      errors++;
    end
  end

  initial begin
    break_input    = $test$plusargs("break");
    rst_n          = 1'b0;
    decided        = '0;
    writer_enable  = 1'b0;
    drain_enable   = 1'b1;
    drain_percent  = 100;
    write_percent  = 100;
    next_entry     = 64'h0123_4567_89AB_CDEF;
    extra_credit   = 1'b0;
    max_held       = 0;
    total_received = 0;
    written        = 0;
    saw_full       = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Bypass latency, one cycle from write to upd_valid
    force in_write = 1'b1;
    force in_entry = 64'h0000_0000_DEAD_BEEF;
    expected.push_back(64'h0000_0000_DEAD_BEEF);
    @(negedge clk);
    release in_write;
    release in_entry;
    in_write = 1'b0;
    if (!upd_valid || upd_data != 64'h0000_0000_DEAD_BEEF) begin
      $display("FAIL bypass latency");
      errors++;
    end
    repeat (10) @(negedge clk);

    // Full rate with a fast receiver
    writer_enable = 1'b1;
    repeat (300) @(negedge clk);
    if (saw_full) begin
      $display("FAIL room dropped at full rate with a fast receiver");
      errors++;
    end

    // Receiver stalled, the queue fills to its limit
    drain_enable = 1'b0;
    if (break_input) begin
      extra_credit = 1'b1;
      @(negedge clk);
      extra_credit = 1'b0;
    end
    repeat (200) @(negedge clk);
    if (!saw_full) begin
      $display("FAIL room never dropped");
      errors++;
    end

    // Receiver resumes at random rates
    drain_enable  = 1'b1;
    drain_percent = 40;
    write_percent = 70;
    repeat (2000) @(negedge clk);
    writer_enable = 1'b0;
    drain_percent = 100;
    repeat (200) @(negedge clk);

    if (expected.size() != 0 || total_received != written + 1) begin
      $display("FAIL %0d entries missing, %0d of %0d received", expected.size(),
               total_received, written + 1);
      errors++;
    end
    if (dut.credits != 5'(UPD_CREDITS)) begin
      $display("FAIL %0d credits at the end", dut.credits);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_queue %0d entries, receiver peak %0d", total_received, max_held);
      $finish;
    end else begin
      $fatal(1, "tb_queue %0d errors", errors);
    end
  end

endmodule
