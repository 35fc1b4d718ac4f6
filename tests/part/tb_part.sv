// ============================================================================
// tb_part.sv
// Partition testbench with a sequential bin reference
// ============================================================================

module tb_part;
  import ndt_pkg::*;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        upd_valid = 1'b0;
  logic [63:0]                 upd_data = 64'd0;
  logic                        upd_credit;
  logic                        drn_valid;
  logic [63:0]                 drn_data;
  logic                        drn_last;
  logic                        drn_credit = 1'b0;
  logic                        sts_ready;
  logic [2:0]                  sts_full_drops;
  logic [2:0]                  sts_sat_hits;
  logic [PART_SCAN_CHAINS-1:0] scan_out;

  always #5 clk = ~clk;

  ndt_part dut (
    .clk_core       (clk),
    .rst_n          (rst_n),
    .upd_valid      (upd_valid),
    .upd_data       (upd_data),
    .upd_credit     (upd_credit),
    .drn_valid      (drn_valid),
    .drn_data       (drn_data),
    .drn_last       (drn_last),
    .drn_credit     (drn_credit),
    .sts_ready      (sts_ready),
    .sts_full_drops (sts_full_drops),
    .sts_sat_hits   (sts_sat_hits),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({PART_SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    $fatal(1, "test failed");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequential reference
  // ==========================================================================

  bit          ref_valid [NUM_BANKS][256];
  logic [29:0] ref_key   [NUM_BANKS][256];
  logic [15:0] ref_count [NUM_BANKS][256];
  logic [31:0] ref_sum   [NUM_BANKS][256][3];
  logic [39:0] ref_mom   [NUM_BANKS][256][6];
  longint      ref_drops = 0;
  longint      ref_sat_hits = 0;
  logic [64:0] expected_beats [$];

  function automatic int bank_of(input logic [29:0] key);
    return int'(hash_bank(ndt_hash(key)));
  endfunction

  function automatic int home_of(input logic [29:0] key);
    return int'(hash_slot(ndt_hash(key)));
  endfunction

  function automatic void ref_clear();
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < 256; s++) begin
        ref_valid[b][s] = 1'b0;
        ref_count[b][s] = 16'd0;
      end
    end
  endfunction

  function automatic void ref_point(input logic [63:0] entry);
    logic [29:0] key;
    logic [10:0] off [3];
    logic [21:0] prod [6];
    int          bank;
    int          slot;
    int          found;
    key    = entry[29:0];
    off[0] = entry[40:30];
    off[1] = entry[51:41];
    off[2] = entry[62:52];
    prod[0] = 22'(off[0] * off[0]);
    prod[1] = 22'(off[0] * off[1]);
    prod[2] = 22'(off[0] * off[2]);
    prod[3] = 22'(off[1] * off[1]);
    prod[4] = 22'(off[1] * off[2]);
    prod[5] = 22'(off[2] * off[2]);
    bank  = bank_of(key);
    found = -1;
    for (int i = 0; i < 4; i++) begin
      slot = (home_of(key) + i) % 256;
      if (found < 0 && ref_valid[bank][slot] && ref_key[bank][slot] == key) begin
        found = slot;
      end else if (found < 0 && !ref_valid[bank][slot]) begin
        found = slot;
        ref_valid[bank][slot] = 1'b1;
        ref_key[bank][slot]   = key;
        ref_count[bank][slot] = 16'd0;
        for (int k = 0; k < 3; k++) ref_sum[bank][slot][k] = 32'd0;
        for (int k = 0; k < 6; k++) ref_mom[bank][slot][k] = 40'd0;
      end
      if (found >= 0) break;
    end
    if (found < 0) begin
      ref_drops++;
    end else if (ref_count[bank][found] == 16'hFFFF) begin
      ref_sat_hits++;
    end else begin
      ref_count[bank][found] = ref_count[bank][found] + 16'd1;
      for (int k = 0; k < 3; k++) ref_sum[bank][found][k] = ref_sum[bank][found][k] + 32'(off[k]);
      for (int k = 0; k < 6; k++) ref_mom[bank][found][k] = ref_mom[bank][found][k] + 40'(prod[k]);
    end
  endfunction

  function automatic logic [383:0] ref_image(input int b, input int s);
    logic [383:0] image;
    image          = 384'd0;
    image[29:0]    = ref_key[b][s];
    image[47:32]   = ref_count[b][s];
    for (int k = 0; k < 3; k++) image[48+32*k +: 32] = ref_sum[b][s][k];
    for (int k = 0; k < 6; k++) image[144+40*k +: 40] = ref_mom[b][s][k];
    return image;
  endfunction

  function automatic void ref_frame_end();
    logic [383:0] image;
    for (int s = 0; s < 256; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (ref_valid[b][s] && ref_count[b][s] >= 16'(MIN_POINTS)) begin
          image = ref_image(b, s);
          for (int k = 0; k < 6; k++) expected_beats.push_back({1'b0, image[64*k +: 64]});
        end
      end
    end
    expected_beats.push_back({1'b1, 64'd0});
    ref_clear();
  endfunction

  // ==========================================================================
  // Macro access
  // ==========================================================================

  logic [31:0]  peek_key  [NUM_BANKS][256];
  logic [383:0] peek_data [NUM_BANKS][256];
  bit           peek_request = 1'b0;
  int           fill_mode = 0;
  bit           fill_request = 1'b0;

  // Fill mode 1 sets every bit, mode 2 writes random words.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_macro
    always @(posedge clk) begin
      if (peek_request) begin
        for (int s = 0; s < 256; s++) begin
          peek_key[b][s]             = dut.g_bank[b].u_bank.u_key_ram.u_macro.mem[s];
          peek_data[b][s][127:0]     = dut.g_bank[b].u_bank.g_data[0].u_data_ram.u_macro.mem[s];
          peek_data[b][s][255:128]   = dut.g_bank[b].u_bank.g_data[1].u_data_ram.u_macro.mem[s];
          peek_data[b][s][383:256]   = dut.g_bank[b].u_bank.g_data[2].u_data_ram.u_macro.mem[s];
        end
      end
      if (fill_request) begin
        for (int s = 0; s < 256; s++) begin
          if (fill_mode == 1) begin
            dut.g_bank[b].u_bank.u_key_ram.u_macro.mem[s]                = '1;
            dut.g_bank[b].u_bank.g_data[0].u_data_ram.u_macro.mem[s]     = '1;
            dut.g_bank[b].u_bank.g_data[1].u_data_ram.u_macro.mem[s]     = '1;
            dut.g_bank[b].u_bank.g_data[2].u_data_ram.u_macro.mem[s]     = '1;
          end else begin
            dut.g_bank[b].u_bank.u_key_ram.u_macro.mem[s]                = $urandom;
            dut.g_bank[b].u_bank.g_data[0].u_data_ram.u_macro.mem[s]     = {4{$urandom}};
            dut.g_bank[b].u_bank.g_data[1].u_data_ram.u_macro.mem[s]     = {4{$urandom}};
            dut.g_bank[b].u_bank.g_data[2].u_data_ram.u_macro.mem[s]     = {4{$urandom}};
          end
        end
      end
    end
  end

  task automatic fill_macros(input int mode);
    fill_mode    = mode;
    fill_request = 1'b1;
    @(posedge clk);
    #1;
    fill_request = 1'b0;
  endtask

  // ==========================================================================
  // Update link sender
  // ==========================================================================

  logic [63:0] send_queue [$];
  int          send_gap [$];
  int          upd_credits = UPD_CREDITS;
  int          gap_left = 0;
  int          gap_percent = 0;
  longint      last_send_cycle = 0;
  longint      sent_points = 0;

  always @(posedge clk) begin
    int credits;
    credits = upd_credits;
    if (upd_credit) begin
      credits++;
    end
    upd_valid <= 1'b0;
    if (!rst_n) begin
      credits  = UPD_CREDITS;
      gap_left = 0;
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (send_queue.size() != 0 && credits > 0) begin
      if (send_gap[0] > 0) begin
        gap_left = send_gap[0] - 1;
        send_gap[0] = 0;
      end else if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        gap_left = 0;
      end else begin
        upd_valid <= 1'b1;
        upd_data  <= send_queue[0];
        if (send_queue[0][63]) begin
          ref_frame_end();
        end else begin
          ref_point(send_queue[0]);
          sent_points++;
        end
        void'(send_queue.pop_front());
        void'(send_gap.pop_front());
        credits--;
        last_send_cycle = cycle + 1;
      end
    end
    if (credits > UPD_CREDITS) begin
      fail("more update credits returned than sent");
    end
    upd_credits = credits;
  end

  function automatic logic [63:0] point(input logic [29:0] key, input logic [10:0] x,
                                        input logic [10:0] y, input logic [10:0] z);
    return {1'b0, z, y, x, key};
  endfunction

  function automatic void send(input logic [63:0] entry, input int gap = 0);
    send_queue.push_back(entry);
    send_gap.push_back(gap);
  endfunction

  function automatic void send_random(input logic [29:0] key, input int gap = 0);
    send(point(key, 11'($urandom), 11'($urandom), 11'($urandom)), gap);
  endfunction

  function automatic void send_marker(input int gap = 0);
    send({1'b1, 63'd0}, gap);
  endfunction

  task automatic wait_sent(input int limit = 200000);
    int waited;
    waited = 0;
    while (send_queue.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail("sender stalled");
    end
  endtask

  // The partition is quiet when nothing is queued or in flight for ten cycles
  task automatic wait_quiet();
    int quiet_cycles;
    int waited;
    quiet_cycles = 0;
    waited       = 0;
    while (quiet_cycles < 10) begin
      @(posedge clk);
      #1;
      waited++;
      if (waited > 400000) fail("partition never went quiet");
      if (send_queue.size() == 0 && !upd_valid && !dut.upd_valid_q && !dut.rx_head_valid &&
          !dut.mom_valid && dut.u_dispatch.quiet) begin
        quiet_cycles++;
      end else begin
        quiet_cycles = 0;
      end
    end
  endtask

  // Every stored bin must equal the reference, and every reference bin
  // must be stored.
  task automatic check_bins();
    logic [383:0] image;
    logic [383:0] stored;
    wait_quiet();
    peek_request = 1'b1;
    @(posedge clk);
    #1;
    peek_request = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < 256; s++) begin
        if (peek_key[b][s][30] != ref_valid[b][s]) begin
          fail($sformatf("bank %0d slot %0d valid %0b, reference %0b", b, s, peek_key[b][s][30], ref_valid[b][s]));
        end
        if (ref_valid[b][s]) begin
          image  = ref_image(b, s);
          stored = {peek_data[b][s][351:0], 2'b00, peek_key[b][s][29:0]};
          if (stored != image) begin
            fail($sformatf("bank %0d slot %0d bin differs: key %h count %0d, reference key %h count %0d",
                           b, s, stored[29:0], stored[47:32], image[29:0], image[47:32]));
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Drain link receiver
  // ==========================================================================

  logic [64:0] drain_beats [$];
  bit          reset_done = 1'b0;
  int          credit_mode = 0;
  int          pending_credits = 0;
  int          outstanding_beats = 0;
  int          stall_left = 0;
  int          end_beats = 0;
  longint      full_drop_total = 0;
  longint      sat_hit_total = 0;

  // Credit mode 0 returns each credit at once, mode 1 at random and
  // mode 2 holds every credit for long stretches.
  always @(posedge clk) begin
    bit give;
    drn_credit <= 1'b0;
    if (!rst_n) begin
      pending_credits   = 0;
      outstanding_beats = 0;
    end else begin
      if (drn_valid) begin
        drain_beats.push_back({drn_last, drn_data});
        if (drn_last) end_beats++;
        pending_credits++;
        outstanding_beats++;
        if (outstanding_beats > DRN_CREDITS) fail("drain beat sent without credit");
      end
      case (credit_mode)
        1: give = ($urandom % 100) < 30;
        2: begin
          if (stall_left > 0) begin
            stall_left--;
            give = 1'b0;
          end else begin
            give = 1'b1;
            if (($urandom % 100) < 10) stall_left = 40 + int'($urandom % 80);
          end
        end
        default: give = 1'b1;
      endcase
      if (give && pending_credits > 0) begin
        drn_credit <= 1'b1;
        pending_credits--;
        outstanding_beats--;
      end
      if (reset_done && $isunknown({upd_credit, drn_valid, drn_last, sts_ready, sts_full_drops, sts_sat_hits, scan_out})) begin
        fail("control output unknown after reset");
      end
      full_drop_total += longint'(sts_full_drops);
      sat_hit_total   += longint'(sts_sat_hits);
    end
  end

  task automatic wait_drain(input int frames, input int limit = 400000);
    int waited;
    waited = 0;
    while (end_beats < frames) begin
      @(posedge clk);
      #1;
      waited++;
      if (waited > limit) fail("drain did not finish");
    end
  endtask

  task automatic check_drain();
    if (drain_beats.size() != expected_beats.size()) begin
      fail($sformatf("%0d drain beats, reference %0d", drain_beats.size(), expected_beats.size()));
    end
    foreach (expected_beats[i]) begin
      if (drain_beats[i] != expected_beats[i]) begin
        fail($sformatf("drain beat %0d is %h, reference %h", i, drain_beats[i], expected_beats[i]));
      end
    end
    $display("drain: %0d beats match", drain_beats.size());
  endtask

  task automatic check_counters();
    wait_cycles(20);
    if (full_drop_total != ref_drops) begin
      fail($sformatf("full drops %0d, reference %0d", full_drop_total, ref_drops));
    end
    if (sat_hit_total != ref_sat_hits) begin
      fail($sformatf("saturated hits %0d, reference %0d", sat_hit_total, ref_sat_hits));
    end
    $display("counters: %0d full drops, %0d saturated hits", full_drop_total, sat_hit_total);
  endtask

  task automatic check_idle_credits();
    wait_cycles(40);
    if (upd_credits != UPD_CREDITS) fail($sformatf("%0d update credits back of %0d", upd_credits, UPD_CREDITS));
    if (outstanding_beats != 0 || pending_credits != 0) fail("drain credits not settled");
  endtask

  // ==========================================================================
  // Reset and key search
  // ==========================================================================


  task automatic do_reset();
    rst_n = 1'b0;
    wait_cycles(4);
    #1;
    rst_n = 1'b1;
    reset_done = 1'b1;
    ref_clear();
  endtask

  // sts_ready must stay low through the 256-cycle clear and rise after it
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!sts_ready) begin
      @(posedge clk);
      #1;
      waited++;
      if (waited > 1000) fail("sts_ready never rose");
    end
    if (waited < 256) fail($sformatf("sts_ready rose %0d cycles after reset", waited));
    $display("ready: %0d cycles after reset release", waited);
  endtask

  logic [29:0] search_key = 30'h0123456;

  // Bank numbers wrap so that every test runs at any bank count
  function automatic logic [29:0] find_key(input int bank_number, input int home);
    logic [29:0] key;
    int          bank;
    bank = bank_number % NUM_BANKS;
    key  = search_key;
    while (bank_of(key) != bank || home_of(key) != home) key = key + 30'd7919;
    search_key = key + 30'd7919;
    return key;
  endfunction

  function automatic logic [29:0] random_key();
    return 30'($urandom);
  endfunction

  // ==========================================================================
  // Write-port monitor
  // ==========================================================================

  logic [NUM_BANKS-1:0] bank_write;
  logic [7:0]           bank_write_slot [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_monitor
    assign bank_write[b]      = dut.g_bank[b].u_bank.data_ce & dut.g_bank[b].u_bank.data_we & sts_ready;
    assign bank_write_slot[b] = dut.g_bank[b].u_bank.data_addr;
  end

  // Cycles from upd_valid at the pin to the data macro write in that bank
  task automatic measure_latency(input logic [29:0] key, input int slot, input string label,
                                 input int limit);
    longint start;
    int     bank;
    bank = bank_of(key);
    wait_cycles(30);
    send_random(key);
    wait_sent();
    start = last_send_cycle;
    do begin
      @(posedge clk);
      #1;
      if (cycle - start > 100) fail("no bin write seen");
    end while (!(bank_write[bank] && int'(bank_write_slot[bank]) == slot));
    $display("latency %s: %0d cycles (limit %0d)", label, cycle - start, limit);
    if (cycle - start > limit) fail($sformatf("latency %0d above %0d", cycle - start, limit));
  endtask

  // Resolve trace for debugging (+trace)
  bit trace = 1'b0;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_trace
    always @(posedge clk) begin
      if (trace && dut.g_bank[b].u_bank.res_valid_q) begin
        $display("%0d bank %0d key %h slot %0d idx %0d follow %0b cont %0b live %0b final %0b other %0b flush %0b drop %0b fslot %0d src %0d prev %0b",
                 cycle, b, dut.g_bank[b].u_bank.res_key_q, dut.g_bank[b].u_bank.res_slot_q,
                 dut.g_bank[b].u_bank.res_index_q, dut.g_bank[b].u_bank.res_follow_q,
                 dut.g_bank[b].u_bank.res_cont_q, dut.g_bank[b].u_bank.res_live,
                 dut.g_bank[b].u_bank.res_final, dut.g_bank[b].u_bank.res_other,
                 dut.g_bank[b].u_bank.flush, dut.g_bank[b].u_bank.res_drop,
                 dut.g_bank[b].u_bank.res_final_slot, dut.g_bank[b].u_bank.follow_source,
                 dut.g_bank[b].u_bank.use_prev);
      end
    end
  end

  // Hazard coverage, summed over the banks
  longint cover_flush [NUM_BANKS];
  longint cover_squash [NUM_BANKS];
  longint cover_pass [NUM_BANKS];
  longint cover_continue [NUM_BANKS];
  longint cover_reserved [NUM_BANKS];
  longint cover_source [NUM_BANKS][4];
  longint cover_replay_full [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_cover
    initial begin
      cover_flush[b] = 0;
      cover_squash[b] = 0;
      cover_pass[b] = 0;
      cover_continue[b] = 0;
      cover_reserved[b] = 0;
      cover_replay_full[b] = 0;
      for (int i = 0; i < 4; i++) cover_source[b][i] = 0;
    end
    always @(posedge clk) begin
      if (dut.g_bank[b].u_bank.flush) begin
        cover_flush[b]++;
        if (dut.g_bank[b].u_bank.replay_count_q == 2'd2) fail("flush with a full replay buffer");
        if (dut.g_bank[b].u_bank.squash_probe) cover_squash[b]++;
        else if (dut.g_bank[b].u_bank.prb_valid_q) cover_pass[b]++;
      end
      if (dut.g_bank[b].u_bank.probe_continues_q && dut.g_bank[b].u_bank.res_live) cover_continue[b]++;
      if (dut.g_bank[b].u_bank.res_probe && dut.g_bank[b].u_bank.reserved) cover_reserved[b]++;
      if (dut.g_bank[b].u_bank.res_live && dut.g_bank[b].u_bank.res_follow_q && dut.g_bank[b].u_bank.follow_found) begin
        cover_source[b][dut.g_bank[b].u_bank.follow_source]++;
      end
      if (dut.g_bank[b].u_bank.replay_count_q == 2'd2) cover_replay_full[b]++;
      if (dut.g_bank[b].u_bank.res_probe && dut.g_bank[b].u_bank.reserved && dut.g_bank[b].u_bank.key_match) begin
        fail($sformatf("bank %0d probe met its own key in the resolved table", b));
      end
      if (dut.g_bank[b].u_bank.res_live && dut.g_bank[b].u_bank.res_follow_q && !dut.g_bank[b].u_bank.follow_found) begin
        fail($sformatf("bank %0d follower found no resolved entry", b));
      end
    end
  end

  function automatic void report_cover();
    longint total [10];
    for (int i = 0; i < 10; i++) total[i] = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      total[0] += cover_flush[b];
      total[1] += cover_squash[b];
      total[2] += cover_pass[b];
      total[3] += cover_continue[b];
      total[4] += cover_reserved[b];
      for (int i = 0; i < 4; i++) total[5+i] += cover_source[b][i];
      total[9] += cover_replay_full[b];
    end
    $display("cover: flush %0d squash %0d pass %0d continue %0d reserved %0d forward %0d/%0d/%0d/%0d replay-full %0d",
             total[0], total[1], total[2], total[3], total[4], total[5], total[6], total[7], total[8], total[9]);
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_clear();
    logic [29:0] key;
    fill_macros(1);
    do_reset();
    wait_ready();
    for (int i = 0; i < 300; i++) begin
      key = 30'($urandom % 64);
      send_random(key);
    end
    wait_sent();
    wait_cycles(30);
    check_bins();
    send_marker();
    wait_drain(1);
    fill_macros(2);
    do_reset();
    wait_ready();
    for (int i = 0; i < 300; i++) begin
      send_random(30'($urandom % 64));
    end
    send_marker();
    wait_sent();
    wait_drain(2);
    // Reset with points in flight and again in the middle of a drain
    check_drain();
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 2000; i++) send_random(30'($urandom % 512));
      if (round == 1) send_marker();
      wait_cycles(round == 0 ? 700 : 2300);
      send_queue.delete();
      send_gap.delete();
      $display("reset: drain state %0d, banks idle %b", dut.u_drain.state_q, dut.bank_idle);
      do_reset();
      drain_beats.delete();
      expected_beats.delete();
      end_beats = 0;
      ref_drops = 0;
      ref_sat_hits = 0;
      full_drop_total = 0;
      sat_hit_total = 0;
      wait_ready();
    end
    send_random(30'd5);
    for (int i = 0; i < 300; i++) send_random(30'($urandom % 64));
    send_marker();
    wait_sent();
    wait_drain(1);
  endtask

  task automatic test_dr1();
    logic [29:0] key_a;
    logic [29:0] key_b;
    logic [29:0] key_c;
    logic [29:0] key_d;
    logic [29:0] key_e;
    logic [29:0] key_f;
    key_a = find_key(1, 40);
    key_b = find_key(1, 40);
    key_c = find_key(1, 41);
    key_d = find_key(1, 40);
    key_e = find_key(1, 80);
    key_f = find_key(1, 80);
    // One new key twice, then two new keys on one slot, back to back
    send_random(key_e);
    send_random(key_e);
    send_random(key_f);
    send_random(key_f);
    send_random(key_a);
    send_random(key_b);
    send_random(key_b);
    send_random(key_c);
    send_random(key_a);
    send_random(key_c);
    send_random(key_d);
    send_random(key_d);
    send_random(key_c);
    for (int i = 0; i < 6; i++) begin
      send_random(key_a);
      send_random(key_b);
      send_random(key_c);
      send_random(key_d);
    end
    wait_sent();
    wait_cycles(30);
    check_bins();
    if (!ref_valid[1][40] || ref_key[1][40] != key_a) fail("reference layout");
    if (!ref_valid[1][41] || ref_key[1][41] != key_b) fail("reference layout");
    if (!ref_valid[1][42] || ref_key[1][42] != key_c) fail("reference layout");
    if (!ref_valid[1][43] || ref_key[1][43] != key_d) fail("reference layout");
    if (!ref_valid[1][80] || ref_key[1][80] != key_e) fail("reference layout");
    if (!ref_valid[1][81] || ref_key[1][81] != key_f) fail("reference layout");
    send_marker();
    wait_sent();
    wait_drain(1);
  endtask

  task automatic test_repeat();
    logic [29:0] key;
    longint      first;
    longint      last;
    int          writes;
    key = find_key(2, 200);
    send_random(key);
    wait_sent();
    wait_cycles(30);
    for (int i = 0; i < 200; i++) send_random(key);
    first  = 0;
    last   = 0;
    writes = 0;
    while (send_queue.size() != 0 || writes < 200) begin
      @(posedge clk);
      #1;
      if (bank_write[bank_of(key)]) begin
        if (writes == 0) first = cycle;
        last = cycle;
        writes++;
      end
      if (cycle > 100000) fail("repeat writes missing");
    end
    $display("repeat: 200 stored-voxel writes in %0d cycles", last - first + 1);
    if (last - first + 1 != 200) fail("repeats not one per cycle");
    // New voxels in one bank
    for (int i = 0; i < 64; i++) send_random(find_key(3, (i * 4) % 256));
    first  = 0;
    writes = 0;
    while (writes < 64) begin
      @(posedge clk);
      #1;
      if (bank_write[3 % NUM_BANKS]) begin
        if (writes == 0) first = cycle;
        last = cycle;
        writes++;
      end
      if (cycle > 200000) fail("new voxel writes missing");
    end
    $display("new voxels: 64 writes in %0d cycles", last - first + 1);
    if (last - first + 1 > 2 * 64) fail("new voxels slower than one per two cycles");
    wait_cycles(30);
    check_bins();
    send_marker();
    wait_sent();
    wait_drain(1);
  endtask

  task automatic test_probe();
    logic [29:0] keys [5];
    for (int i = 0; i < 5; i++) keys[i] = find_key(0, 254);
    for (int i = 0; i < 5; i++) send_random(keys[i]);
    for (int r = 0; r < 6; r++) begin
      for (int i = 4; i >= 0; i--) send_random(keys[i]);
    end
    wait_sent();
    wait_cycles(30);
    check_bins();
    if (ref_drops != 7) fail("reference drops");
    for (int i = 0; i < 4; i++) begin
      if (ref_key[0][(254 + i) % 256] != keys[i]) fail("reference layout");
    end
    send_marker();
    wait_sent();
    wait_drain(1);
  endtask

  task automatic test_sat();
    logic [29:0] key;
    key = find_key(1, 7);
    for (int i = 0; i < 65537; i++) send_random(key);
    send_random(find_key(1, 7));
    wait_sent(300000);
    wait_cycles(30);
    check_bins();
    if (ref_sat_hits != 2) fail("reference saturation");
    send_marker();
    wait_sent();
    wait_drain(1);
  endtask

  task automatic test_drain();
    logic [29:0] keys [300];
    for (int i = 0; i < 300; i++) keys[i] = random_key();
    for (int frame = 0; frame < 3; frame++) begin
      for (int i = 0; i < 3000; i++) send_random(keys[$urandom % 300]);
      send_marker();
    end
    send_marker();
    for (int i = 0; i < 50; i++) send_random(keys[i]);
    send_marker();
    wait_sent();
    wait_drain(5);
  endtask

  task automatic test_credit();
    logic [29:0] keys [200];
    credit_mode = 2;
    gap_percent = 30;
    for (int i = 0; i < 200; i++) keys[i] = random_key();
    for (int frame = 0; frame < 2; frame++) begin
      for (int i = 0; i < 2000; i++) send_random(keys[$urandom % 200], ($urandom % 100 < 5) ? 20 : 0);
      send_marker();
    end
    wait_sent();
    wait_drain(2);
    credit_mode = 1;
    for (int i = 0; i < 2000; i++) send_random(keys[$urandom % 200]);
    send_marker();
    wait_sent();
    wait_drain(3);
  endtask

  task automatic test_latency();
    logic [29:0] key;
    key = find_key(2, 100);
    measure_latency(key, 100, "new at home", 9);
    measure_latency(key, 100, "stored at home", 9);
    // Each new key of home 60 lands one slot further out
    send_random(find_key(3, 60));
    wait_sent();
    for (int i = 1; i <= 3; i++) begin
      key = find_key(3, 60);
      measure_latency(key, 60 + i, $sformatf("new at home+%0d", i), 9 + i);
      measure_latency(key, 60 + i, $sformatf("stored at home+%0d", i), 9 + i);
    end
    wait_cycles(30);
    check_bins();
    send_marker();
    wait_sent();
    wait_drain(1);
  endtask

  task automatic test_random();
    logic [29:0] keys [1200];
    int          spread;
    // Homes crowd a narrow range so that windows overlap and fill
    if (!$value$plusargs("spread=%d", spread)) spread = 64;
    for (int i = 0; i < 1200; i++) begin
      keys[i] = find_key(int'($urandom % NUM_BANKS), int'($urandom % spread) % 256);
    end
    gap_percent = 10;
    credit_mode = 1;
    for (int frame = 0; frame < 2; frame++) begin
      for (int i = 0; i < 6000; i++) begin
        if ($urandom % 100 < 50) begin
          send_random(keys[$urandom % 40]);
        end else begin
          send_random(keys[$urandom % 1200]);
        end
      end
      wait_sent();
      check_bins();
      send_marker();
    end
    wait_sent();
    wait_drain(2);
  endtask

  // Sustained rate with the banks filled past 75%
  task automatic test_rate();
    logic [29:0] keys [];
    int          key_count;
    longint      first;
    int          stored;
    real         rate;
    key_count = NUM_BANKS * 220;
    keys      = new[key_count];
    for (int i = 0; i < key_count; i++) keys[i] = random_key();
    for (int i = 0; i < key_count; i++) send_random(keys[i]);
    wait_sent();
    wait_quiet();
    stored = 0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int s = 0; s < 256; s++) stored += int'(ref_valid[b][s]);
    end
    for (int i = 0; i < 20000; i++) send_random(keys[$urandom % key_count]);
    wait_cycles(1);
    first = cycle;
    wait_sent();
    rate = 20000.0 / real'(cycle - first);
    $display("rate: %0d points in %0d cycles with %0d of %0d bins held, %0.3f points per cycle",
             20000, cycle - first, stored, NUM_BANKS * 256, rate);
    // One partition alone must take the whole input rate of the specification
    if (rate < 0.75) fail("sustained rate below 0.75 points per cycle");
    check_bins();
    send_marker();
    wait_sent();
    wait_drain(1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string test_name;
    int    seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    fill_macros(1);
    do_reset();
    wait_ready();
    case (test_name)
      "clear":   test_clear();
      "dr1":     test_dr1();
      "repeat":  test_repeat();
      "probe":   test_probe();
      "sat":     test_sat();
      "drain":   test_drain();
      "credit":  test_credit();
      "latency": test_latency();
      "random":  test_random();
      "rate":    test_rate();
      default:   fail({"unknown test ", test_name});
    endcase
    report_cover();
    check_drain();
    check_counters();
    check_idle_credits();
    $display("PASS %s (%0d points, %0d cycles)", test_name, sent_points, cycle);
    $finish;
  end

  initial begin
    #50_000_000;
    fail("time-out");
  end

endmodule
