// ============================================================================
// tb_stage.sv
// Record staging unit test with back-pressure
// ============================================================================

module tb_stage;
  import ndt_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic         in_end;
  logic [319:0] in_record;
  logic [127:0] rec_tdata;
  logic         rec_tvalid;
  logic         rec_tlast;
  logic         rec_tready;
  logic         record_sent;
  logic         marker_sent;

  int errors = 0;
  bit break_input;

  always #5 clk = ~clk;

  ndt_stage dut (.*);

  // ==========================================================================
  // Expected beats
  // ==========================================================================

  logic [128:0] expected [$];
  int           frame_count;
  int           records_in;
  int           markers_in;

  task automatic expect_record(logic [319:0] record);
    expected.push_back({1'b0, record[127:0]});
    expected.push_back({1'b0, record[255:128]});
    expected.push_back({1'b1, 64'd0, record[319:256]});
  endtask

  task automatic expect_marker(int count);
    expected.push_back({1'b0, 96'd0, 32'(count)});
    expected.push_back({1'b0, 128'd0});
    expected.push_back({1'b1, 63'd0, 1'b1, 64'd0});
  endtask

  // ==========================================================================
  // Finalize side driver
  // ==========================================================================

  bit  driver_enable;
  int  frames_to_send;
  int  records_per_frame [4] = '{5, 0, 70, 17};
  bit  saw_not_ready;

  initial begin
    in_valid = 1'b0;
    in_end   = 1'b0;
    in_record = '0;
    wait (driver_enable);
    for (int frame = 0; frame < 4; frame++) begin
      for (int n = 0; n <= records_per_frame[frame]; n++) begin
        logic [319:0] record;
        bit           last;
        last = (n == records_per_frame[frame]);
        for (int w = 0; w < 10; w++) begin
          record[32*w +: 32] = $urandom;
        end
        @(negedge clk);
        while ($urandom_range(0, 3) == 0) begin
          @(negedge clk);
        end
        in_valid  = 1'b1;
        in_end    = last;
        in_record = record;
        if (last) begin
          expect_marker(records_per_frame[frame]);
        end else begin
          expect_record(record);
          if (break_input && frame == 2 && n == 40) begin
            in_record[300] = ~record[300];
          end
        end
        @(posedge clk);
        while (!in_ready) begin
          saw_not_ready = 1'b1;
          @(posedge clk);
        end
        #1;
        in_valid = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Record stream monitor
  // ==========================================================================

  bit           stall_long;
  logic [128:0] held;
  bit           holding;
  int           beats;
  int           record_pulses;
  int           marker_pulses;

  always @(negedge clk) begin
    if (stall_long) begin
      rec_tready = 1'b0;
    end else begin
      rec_tready = ($urandom_range(0, 2) != 0);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (record_sent) record_pulses++;
      if (marker_sent) marker_pulses++;

      if (holding && (!rec_tvalid || {rec_tlast, rec_tdata} != held)) begin
        $display("FAIL beat changed while stalled");
        errors++;
      end
      holding = rec_tvalid && !rec_tready;
      held    = {rec_tlast, rec_tdata};

      if (rec_tvalid && rec_tready) begin
        if (expected.size() == 0) begin
          $display("FAIL unexpected beat %h", rec_tdata);
          errors++;
        end else begin
          logic [128:0] want;
          want = expected.pop_front();
          if ({rec_tlast, rec_tdata} != want) begin
            $display("FAIL beat %0d: got %b %h, want %b %h", beats, rec_tlast, rec_tdata,
                     want[128], want[127:0]);
            errors++;
          end
        end
        beats++;
      end
    end
  end

  initial begin
    break_input   = $test$plusargs("break");
    rst_n         = 1'b0;
    driver_enable = 1'b0;
    stall_long    = 1'b1;
    saw_not_ready = 1'b0;
    beats         = 0;
    record_pulses = 0;
    marker_pulses = 0;
    holding       = 1'b0;
    repeat (4) @(negedge clk);
    if (rec_tvalid) begin
      $display("FAIL rec_tvalid in reset");
      errors++;
    end
    rst_n = 1'b1;

    // Output held off until the staging memory fills
    driver_enable = 1'b1;
    repeat (400) @(negedge clk);
    if (!saw_not_ready) begin
      $display("FAIL staging never filled");
      errors++;
    end
    stall_long = 1'b0;
    repeat (3000) @(negedge clk);

    if (expected.size() != 0) begin
      $display("FAIL %0d beats missing", expected.size());
      errors++;
    end
    if (record_pulses != 92 || marker_pulses != 4) begin
      $display("FAIL sent pulses %0d records, %0d markers", record_pulses, marker_pulses);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_stage %0d beats", beats);
      $finish;
    end else begin
      $fatal(1, "tb_stage %0d errors", errors);
    end
  end

endmodule
