// ============================================================================
// tb_top.sv
// Top-level integration test around a finalize stand-in
// ============================================================================

module tb_top;
  import ndt_pkg::*;

  logic                   clk_core = 1'b0;
  logic                   clk_reg_en = 1'b0;
  logic                   rst_core_n;
  logic                   rst_reg_n;
  logic [63:0]            pt_tdata;
  logic                   pt_tvalid;
  logic                   pt_tlast;
  logic                   pt_tready;
  logic [127:0]           rec_tdata;
  logic                   rec_tvalid;
  logic                   rec_tlast;
  logic                   rec_tready;
  logic [11:0]            csr_awaddr;
  logic                   csr_awvalid;
  logic                   csr_awready;
  logic [31:0]            csr_wdata;
  logic [3:0]             csr_wstrb;
  logic                   csr_wvalid;
  logic                   csr_wready;
  logic [1:0]             csr_bresp;
  logic                   csr_bvalid;
  logic                   csr_bready;
  logic [11:0]            csr_araddr;
  logic                   csr_arvalid;
  logic                   csr_arready;
  logic [31:0]            csr_rdata;
  logic [1:0]             csr_rresp;
  logic                   csr_rvalid;
  logic                   csr_rready;
  logic                   irq;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  int errors = 0;
  bit break_input;
  int cycle = 0;

  always #5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_reg_en <= ~clk_reg_en;
    cycle      <= cycle + 1;
  end

  ndt_top dut (.*);

  // ==========================================================================
  // Bus tasks
  // ==========================================================================

  task automatic bus_write(logic [11:0] addr, logic [31:0] data);
    @(posedge dut.clk_reg);
    #1;
    csr_awaddr  = addr;
    csr_awvalid = 1'b1;
    csr_wdata   = data;
    csr_wstrb   = 4'b1111;
    csr_wvalid  = 1'b1;
    do begin
      @(posedge dut.clk_reg);
      #1;
    end while (!csr_bvalid);
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_bready  = 1'b1;
    @(posedge dut.clk_reg);
    #1;
    csr_bready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, string what);
    @(posedge dut.clk_reg);
    #1;
    csr_araddr  = addr;
    csr_arvalid = 1'b1;
    do begin
      @(posedge dut.clk_reg);
      #1;
    end while (!csr_rvalid);
    csr_arvalid = 1'b0;
    if (csr_rdata != want) begin
      $display("FAIL %s reads %0d, want %0d", what, csr_rdata, want);
      errors++;
    end
    csr_rready = 1'b1;
    @(posedge dut.clk_reg);
    #1;
    csr_rready = 1'b0;
  endtask

  // ==========================================================================
  // Point frames and expected voxels
  // ==========================================================================

  typedef struct {
    int     count;
    longint sum [3];
    longint moment [6];
  } voxel_t;

  logic [64:0] beats [$];
  voxel_t      expected [longint];
  int          expected_records [8];
  int          frame_shift_of [8];
  int          frames_built = 0;
  int          total_beats = 0;
  int          total_skipped = 0;
  int          total_range = 0;

  function automatic logic [29:0] key_of(int index [3]);
    return {10'(index[2]), 10'(index[1]), 10'(index[0])};
  endfunction

  // Points of one voxel, offsets random inside it
  task automatic add_voxel(int index [3], int points, int shift);
    longint tag;
    tag = (longint'(frames_built) << 32) | longint'(key_of(index));
    for (int n = 0; n < points; n++) begin
      int offset [3];
      int coord [3];
      for (int axis = 0; axis < 3; axis++) begin
        offset[axis] = (shift == 0) ? 0 : $urandom_range(0, (1 << shift) - 1);
        coord[axis]  = index[axis] * (1 << shift) + offset[axis];
      end
      beats.push_back({1'b0, 3'b000, 1'b0, 20'(coord[2]), 20'(coord[1]), 20'(coord[0])});
      if (!expected.exists(tag)) begin
        expected[tag].count = 0;
        expected[tag].sum = '{0, 0, 0};
        expected[tag].moment = '{0, 0, 0, 0, 0, 0};
      end
      expected[tag].count++;
      for (int axis = 0; axis < 3; axis++) begin
        expected[tag].sum[axis] += longint'(offset[axis]);
      end
      expected[tag].moment[0] += offset[0] * offset[0];
      expected[tag].moment[1] += offset[0] * offset[1];
      expected[tag].moment[2] += offset[0] * offset[2];
      expected[tag].moment[3] += offset[1] * offset[1];
      expected[tag].moment[4] += offset[1] * offset[2];
      expected[tag].moment[5] += offset[2] * offset[2];
    end
  endtask

  task automatic build_frame(int voxels, int limit, int shift, int skips, int range_drops,
                             int only_partition = -1, int points_min = 1);
    int records;
    records = 0;
    beats.delete();
    for (int v = 0; v < voxels; v++) begin
      int index [3];
      int points;
      longint tag;
      do begin
        for (int axis = 0; axis < 3; axis++) begin
          index[axis] = $urandom_range(0, 2 * limit) - limit;
        end
        tag = (longint'(frames_built) << 32) | longint'(key_of(index));
      end while (expected.exists(tag)
                 || (only_partition >= 0
                     && (hash_partition(ndt_hash(key_of(index))) != 2'(only_partition)
                         || hash_bank(ndt_hash(key_of(index))) != 3'd0)));
      points = $urandom_range(points_min, 24);
      add_voxel(index, points, shift);
      if (points >= MIN_POINTS) begin
        records++;
      end
    end
    for (int n = 0; n < skips; n++) begin
      beats.push_back({1'b0, 3'b000, 1'b1, 60'($urandom)});
    end
    for (int n = 0; n < range_drops; n++) begin
      beats.push_back({1'b0, 3'b000, 1'b0, 20'd0, 20'(600 << shift), 20'd0});
    end
    beats.shuffle();
    beats[beats.size() - 1][64] = 1'b1;
    expected_records[frames_built] = records;
    frame_shift_of[frames_built]   = shift;
    total_beats   += beats.size();
    total_skipped += skips;
    total_range   += range_drops;
    frames_built++;
  endtask

  // ==========================================================================
  // Point stream driver
  // ==========================================================================

  bit accepted;
  int first_accept;
  int last_accept;

  always @(posedge clk_core) begin
    if (pt_tvalid && pt_tready) begin
      accepted    = 1'b1;
      last_accept = cycle;
    end
  end

  task automatic send_frame(int gap, int limit = -1);
    int sent;
    int count;
    sent  = 0;
    count = (limit < 0) ? beats.size() : limit;
    @(negedge clk_core);
    accepted  = 1'b0;
    pt_tvalid = 1'b1;
    {pt_tlast, pt_tdata} = beats[0];
    first_accept = -1;
    while (sent < count) begin
      @(negedge clk_core);
      if (accepted) begin
        accepted = 1'b0;
        if (first_accept < 0) begin
          first_accept = last_accept;
        end
        sent++;
        pt_tvalid = 1'b0;
        if (sent < count) begin
          repeat (gap) @(negedge clk_core);
          pt_tvalid = 1'b1;
          {pt_tlast, pt_tdata} = beats[sent];
        end
      end
    end
  endtask

  // ==========================================================================
  // Record stream monitor
  // ==========================================================================

  logic [383:0] packet;
  int           packet_beats = 0;
  int           frame_seen = 0;
  int           frame_records = 0;
  int           last_partition = 0;
  int           records_total = 0;

  always @(negedge clk_core) begin
    rec_tready = ($urandom_range(0, 9) < 7);
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      packet_beats = 0;
    end
    if (rec_tvalid && rec_tready) begin
      packet[128*packet_beats +: 128] = rec_tdata;
      packet_beats++;
      if (rec_tlast != (packet_beats == 3)) begin
        $display("FAIL rec_tlast on beat %0d", packet_beats);
        errors++;
      end
      if (rec_tlast) begin
        packet_beats = 0;
        check_packet(packet);
      end
    end
  end

  task automatic check_packet(logic [383:0] data);
    logic [29:0] key;
    longint      tag;
    int          partition;
    if (data[320]) begin
      if (data[31:0] != 32'(frame_records) || frame_records != expected_records[frame_seen]) begin
        $display("FAIL frame %0d marker counts %0d, sent %0d, expected %0d", frame_seen,
                 data[31:0], frame_records, expected_records[frame_seen]);
        errors++;
      end
      frame_seen++;
      frame_records  = 0;
      last_partition = 0;
      return;
    end
    key = data[29:0];
    tag = (longint'(frame_seen) << 32) | longint'(key);
    partition = int'(hash_partition(ndt_hash(key)));
    frame_records++;
    records_total++;
    if (partition < last_partition) begin
      $display("FAIL record of partition %0d after partition %0d", partition, last_partition);
      errors++;
    end
    last_partition = partition;
    if (!expected.exists(tag)) begin
      $display("FAIL frame %0d: record for unknown key %h", frame_seen, key);
      errors++;
      return;
    end
    if (data[47:32] != 16'(expected[tag].count)
        || data[79:48] != 32'(expected[tag].sum[0])
        || data[111:80] != 32'(expected[tag].sum[1])
        || data[143:112] != 32'(expected[tag].sum[2])
        || data[183:144] != 40'(expected[tag].moment[0])
        || data[223:184] != 40'(expected[tag].moment[3])
        || data[263:224] != 40'(expected[tag].moment[5])
        || data[267:264] != 4'(frame_shift_of[frame_seen])
        || data[283:268] != 16'(expected[tag].moment[4])
        || data[299:284] != 16'(expected[tag].moment[2])
        || data[315:300] != 16'(expected[tag].moment[1])
        || expected[tag].count < MIN_POINTS) begin
      $display("FAIL frame %0d key %h: count %0d (want %0d)", frame_seen, key, data[47:32],
               expected[tag].count);
      errors++;
    end
    expected.delete(tag);
  endtask

  // ==========================================================================
  // Link latency probes
  // ==========================================================================

  int upd_first [4];

  always @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (dut.upd_valid[p] && upd_first[p] < 0) begin
        upd_first[p] = cycle;
      end
    end
  end

  // ==========================================================================
  // Control outputs known once the resets have passed the synchronizers
  // ==========================================================================

  bit controls_checked = 1'b0;

  always @(negedge clk_core) begin
    if (controls_checked && $isunknown({pt_tready, rec_tvalid, rec_tlast, csr_awready, csr_wready,
                                        csr_bvalid, csr_arready, csr_rvalid, irq, scan_out})) begin
      $display("FAIL unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  task automatic wait_frames(int count, int limit);
    int start;
    start = cycle;
    while (frame_seen < count && cycle - start < limit) begin
      @(negedge clk_core);
    end
    if (frame_seen < count) begin
      $display("FAIL timed out waiting for frame %0d", count);
      errors++;
    end
  endtask

  initial begin
    int ready_cycle;
    int latency [4];
    bit sending;
    break_input = $test$plusargs("break");
    rst_core_n  = 1'b0;
    rst_reg_n   = 1'b0;
    pt_tvalid   = 1'b0;
    pt_tlast    = 1'b0;
    pt_tdata    = '0;
    csr_awaddr  = '0;
    csr_awvalid = 1'b0;
    csr_wdata   = '0;
    csr_wstrb   = '0;
    csr_wvalid  = 1'b0;
    csr_bready  = 1'b0;
    csr_araddr  = '0;
    csr_arvalid = 1'b0;
    csr_rready  = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    repeat (10) @(negedge clk_core);
    if (pt_tready || rec_tvalid || csr_awready || csr_arready) begin
      $display("FAIL a port is ready in reset");
      errors++;
    end
    controls_checked = 1'b1;
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    // Bin clear after reset
    ready_cycle = cycle;
    while (!pt_tready && cycle - ready_cycle < 2000) begin
      @(negedge clk_core);
    end
    $display("pt_tready after %0d cycles", cycle - ready_cycle);

    // ========================================================================
    // Latency, one point at a time into idle queues
    // ========================================================================

    for (int p = 0; p < 4; p++) begin
      int index [3];
      do begin
        index = '{$urandom_range(0, 60) - 30, $urandom_range(0, 60) - 30, $urandom_range(0, 60) - 30};
      end while (hash_partition(ndt_hash(key_of(index))) != 2'(p));
      beats.delete();
      add_voxel(index, 1, 10);
      upd_first = '{-1, -1, -1, -1};
      {pt_tlast, pt_tdata} = beats[0];
      pt_tlast = (p == 3);
      beats[0][64] = pt_tlast;
      total_beats++;
      send_frame(0);
      repeat (20) @(negedge clk_core);
      latency[p] = upd_first[p] - last_accept;
    end
    expected_records[0] = 0;
    frame_shift_of[0]   = 10;
    frames_built        = 1;
    $display("latency from pt_ handshake to upd_valid: %0d %0d %0d %0d cycles",
             latency[0], latency[1], latency[2], latency[3]);
    if (latency[0] > 4 || latency[2] > 4 || latency[1] > 6 || latency[3] > 6) begin
      $display("FAIL latency over budget");
      errors++;
    end
    wait_frames(1, 5000);

    // ========================================================================
    // Full-rate frames at two voxel sizes
    // ========================================================================

    bus_write(12'h004, 32'd6);
    build_frame(150, 60, 6, 20, 15);
    if (break_input) begin
      beats[7][0] = ~beats[7][0];
    end
    send_frame(0);
    $display("frame 1: %0d beats in %0d cycles", beats.size(), last_accept - first_accept + 1);

    bus_write(12'h004, 32'd11);
    build_frame(80, 250, 11, 5, 0);
    send_frame(0);
    $display("frame 2: %0d beats in %0d cycles", beats.size(), last_accept - first_accept + 1);
    wait_frames(3, 50000);

    if (expected.size() != 0) begin
      foreach (expected[tag]) begin
        if (expected[tag].count >= MIN_POINTS) begin
          $display("FAIL no record for frame %0d key %h", tag >> 32, tag[29:0]);
          errors++;
        end
      end
    end

    // ========================================================================
    // Counters and interrupt
    // ========================================================================

    expect_read(12'h014, 32'(total_beats), "POINTS");
    expect_read(12'h018, 32'(total_skipped), "SKIPPED");
    expect_read(12'h01C, 32'(total_range), "RANGE_DROPS");
    expect_read(12'h020, 32'd0, "FULL_DROPS");
    expect_read(12'h024, 32'd0, "SAT_HITS");
    expect_read(12'h028, 32'(records_total), "RECORDS");
    expect_read(12'h02C, 32'd3, "FRAMES");
    expect_read(12'h00C, 32'h0000_0003, "IRQ_STATUS");
    bus_write(12'h010, 32'h0000_0001);
    repeat (4) @(negedge clk_core);
    if (!irq) begin
      $display("FAIL irq for FRAME_DONE");
      errors++;
    end

    // ========================================================================
    // Core reset in the middle of a frame
    // ========================================================================

    bus_write(12'h004, 32'd6);
    build_frame(60, 40, 6, 0, 0);
    send_frame(0, beats.size() / 2);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    begin
      longint aborted [$];
      foreach (expected[tag]) begin
        if ((tag >> 32) == 3) begin
          aborted.push_back(tag);
        end
      end
      foreach (aborted[n]) begin
        expected.delete(aborted[n]);
      end
    end
    frames_built  = 3;
    total_beats   = 0;
    total_skipped = 0;
    total_range   = 0;
    records_total = 0;
    expect_read(12'h014, 32'd0, "POINTS in core reset");
    expect_read(12'h004, 32'd6, "CONFIG kept over core reset");

    build_frame(60, 40, 6, 3, 2);
    send_frame(0);
    wait_frames(4, 50000);
    foreach (expected[tag]) begin
      if (expected[tag].count >= MIN_POINTS) begin
        $display("FAIL no record after reset for key %h", tag[29:0]);
        errors++;
      end
    end
    expect_read(12'h014, 32'(total_beats), "POINTS after reset");
    expect_read(12'h018, 32'd3, "SKIPPED after reset");
    expect_read(12'h01C, 32'd2, "RANGE_DROPS after reset");
    expect_read(12'h028, 32'(records_total), "RECORDS after reset");
    expect_read(12'h02C, 32'd1, "FRAMES after reset");

    // ========================================================================
    // One bank of one partition takes every point
    // ========================================================================

    build_frame(40, 40, 6, 0, 0, 2, 12);
    begin
      int stalls;
      int start;
      stalls = 0;
      start  = cycle;
      sending = 1'b1;
      fork
        begin
          send_frame(0);
          sending = 1'b0;
        end
        while (sending && cycle - start < 20000) begin
          @(negedge clk_core);
          if (pt_tvalid && !pt_tready) begin
            stalls++;
          end
        end
      join
      $display("frame 5: %0d beats in %0d cycles, %0d cycles with pt_tready low",
               beats.size(), last_accept - first_accept + 1, stalls);
      if (stalls == 0) begin
        $display("FAIL no back-pressure from a single bank");
        errors++;
      end
    end
    wait_frames(5, 50000);
    foreach (expected[tag]) begin
      if (expected[tag].count >= MIN_POINTS) begin
        $display("FAIL no record in the single-bank frame for key %h", tag[29:0]);
        errors++;
      end
    end
    expect_read(12'h020, 32'd0, "FULL_DROPS after single-bank frame");
    expect_read(12'h02C, 32'd2, "FRAMES after single-bank frame");

    $display("%0d records in %0d frames", records_total, frame_seen);
    if (errors == 0) begin
      $display("PASS tb_top");
      $finish;
    end else begin
      $fatal(1, "tb_top %0d errors", errors);
    end
  end

endmodule
