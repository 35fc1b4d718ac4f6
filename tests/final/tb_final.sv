// ============================================================================
// tb_final.sv
// Stream testbench for ndt_final against model records
// ============================================================================

module tb_final;

  localparam int CAPACITY = 8192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [399:0] in_word = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         out_end;
  logic [319:0] out_record;
  logic         busy;

  logic [399:0] inputs  [CAPACITY];
  logic [335:0] outputs [CAPACITY];
  string        path;
  int           gap_percent;
  int           stall_percent;
  int           burst_cycles;
  int           burst_left;
  int           total_in;
  int           total_out;
  int           sent;
  int           received;
  int           errors;
  longint       cycle;
  longint       first_time;
  longint       last_time;
  int           timed;
  logic         held_valid;
  logic         held_end;
  logic [319:0] held_record;

  ndt_final dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_end     (in_word[386]),
    .in_key     (in_word[381:352]),
    .in_count   (in_word[351:336]),
    .in_sum_x   (in_word[335:304]),
    .in_sum_y   (in_word[303:272]),
    .in_sum_z   (in_word[271:240]),
    .in_m_xx    (in_word[239:200]),
    .in_m_xy    (in_word[199:160]),
    .in_m_xz    (in_word[159:120]),
    .in_m_yy    (in_word[119:80]),
    .in_m_yz    (in_word[79:40]),
    .in_m_zz    (in_word[39:0]),
    .in_shift   (in_word[385:382]),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_end    (out_end),
    .out_record (out_record),
    .busy       (busy)
  );

  always #5 clk = !clk;

  function automatic int count_words(input logic [399:0] words [CAPACITY]);
    int n;
    n = 0;
    while (n < CAPACITY && words[n] !== '1) begin
      n++;
    end
    return n;
  endfunction

  // Source: holds each bin until it is taken, with random idle cycles
  always @(posedge clk) begin
    if (rst_n) begin
      if (in_valid && in_ready) begin
        sent++;
      end
      if (!in_valid || in_ready) begin
        if (sent < total_in && int'($urandom_range(99)) >= gap_percent) begin
          in_valid <= 1'b1;
          in_word <= inputs[sent];
        end else begin
          in_valid <= 1'b0;
          in_word <= {400{1'bx}};
        end
      end
    end
  end

  // Sink: random stalls, order and hold checks
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // Long stalls let every context finish and queue for the output.
      if (burst_cycles > 0) begin
        if (burst_left == 0) begin
          out_ready <= !out_ready;
          burst_left <= out_ready ? int'($urandom_range(burst_cycles)) : int'($urandom_range(8));
        end else begin
          burst_left <= burst_left - 1;
        end
      end else begin
        out_ready <= int'($urandom_range(99)) >= stall_percent;
      end
      if (held_valid && (!out_valid || out_end !== held_end || out_record !== held_record)) begin
        errors++;
        $display("HOLD: output changed while stalled at record %0d", received);
      end
      held_valid <= out_valid && !out_ready;
      held_end <= out_end;
      held_record <= out_record;
      if (out_valid && out_ready) begin
        if (received >= total_out) begin
          errors++;
          $display("EXTRA: output after the last expected one");
        end else if ({15'd0, out_end, out_record} !== outputs[received]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH %0d: expected %084x", received, outputs[received]);
            $display("            received %084x", {15'd0, out_end, out_record});
          end
        end
        if (!out_end) begin
          if (timed == 0) begin
            first_time = cycle;
          end
          last_time = cycle;
          timed++;
        end
        received++;
      end
    end
  end

  initial begin
    if (!$value$plusargs("bins_in=%s", path)) begin
      $fatal(1, "no +bins_in=FILE given");
    end
    for (int i = 0; i < CAPACITY; i++) begin
      inputs[i] = '1;
      outputs[i] = '1;
    end
    $readmemh(path, inputs);
    if (!$value$plusargs("bins_out=%s", path)) begin
      $fatal(1, "no +bins_out=FILE given");
    end
    $readmemh(path, outputs);
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("burst=%d", burst_cycles)) begin
      burst_cycles = 0;
    end
    burst_left = 0;
    total_in = count_words(inputs);
    total_out = 0;
    while (total_out < CAPACITY && outputs[total_out] !== '1) begin
      total_out++;
    end
    if (total_in == 0 || total_in != total_out) begin
      $fatal(1, "vector files hold %0d inputs and %0d outputs", total_in, total_out);
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (received < total_out && cycle < 64'd20000000) begin
      @(posedge clk);
    end
    repeat (50) @(posedge clk);

    if (received != total_out) begin
      $fatal(1, "received %0d of %0d outputs by cycle %0d", received, total_out, cycle);
    end
    if (busy) begin
      $fatal(1, "busy is still high after the last output");
    end
    if (errors != 0) begin
      $fatal(1, "ndt_final: %0d errors in %0d outputs", errors, total_out);
    end
    $display("PASS ndt_final: %0d outputs (gap %0d%%, stall %0d%%, bursts up to %0d cycles)",
             total_out, gap_percent, stall_percent, burst_cycles);
    if (timed > 1 && gap_percent == 0 && stall_percent == 0 && burst_cycles == 0) begin
      $display("FIGURE finalize_cycles_per_voxel %0.1f", real'(last_time - first_time) / real'(timed - 1));
    end
    $finish;
  end

endmodule
