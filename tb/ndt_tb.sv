// ============================================================================
// ndt_tb.sv
// Self-checking testbench of ndt_top
// ============================================================================

`timescale 1ns/1ps

module ndt_tb;

  import ndt_tb_pkg::*;

  localparam int SCAN      = ndt_pkg::SCAN_CHAINS;
  localparam int BANKS     = ndt_pkg::NUM_BANKS;
  localparam int WATCHDOG  = 1_000_000;
  localparam int STALL     = 100_000;
  localparam int CLEAR     = 256;
  localparam int SLOTS     = 256;
  localparam int MIN_COUNT = 6;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic            clk_core;
  logic            clk_reg_en;
  logic            rst_core_n;
  logic            rst_reg_n;

  logic [63:0]     pt_tdata;
  logic            pt_tvalid;
  logic            pt_tlast;
  wire             pt_tready;

  wire  [127:0]    rec_tdata;
  wire             rec_tvalid;
  wire             rec_tlast;
  logic            rec_tready;

  logic [11:0]     csr_awaddr;
  logic            csr_awvalid;
  wire             csr_awready;
  logic [31:0]     csr_wdata;
  logic [3:0]      csr_wstrb;
  logic            csr_wvalid;
  wire             csr_wready;
  wire  [1:0]      csr_bresp;
  wire             csr_bvalid;
  logic            csr_bready;
  logic [11:0]     csr_araddr;
  logic            csr_arvalid;
  wire             csr_arready;
  wire  [31:0]     csr_rdata;
  wire  [1:0]      csr_rresp;
  wire             csr_rvalid;
  logic            csr_rready;
  wire             irq;

  logic            scan_en;
  logic            test_mode;
  logic [SCAN-1:0] scan_in;
  wire  [SCAN-1:0] scan_out;

  ndt_top dut (
    .clk_core    (clk_core),
    .clk_reg_en  (clk_reg_en),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .pt_tdata    (pt_tdata),
    .pt_tvalid   (pt_tvalid),
    .pt_tlast    (pt_tlast),
    .pt_tready   (pt_tready),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tlast   (rec_tlast),
    .rec_tready  (rec_tready),
    .csr_awaddr  (csr_awaddr),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_araddr  (csr_araddr),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string           test_name;
  int unsigned     seed;
  longint unsigned cycle;
  bit              armed;
  bit              finished = 0;

  // Case store
  logic [67:0]     point_mem  [POINT_DEPTH];
  logic [131:0]    record_mem [RECORD_DEPTH];
  logic [31:0]     meta       [META_WORDS];
  string           case_name;
  int              point_count;
  int              record_count;
  int              frame_count;

  // Resets
  bit              core_reset_active;
  bit              reg_reset_active;
  int              core_reset_cycles;
  int              reg_reset_edges;
  int              reg_live_edges;
  longint unsigned core_release_cycle;

  // Point side
  bit              pt_fire;
  int unsigned     pt_accepted;
  int unsigned     pt_frames_started;
  bit              pt_in_frame;
  int              gap_mode;
  bit              driver_aborted;
  longint unsigned frame_first_cycle [8];
  longint unsigned frame_last_cycle  [8];
  int unsigned     frame_beats       [8];
  int unsigned     pt_frame_index;
  int unsigned     pt_frames_base;
  int unsigned     pt_accepted_base;
  int unsigned     pt_stall_cycles;
  longint unsigned accept_edge;

  // Record side
  bit              rec_window;
  int unsigned     rec_expected;
  int unsigned     rec_seen;
  int              rec_beat_pos;
  bit              rec_stall_mode;
  bit              rec_manual;
  bit              rec_hold_pending;
  logic [128:0]    rec_hold_value;
  longint unsigned rec_first_start [8];
  longint unsigned rec_last_start  [8];
  int unsigned     rec_frame_records [8];
  int unsigned     rec_frame_index;
  int unsigned     rec_since_marker;
  longint unsigned rec_start_cycle;
  logic [127:0]    rec_beat0;
  logic [127:0]    rec_beat1;

  // Register side
  bit              reg_edge;
  longint unsigned reg_cycle;
  bit              aw_fire;
  bit              w_fire;
  bit              b_fire;
  bit              ar_fire;
  bit              r_fire;
  logic [1:0]      b_resp;
  logic [31:0]     r_data;
  logic [1:0]      r_resp;
  longint unsigned aw_fire_cycle;
  longint unsigned w_fire_cycle;
  longint unsigned b_fire_cycle;
  longint unsigned ar_fire_cycle;
  longint unsigned r_fire_cycle;
  bit              b_hold_pending;
  bit              r_hold_pending;
  logic [33:0]     r_hold_value;
  logic [1:0]      b_hold_value;
  bit              irq_watch;
  logic            irq_sample;
  longint unsigned irq_rise_edge;
  longint unsigned aw_fire_edge;

  logic [31:0]     counter_base [COUNTERS];
  logic [31:0]     counter_now  [COUNTERS];

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string fail_reason;
  bit    failed = 0;

  // A failure only records its reason. This process prints it and raises $error once.
  task automatic fail(input string reason);
    if (!failed && !finished) begin
      fail_reason = reason;
      failed      = 1;
    end
  endtask

  initial begin
    @(posedge failed);
    $display("BENCH FAIL %s (cycle %0d, %s)", fail_reason, cycle, test_name);
    $error("%s", fail_reason);
    $finish;
  end

  task automatic check(input bit condition, input string reason);
    if (!condition) begin
      fail(reason);
    end
  endtask

  task automatic check_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: expected 0x%08h, seen 0x%08h", what, expected, seen));
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.869565;
    end
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // The register clock gate opens for the edge that follows a cycle with clk_reg_en high.
  always @(posedge clk_core) begin
    clk_reg_en <= !clk_reg_en;
    cycle      <= cycle + 1;
  end

  always @(posedge clk_core) begin
    if (cycle > longint'(WATCHDOG)) begin
      fail($sformatf("watchdog after %0d cycles", WATCHDOG));
    end
  end

  // ==========================================================================
  // Point monitor
  // ==========================================================================

  always @(posedge clk_core) begin
    pt_fire <= armed && rst_core_n && pt_tvalid && pt_tready === 1'b1;

    if (armed && rst_core_n && rec_window && pt_tvalid && pt_tready === 1'b0 && pt_in_frame) begin
      pt_stall_cycles++;
    end

    if (armed && rst_core_n && pt_tvalid && pt_tready === 1'b1) begin
      if (cycle - core_release_cycle < longint'(CLEAR)) begin
        fail($sformatf("point accepted %0d cycles after the core reset, before the bins can be cleared",
                       cycle - core_release_cycle));
      end
      pt_accepted++;
      accept_edge = cycle;
      if (!pt_in_frame) begin
        pt_frames_started++;
        pt_in_frame = 1;
        if (pt_frame_index < 8) begin
          frame_first_cycle[pt_frame_index] = cycle;
          frame_beats[pt_frame_index]       = 0;
        end
      end
      if (pt_frame_index < 8) begin
        frame_beats[pt_frame_index]++;
        frame_last_cycle[pt_frame_index] = cycle;
      end
      if (pt_tlast) begin
        pt_in_frame = 0;
        pt_frame_index++;
      end
    end

    if (!rst_core_n) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    if (armed && core_reset_cycles > 6) begin
      check(pt_tready === 1'b0, "pt_tready high in core reset");
      check(rec_tvalid === 1'b0, "rec_tvalid high in core reset");
    end
  end

  // ==========================================================================
  // Record monitor
  // ==========================================================================

  always @(posedge clk_core) begin
    logic [128:0] beat;
    logic [128:0] expected;
    beat = {rec_tlast, rec_tdata};

    if (armed && rst_core_n && !core_reset_active && rec_hold_pending) begin
      check(rec_tvalid === 1'b1, "rec_tvalid dropped before rec_tready");
      if (beat !== rec_hold_value) begin
        fail($sformatf("record beat changed while stalled: 0x%033h then 0x%033h", rec_hold_value, beat));
      end
    end
    rec_hold_pending <= armed && rst_core_n && rec_tvalid === 1'b1 && !rec_tready;
    rec_hold_value   <= beat;

    if (armed && rst_core_n && !core_reset_active && rec_tvalid === 1'b1 && rec_tready) begin
      if (!rec_window) begin
        fail($sformatf("record beat 0x%033h outside any expected stream", beat));
      end else if (rec_seen >= rec_expected) begin
        fail($sformatf("record beat %0d of %s beyond the %0d expected: 0x%033h",
                       rec_seen, case_name, rec_expected, beat));
      end else begin
        expected = record_mem[rec_seen][128:0];
        if (beat !== expected) begin
          fail($sformatf("record beat %0d of %s: expected 0x%033h, seen 0x%033h",
                         rec_seen, case_name, expected, beat));
        end
      end

      // Packet framing, marker count and finite fields
      if (rec_beat_pos == 0) begin
        rec_start_cycle = cycle;
        rec_beat0       = rec_tdata;
      end
      if (rec_beat_pos == 1) begin
        rec_beat1 = rec_tdata;
      end
      if (rec_beat_pos == 2) begin
        check(rec_tlast === 1'b1, "rec_tlast missing on the third beat");
        check(rec_tdata[127:65] === '0, "upper bits of the third beat not zero");
        if (rec_tdata[64]) begin
          check_value("record count in the frame-end marker", rec_beat0[31:0], 32'(rec_since_marker));
          rec_since_marker = 0;
          if (rec_frame_index < 8) begin
            rec_frame_index++;
          end
        end else begin
          for (int field = 1; field < 4; field++) begin
            check(!not_finite(rec_beat0[32 * field +: 32]), "record mean is Inf or NaN");
          end
          for (int field = 0; field < 4; field++) begin
            check(!not_finite(rec_beat1[32 * field +: 32]), "record precision is Inf or NaN");
          end
          for (int field = 0; field < 2; field++) begin
            check(!not_finite(rec_tdata[32 * field +: 32]), "record precision is Inf or NaN");
          end
          rec_since_marker++;
          if (rec_frame_index < 8) begin
            if (rec_frame_records[rec_frame_index] == 0) begin
              rec_first_start[rec_frame_index] = rec_start_cycle;
            end
            rec_last_start[rec_frame_index] = rec_start_cycle;
            rec_frame_records[rec_frame_index]++;
          end
        end
      end else begin
        check(rec_tlast === 1'b0, "rec_tlast on a beat other than the third");
      end
      rec_beat_pos = (rec_beat_pos == 2) ? 0 : rec_beat_pos + 1;
      rec_seen++;
    end
  end

  // ==========================================================================
  // Register monitor
  // ==========================================================================

  always @(posedge clk_core) begin
    reg_edge <= clk_reg_en;
    if (clk_reg_en) begin
      reg_cycle <= reg_cycle + 1;
      aw_fire   <= csr_awvalid && csr_awready === 1'b1;
      w_fire    <= csr_wvalid && csr_wready === 1'b1;
      b_fire    <= csr_bvalid === 1'b1 && csr_bready;
      ar_fire   <= csr_arvalid && csr_arready === 1'b1;
      r_fire    <= csr_rvalid === 1'b1 && csr_rready;
      b_resp    <= csr_bresp;
      r_data    <= csr_rdata;
      r_resp    <= csr_rresp;
      if (csr_awvalid && csr_awready === 1'b1) aw_fire_cycle <= reg_cycle;
      if (csr_awvalid && csr_awready === 1'b1) aw_fire_edge = cycle;

      // A sample before edge X shows irq as the edge before, X - 2, left it
      if (irq === 1'b1 && irq_sample === 1'b0) irq_rise_edge = cycle - 2;
      irq_sample = irq;
      if (csr_wvalid && csr_wready === 1'b1)   w_fire_cycle  <= reg_cycle;
      if (csr_bvalid === 1'b1 && csr_bready)   b_fire_cycle  <= reg_cycle;
      if (csr_arvalid && csr_arready === 1'b1) ar_fire_cycle <= reg_cycle;
      if (csr_rvalid === 1'b1 && csr_rready)   r_fire_cycle  <= reg_cycle;

      if (!rst_reg_n) begin
        reg_reset_edges++;
        reg_live_edges = 0;
      end else begin
        reg_reset_edges = 0;
        reg_live_edges++;
      end

      if (armed && reg_live_edges > 8 && csr_rvalid === 1'b0) begin
        check(csr_arready === 1'b1, "csr_arready low with no read response pending");
      end

      if (armed && reg_reset_edges > 6) begin
        check(csr_awready === 1'b0, "csr_awready high in register reset");
        check(csr_wready === 1'b0, "csr_wready high in register reset");
        check(csr_arready === 1'b0, "csr_arready high in register reset");
        check(csr_bvalid === 1'b0, "csr_bvalid high in register reset");
        check(csr_rvalid === 1'b0, "csr_rvalid high in register reset");
        check(irq === 1'b0, "irq high in register reset");
      end

      // Responses hold until taken
      if (armed && rst_reg_n && !reg_reset_active) begin
        if (b_hold_pending) begin
          check(csr_bvalid === 1'b1 && csr_bresp === b_hold_value, "write response changed before csr_bready");
        end
        if (r_hold_pending) begin
          check(csr_rvalid === 1'b1 && {csr_rresp, csr_rdata} === r_hold_value,
                "read response changed before csr_rready");
        end
        if (irq_watch) begin
          check(irq === 1'b1, "irq fell while its cause was being set");
        end
      end
      b_hold_pending <= armed && rst_reg_n && csr_bvalid === 1'b1 && !csr_bready;
      r_hold_pending <= armed && rst_reg_n && csr_rvalid === 1'b1 && !csr_rready;
      b_hold_value   <= csr_bresp;
      r_hold_value   <= {csr_rresp, csr_rdata};
    end
  end

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // Returns just after a register clock edge
  task automatic wait_reg_edge();
    do begin
      @(negedge clk_core);
    end while (!reg_edge);
  endtask

  task automatic wait_reg(input int edges);
    repeat (edges) wait_reg_edge();
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // A single process drives the bus. Verilator inlines every task call, and this keeps one copy of
  // the handshake code instead of one for each register access.
  int          request_op;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  bit          request_done;
  logic [31:0] reply_data;
  logic [1:0]  reply_response;

  localparam int OP_WRITE = 1;
  localparam int OP_READ  = 2;

  task automatic serve_write();
    bit aw_done;
    bit w_done;
    int limit;
    longint unsigned accepted;
    wait_reg_edge();
    csr_awaddr  = request_address;
    csr_awvalid = 1'b1;
    csr_wdata   = request_data;
    csr_wstrb   = request_strobe;
    csr_wvalid  = 1'b1;
    aw_done     = 0;
    w_done      = 0;
    limit       = 64;
    while (!(aw_done && w_done) && limit > 0) begin
      wait_reg_edge();
      if (aw_fire) begin
        aw_done     = 1;
        csr_awvalid = 1'b0;
      end
      if (w_fire) begin
        w_done     = 1;
        csr_wvalid = 1'b0;
      end
      limit--;
    end
    if (limit == 0) fail($sformatf("write to 0x%03h not accepted", request_address));
    check(aw_fire_cycle == w_fire_cycle, "AW and W accepted in different cycles");
    accepted = aw_fire_cycle;
    limit    = 64;
    do begin
      wait_reg_edge();
      limit--;
    end while (!b_fire && limit > 0);
    if (limit == 0) fail($sformatf("no write response from 0x%03h", request_address));
    check(b_fire_cycle == accepted + 1, "write response not one cycle after AW and W");
    reply_response = b_resp;
  endtask

  task automatic serve_read();
    int limit;
    longint unsigned accepted;
    wait_reg_edge();
    csr_araddr  = request_address;
    csr_arvalid = 1'b1;
    limit       = 64;
    do begin
      wait_reg_edge();
      limit--;
    end while (!ar_fire && limit > 0);
    if (limit == 0) fail($sformatf("read of 0x%03h not accepted", request_address));
    csr_arvalid = 1'b0;
    accepted    = ar_fire_cycle;
    limit       = 64;
    while (!r_fire && limit > 0) begin
      wait_reg_edge();
      limit--;
    end
    if (limit == 0) fail($sformatf("no read response from 0x%03h", request_address));
    check(r_fire_cycle == accepted + 1, "read response not one cycle after AR");
    reply_data     = r_data;
    reply_response = r_resp;
  endtask

  initial begin
    request_op   = 0;
    request_done = 0;
    forever begin
      @(negedge clk_core);
      if (request_op == OP_WRITE) begin
        serve_write();
      end else if (request_op == OP_READ) begin
        serve_read();
      end
      if (request_op != 0) begin
        request_op   = 0;
        request_done = 1;
      end
    end
  end

  task automatic csr_access(input int op, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe);
    check(request_op == 0, "two register accesses started at once");
    request_address = address;
    request_data    = data;
    request_strobe  = strobe;
    request_done    = 0;
    request_op      = op;
    do begin
      @(negedge clk_core);
    end while (!request_done);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    csr_access(OP_WRITE, address, data, strobe);
    response = reply_response;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    csr_access(OP_READ, address, 32'h0, 4'h0);
    data     = reply_data;
    response = reply_response;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    csr_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY) fail($sformatf("bresp 0x%0h from a write to 0x%03h", response, address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    csr_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("rresp 0x%0h from a read of 0x%03h", response, address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    read_reg(address, data);
    check_value(what, data & mask, expected & mask);
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    for (int index = 0; index < COUNTERS; index++) begin
      read_reg(counter_offset(index), values[index]);
    end
  endtask

  task automatic check_irq_line();
    logic [31:0] status;
    logic [31:0] enable;
    read_reg(REG_IRQ_STATUS, status);
    read_reg(REG_IRQ_ENABLE, enable);
    wait_reg(2);
    check_value("irq against IRQ_STATUS and IRQ_ENABLE", 32'(irq), 32'(|(status[4:0] & enable[4:0])));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic assert_core_reset(input int cycles);
    @(negedge clk_core);
    core_reset_active = 1;
    rst_core_n        = 1'b0;
    pt_tvalid         = 1'b0;
    rec_window        = 0;
    rec_beat_pos      = 0;
    rec_since_marker  = 0;
    rec_frame_index   = 8;
    pt_in_frame       = 0;
    pt_frame_index    = 8;
    wait_core(cycles);
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n         = 1'b1;
    core_release_cycle = cycle;
    core_reset_active  = 0;
  endtask

  task automatic assert_reg_reset(input int edges);
    @(negedge clk_core);
    reg_reset_active = 1;
    rst_reg_n        = 1'b0;
    csr_awvalid      = 1'b0;
    csr_wvalid       = 1'b0;
    csr_arvalid      = 1'b0;
    wait_reg(edges);
  endtask

  task automatic release_reg_reset();
    @(negedge clk_core);
    rst_reg_n        = 1'b1;
    reg_reset_active = 0;
  endtask

  // Polls STATUS until the bins are cleared
  task automatic wait_ready();
    logic [31:0] status;
    int limit;
    limit = 200;
    do begin
      read_reg(REG_STATUS, status);
      limit--;
      check(limit > 0, "STATUS never showed ready after reset");
    end while (!status[STATUS_READY]);
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  task automatic clear_case();
    for (int index = 0; index < POINT_DEPTH; index++) point_mem[index] = POINT_EMPTY;
    for (int index = 0; index < RECORD_DEPTH; index++) record_mem[index] = RECORD_EMPTY;
    for (int index = 0; index < META_WORDS; index++) meta[index] = '0;
  endtask

  task automatic count_frames();
    frame_count = 0;
    for (int index = 0; index < point_count; index++) begin
      if (point_mem[index][64]) frame_count++;
    end
    if (frame_count < 1 || frame_count > 8) begin
      fail($sformatf("%s holds %0d frames", case_name, frame_count));
    end
    check(point_mem[point_count - 1][64] === 1'b1, "the last beat of a case has no pt_tlast");
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    case_name = name;
    clear_case();
    for (int index = 0; index < META_WORDS; index++) meta[index] = 32'hDEAD_BEEF;
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/points.hex"}, point_mem);
    $readmemh({folder, "/records.hex"}, record_mem);

    for (int index = 0; index < 12; index++) begin
      if (meta[index] === 32'hDEAD_BEEF) begin
        fail({folder, "/meta.hex is short"});
      end
    end
    if (failed) begin
      return;
    end
    point_count  = int'(meta[META_BEATS]);
    record_count = int'(meta[META_REC_BEATS]);
    if (point_count <= 0 || point_count >= POINT_DEPTH || record_count <= 0 || record_count >= RECORD_DEPTH) begin
      fail({folder, "/meta.hex gives a beat count outside the store"});
    end
    check(meta[META_VOXELS] == meta[META_COUNTERS + 5], "voxels finalized and RECORDS disagree in meta.hex");

    // Every line present, and no more than meta.hex gives
    for (int index = 0; index < point_count; index++) begin
      if (point_mem[index][67:65] !== 3'b000) begin
        fail({folder, "/points.hex is short or malformed"});
      end
    end
    for (int index = 0; index < record_count; index++) begin
      if (record_mem[index][131:129] !== 3'b000) begin
        fail({folder, "/records.hex is short or malformed"});
      end
    end
    check(point_mem[point_count] === POINT_EMPTY, "points.hex is longer than meta.hex gives");
    check(record_mem[record_count] === RECORD_EMPTY, "records.hex is longer than meta.hex gives");
    count_frames();
    $display("case %s: %0d beats, %0d frames, %0d record beats", name, point_count, frame_count, record_count);
  endtask

  function automatic logic [31:0] frame_shift(input int frame);
    return 32'(meta[META_SHIFT][4 * frame +: 4]);
  endfunction

  // Directed cases fill the store the same way as a case file
  task automatic begin_directed(input string name, input int shift);
    clear_case();
    case_name          = name;
    point_count        = 0;
    record_count       = 0;
    meta[META_SHIFT]   = 32'(shift);
  endtask

  task automatic add_point(input logic [63:0] beat, input bit last);
    point_mem[point_count] = {3'b000, last, beat};
    point_count++;
  endtask

  task automatic add_record_beat(input logic [128:0] beat);
    record_mem[record_count] = {3'b000, beat};
    record_count++;
  endtask

  task automatic add_marker(input int records);
    for (int k = 0; k < 3; k++) add_record_beat(marker_beat(k, 32'(records)));
  endtask

  task automatic end_directed(input int skipped, input int range_drops, input int full_drops,
                              input int sat_hits, input int records);
    meta[META_BEATS]         = 32'(point_count);
    meta[META_REC_BEATS]     = 32'(record_count);
    meta[META_COUNTERS + 0]  = 32'(point_count);
    meta[META_COUNTERS + 1]  = 32'(skipped);
    meta[META_COUNTERS + 2]  = 32'(range_drops);
    meta[META_COUNTERS + 3]  = 32'(full_drops);
    meta[META_COUNTERS + 4]  = 32'(sat_hits);
    meta[META_COUNTERS + 5]  = 32'(records);
    meta[META_COUNTERS + 6]  = 32'(1);
    count_frames();
  endtask

  // ==========================================================================
  // Point driver
  // ==========================================================================

  function automatic int next_gap();
    if (gap_mode >= 0) begin
      return gap_mode;
    end
    if ($urandom % 4 != 0) begin
      return 0;
    end
    return 1 + int'($urandom % 6);
  endfunction

  // Offers beats first..last-1, holding each until accepted
  task automatic drive_points(input int first, input int last);
    int index;
    int gap;
    int limit;
    driver_aborted = 0;
    index = first;
    @(negedge clk_core);
    while (index < last) begin
      if (core_reset_active) begin
        driver_aborted = 1;
        pt_tvalid = 1'b0;
        return;
      end
      pt_tdata  = point_mem[index][63:0];
      pt_tlast  = point_mem[index][64];
      pt_tvalid = 1'b1;
      limit = STALL;
      @(negedge clk_core);
      while (!pt_fire) begin
        if (core_reset_active) begin
          driver_aborted = 1;
          pt_tvalid = 1'b0;
          return;
        end
        limit--;
        if (limit == 0) begin
          fail($sformatf("beat %0d of %s not accepted in %0d cycles", index, case_name, STALL));
        end
        @(negedge clk_core);
      end
      index++;
      gap = next_gap();
      if (gap > 0 || index == last) begin
        pt_tvalid = 1'b0;
        wait_core(gap);
      end
    end
    pt_tvalid = 1'b0;
  endtask

  // CONFIG for frame k is written once frame k-1 has taken its own shift
  task automatic follow_frames();
    int limit;
    for (int frame = 1; frame < frame_count; frame++) begin
      limit = WATCHDOG;
      while (pt_frames_started < pt_frames_base + frame && !core_reset_active) begin
        @(negedge clk_core);
        limit--;
        check(limit > 0, "frame never started");
      end
      if (core_reset_active) begin
        return;
      end
      write_reg(REG_CONFIG, frame_shift(frame));
    end
  endtask

  // ==========================================================================
  // Record sink
  // ==========================================================================

  initial begin
    rec_tready = 1'b1;
    wait (run_start);
    void'($urandom(seed + 1));
    forever begin
      @(negedge clk_core);
      if (rec_stall_mode) begin
        if ($urandom % 200 == 0) begin
          rec_tready = 1'b0;
          wait_core(10 + int'($urandom % 50));
        end
        rec_tready = ($urandom % 8) < 5;
      end else if (!rec_manual) begin
        rec_tready = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Case play
  // ==========================================================================

  // Counter baseline, cleared causes, first frame's shift, open record stream
  task automatic play_begin(input bit after_reset);
    if (after_reset) begin
      for (int index = 0; index < COUNTERS; index++) counter_base[index] = '0;
    end else begin
      read_counters(counter_base);
      write_reg(REG_IRQ_STATUS, 32'h0000_000F);
      expect_reg(REG_IRQ_STATUS, 32'h0000_000F, 32'h0, "IRQ_STATUS after clearing the core causes");
      write_reg(REG_CONFIG, frame_shift(0));
    end
    open_stream();
  endtask

  task automatic open_stream();
    rec_expected      = record_count;
    rec_seen          = 0;
    rec_beat_pos      = 0;
    rec_frame_index   = 0;
    pt_frame_index    = 0;
    pt_frames_base    = pt_frames_started;
    pt_accepted_base  = pt_accepted;
    pt_stall_cycles   = 0;
    rec_since_marker  = 0;
    for (int frame = 0; frame < 8; frame++) begin
      rec_frame_records[frame] = 0;
      frame_beats[frame]       = 0;
    end
    rec_window = 1;
  endtask

  task automatic drive_case();
    fork
      drive_points(0, point_count);
      follow_frames();
    join
  endtask

  // Waits for every expected beat, then compares counters and causes
  task automatic play_end();
    int limit;
    logic [31:0] status;
    logic [31:0] delta;
    logic [3:0]  expected_causes;
    int unsigned last_seen;
    limit = STALL;
    last_seen = rec_seen;
    while (rec_seen < rec_expected) begin
      @(negedge clk_core);
      limit = (rec_seen == last_seen) ? limit - 1 : STALL;
      last_seen = rec_seen;
      if (limit == 0) begin
        fail($sformatf("%s: no record beat for %0d cycles, %0d of %0d seen", case_name, STALL, rec_seen, rec_expected));
      end
    end
    wait_core(100);

    read_counters(counter_now);
    for (int index = 0; index < COUNTERS; index++) begin
      delta = counter_now[index] - counter_base[index];
      check_value($sformatf("%s: %s", case_name, counter_name(index)), delta, meta[META_COUNTERS + index]);
    end

    read_reg(REG_IRQ_STATUS, status);
    expected_causes                 = '0;
    expected_causes[IRQ_FRAME_DONE] = 1'b1;
    expected_causes[IRQ_RANGE_DROP] = meta[META_COUNTERS + 2] != 0;
    expected_causes[IRQ_FULL_DROP]  = meta[META_COUNTERS + 3] != 0;
    expected_causes[IRQ_SAT_HIT]    = meta[META_COUNTERS + 4] != 0;
    check_value({case_name, ": IRQ_STATUS causes"}, 32'(status[3:0]), 32'(expected_causes));

    read_reg(REG_STATUS, status);
    check_value($sformatf("%s: STATUS flags at the end", case_name), status & 32'hF, 32'h1);
    $display("case %s passed: %0d beats, %0d record beats, cycle %0d", case_name, point_count, record_count, cycle);
  endtask

  task automatic play(input int gaps);
    logic [31:0] status;
    gap_mode = gaps;
    play_begin(0);
    drive_case();

    // The drain of a frame takes at least one cycle for each slot
    read_reg(REG_STATUS, status);
    check(status[STATUS_DRAINING] && !status[STATUS_OPEN], "STATUS not draining just after pt_tlast");
    check_value("STATUS frame shift just after pt_tlast", 32'(status[7:4]), frame_shift(frame_count - 1));
    play_end();
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  task automatic start_up();
    logic [31:0] data;
    wait_core(20);
    release_reg_reset();
    wait_core(12);
    release_core_reset();
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    wait_ready();
    read_reg(REG_STATUS, data);
    check_value("STATUS after reset", data, 32'(SHIFT_RESET << 4) | 32'h1);
  endtask

  initial begin
    cycle              = 0;
    armed              = 0;
    finished           = 0;
    clk_reg_en         = 1'b0;
    rst_core_n         = 1'b0;
    rst_reg_n          = 1'b0;
    pt_tdata           = '0;
    pt_tvalid          = 1'b0;
    pt_tlast           = 1'b0;
    csr_awaddr         = '0;
    csr_awvalid        = 1'b0;
    csr_wdata          = '0;
    csr_wstrb          = '0;
    csr_wvalid         = 1'b0;
    csr_bready         = 1'b1;
    csr_araddr         = '0;
    csr_arvalid        = 1'b0;
    csr_rready         = 1'b1;
    scan_en            = 1'b0;
    test_mode          = 1'b0;
    scan_in            = '0;
    core_reset_active  = 1;
    reg_reset_active   = 1;
    core_reset_cycles  = 0;
    reg_reset_edges    = 0;
    reg_live_edges     = 0;
    core_release_cycle = 0;
    pt_fire            = 0;
    pt_accepted        = 0;
    pt_frames_started  = 0;
    pt_frames_base     = 0;
    pt_accepted_base   = 0;
    pt_stall_cycles    = 0;
    rec_since_marker   = 0;
    pt_in_frame        = 0;
    pt_frame_index     = 8;
    gap_mode           = 0;
    driver_aborted     = 0;
    rec_window         = 0;
    rec_expected       = 0;
    rec_seen           = 0;
    rec_beat_pos       = 0;
    rec_stall_mode     = 0;
    rec_manual         = 0;
    rec_hold_pending   = 0;
    rec_hold_value     = '0;
    rec_frame_index    = 8;
    reg_edge           = 0;
    reg_cycle          = 0;
    aw_fire            = 0;
    w_fire             = 0;
    b_fire             = 0;
    ar_fire            = 0;
    r_fire             = 0;
    b_hold_pending     = 0;
    r_hold_pending     = 0;
    irq_watch          = 0;
    irq_sample         = 1'b0;
    irq_rise_edge      = 0;
    aw_fire_edge       = 0;
    accept_edge        = 0;
    run_start          = 0;
    run_done           = 0;
    for (int frame = 0; frame < 8; frame++) begin
      frame_first_cycle[frame] = 0;
      frame_last_cycle[frame]  = 0;
      frame_beats[frame]       = 0;
      rec_first_start[frame]   = 0;
      rec_last_start[frame]    = 0;
      rec_frame_records[frame] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Outputs are judged only once both resets have acted
    wait_core(8);
    armed = 1;
    start_up();

    case (test_name)
      "workload", "stall", "reset_core", "reset_reg", "dr1", "dr2", "dr3", "dr4", "dr9", "csr",
      "frame_end": begin
        run_start = 1;
        wait (run_done);
      end
      default: fail({"unknown test ", test_name});
    endcase

    wait_core(50);
    check(rec_seen == rec_expected, "record beats still missing at the end");
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  // Each run is a process of its own. Verilator inlines every task into its caller, and one
  // process for all runs gives a single C++ function that takes minutes to compile.
  bit run_start = 0;
  bit run_done = 0;

  initial begin
    wait (run_start);
    if (test_name == "workload") begin
      void'($urandom(seed));
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "stall") begin
      void'($urandom(seed));
      run_stall();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reset_core") begin
      void'($urandom(seed));
      run_reset_core();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reset_reg") begin
      void'($urandom(seed));
      run_reset_reg();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr1") begin
      void'($urandom(seed));
      run_dr1();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr2") begin
      void'($urandom(seed));
      run_dr2();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr3") begin
      void'($urandom(seed));
      run_dr3();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr4") begin
      void'($urandom(seed));
      run_dr4();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "dr9") begin
      void'($urandom(seed));
      run_dr9();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "csr") begin
      void'($urandom(seed));
      run_csr();
      run_done = 1;
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "frame_end") begin
      void'($urandom(seed));
      run_frame_end();
      run_done = 1;
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  // points_per_kcycle counts the first frame's beats over the cycles from its first accepted beat to
  // its pt_tlast beat, rounded down. finalize_cycles_per_voxel takes the cycles from the first beat of
  // that frame's first record packet to the first beat of its last one, over the records less one,
  // rounded up.
  task automatic run_workload();
    longint unsigned window;
    longint unsigned per_voxel;
    load_case("workload");
    play(0);
    window = frame_last_cycle[0] - frame_first_cycle[0] + 1;
    check(rec_frame_records[0] > 1, "workload frame has fewer than two records");
    per_voxel = (rec_last_start[0] - rec_first_start[0] + longint'(rec_frame_records[0]) - 2)
                / (longint'(rec_frame_records[0]) - 1);
    $display("FIGURE points_per_kcycle %0d", (longint'(frame_beats[0]) * 1000) / window);
    $display("FIGURE finalize_cycles_per_voxel %0d", per_voxel);
  endtask

  task automatic run_stall();
    load_case("workload");
    rec_stall_mode = 1;
    play(-1);
    rec_stall_mode = 0;

    // Single-bank bursts against the queue back-pressure
    for (int part = 2; part < 4; part++) begin
      build_bank_burst(part, (part == 3) ? BANKS - 1 : 0, 7);
      play(0);
      check(pt_stall_cycles > 0, $sformatf("pt_tready never held back the burst into partition %0d", part));
      $display("bank burst into partition %0d held back for %0d cycles", part, pt_stall_cycles);
    end

    // Receiver held until the staging is full, then opened for one packet at a time. Each opening
    // lets one held finalize result in, at a different cycle after the stall began.
    rec_manual = 1;
    rec_tready = 1'b0;
    gap_mode   = 0;
    play_begin(0);
    drive_case();
    wait_core(12_000);
    check(rec_seen == 0, "records sent with rec_tready low");
    for (int n = 0; n < 12; n++) begin
      rec_tready = 1'b1;
      wait_core(3);
      rec_tready = 1'b0;
      wait_core(20 + 7 * n);
    end
    rec_manual = 0;
    play_end();
  endtask

  // ==========================================================================
  // Helpers for the directed runs
  // ==========================================================================

  task automatic wait_accepted(input int unsigned count);
    int limit;
    limit = STALL;
    while (pt_accepted < count && !core_reset_active) begin
      @(negedge clk_core);
      limit--;
      if (limit == 0) begin
        fail($sformatf("only %0d of %0d beats accepted", pt_accepted, count));
      end
    end
  endtask

  task automatic wait_records(input int unsigned beats);
    int limit;
    limit = STALL;
    while (rec_seen < beats) begin
      @(negedge clk_core);
      limit--;
      if (limit == 0) begin
        fail($sformatf("only %0d of %0d record beats", rec_seen, beats));
      end
    end
  endtask

  task automatic refuse_config(input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] original;
    logic [31:0] after;
    logic [1:0]  response;
    read_reg(REG_CONFIG, original);
    csr_write(REG_CONFIG, data, strobe, response);
    check_value($sformatf("bresp of CONFIG = 0x%08h", data), 32'(response), 32'(RESP_SLVERR));
    read_reg(REG_CONFIG, after);
    check_value("CONFIG after a refused write", after, original);
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_CFG_ERR, 32'h1 << IRQ_CFG_ERR, "CFG_ERR after a refused write");
  endtask

  // Core reset held while the register block is read
  task automatic hold_core_reset(input logic [31:0] config_value, input logic [31:0] enable_value,
                                 input bit cfg_error);
    logic [31:0] data;
    assert_core_reset(8);
    for (int index = 0; index < COUNTERS; index++) begin
      read_reg(counter_offset(index), data);
      check_value($sformatf("%s in core reset", counter_name(index)), data, 32'h0);
    end
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'(SHIFT_RESET << 4), "STATUS in core reset");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'(cfg_error) << IRQ_CFG_ERR, "IRQ_STATUS in core reset");
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, config_value, "CONFIG kept through a core reset");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, enable_value, "IRQ_ENABLE kept through a core reset");
  endtask

  // A frame without drops sets FRAME_DONE and no other cause. Once it is cleared, irq must stay low
  // with every cause enabled.
  task automatic quiet_causes();
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h1 << IRQ_FRAME_DONE, "IRQ_STATUS after a frame without drops");
    write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_FRAME_DONE);
    write_reg(REG_IRQ_ENABLE, 32'h1F);
    for (int n = 0; n < 40; n++) begin
      wait_reg_edge();
      check(irq === 1'b0, "irq high with no cause set");
    end
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with every cause enabled and none set");
    write_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Reset pin pulsed for two core cycles in test mode, where it bypasses the synchronizer.
  // test_mode is high only while the pin is low, because test mode also opens every clock
  // gate, so enabled registers of the netlist load on every edge and the idle design would
  // not hold its state. The register bus stays idle throughout.
  task automatic pulse_core_reset_in_test_mode();
    logic [31:0] data;
    int          ready_high;
    wait_core(20);
    @(negedge clk_core);
    check(pt_tready === 1'b1, "pt_tready low before the test mode reset");

    test_mode         = 1'b1;
    rst_core_n        = 1'b0;
    core_reset_active = 1;
    rec_window        = 0;
    rec_beat_pos      = 0;
    rec_since_marker  = 0;
    rec_frame_index   = 8;
    pt_frame_index    = 8;
    wait_core(2);
    rst_core_n         = 1'b1;
    test_mode          = 1'b0;
    core_release_cycle = cycle;
    core_reset_active  = 0;

    // Ingress closed for the whole clear
    ready_high = 0;
    for (int n = 0; n < CLEAR - 40; n++) begin
      if (pt_tready !== 1'b0) ready_high++;
      @(negedge clk_core);
    end
    check(ready_high == 0, $sformatf("pt_tready high in %0d cycles of the clear after a test mode reset",
                                     ready_high));
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'(SHIFT_RESET << 4), "STATUS after a test mode reset");
    for (int index = 0; index < COUNTERS; index++) begin
      read_reg(counter_offset(index), data);
      check_value($sformatf("%s after a test mode reset", counter_name(index)), data, 32'h0);
    end
    expect_reg(REG_IRQ_STATUS, 32'h0000_000F, 32'h0, "core causes after a test mode reset");
    wait_ready();
  endtask

  // The shortest core reset: a pin pulse between two clock edges, which the synchronizer stretches to
  // two cycles at the logic. The bench holds its own reset state for eight cycles, which covers them.
  task automatic pulse_core_reset();
    core_reset_active  = 1;
    pt_tvalid          = 1'b0;
    pt_in_frame        = 0;
    rec_window         = 0;
    rec_beat_pos       = 0;
    rec_since_marker   = 0;
    rec_frame_index    = 8;
    pt_frame_index     = 8;
    core_release_cycle = cycle;
    rst_core_n         = 1'b0;
    #(period_ns / 4.0);
    rst_core_n         = 1'b1;
    wait_core(8);
    core_reset_active  = 0;
  endtask

  // The reset cuts a stream of repeats into one partition, whose receiving FIFO passes an entry in
  // every cycle. A credit that outlives the reset would let the queue overrun that FIFO in the slow
  // burst that follows, and the lost point would cost its voxel the record.
  task automatic reset_in_stream(input int part);
    localparam int BEATS = 400;
    logic [15:0] hash;
    int          ix;
    ix = -1;
    do begin
      ix++;
      hash = crc_key(voxel_key(ix, 4, 4));
    end while (int'(hash[1:0]) != part);

    begin_directed("repeat_stream", 0);
    for (int n = 0; n < BEATS; n++) add_point(point_beat(ix, 4, 4, 0), n == BEATS - 1);
    expect_corner_records(0);

    gap_mode = 0;
    play_begin(0);
    fork
      drive_points(0, point_count);
      begin
        wait_accepted(pt_accepted + BEATS / 2);
        pulse_core_reset();
      end
    join
    check(driver_aborted, $sformatf("the stream into partition %0d ended before the reset", part));
    wait_ready();

    build_window_burst(part, 1, 5);
    play(0);
  endtask

  // The shortest core reset while beats stream at full rate. The source keeps offering beats after
  // the pulse until pt_tready falls, as a source outside the core domain does, so that beats accepted
  // in the cycles before the reset acts are cut off in flight. Once pt_tready is back, every counter,
  // the core causes and STATUS must read as after any core reset. Beat pulse_after is the last one
  // accepted before the pulse.
  task automatic stream_through_pulse(input int pulse_after);
    logic [31:0] data;
    int          index;
    int          limit;
    bit          pulsed;
    longint unsigned rise_cycle;

    rec_window = 0;
    index      = 0;
    pulsed     = 0;
    rise_cycle = 0;
    @(negedge clk_core);
    pt_tdata  = point_mem[0][63:0];
    pt_tlast  = point_mem[0][64];
    pt_tvalid = 1'b1;
    limit     = STALL;
    forever begin
      @(negedge clk_core);
      if (pt_fire) begin
        index++;
        limit = STALL;
      end else begin
        limit--;
        check(limit > 0, $sformatf("%s: beat %0d not accepted in %0d cycles", case_name, index, STALL));
      end
      if (index < point_count) begin
        pt_tdata = point_mem[index][63:0];
        pt_tlast = point_mem[index][64];
      end else begin
        pt_tvalid = 1'b0;
      end
      if (pulsed && pt_tready === 1'b0) begin
        break;
      end
      if (!pulsed && pt_fire && index == pulse_after + 1) begin
        rst_core_n = 1'b0;
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
        rise_cycle = cycle;
        pulsed     = 1;
      end
    end
    check(index > pulse_after + 1, $sformatf("%s: no beat accepted after the pulse", case_name));

    pt_tvalid          = 1'b0;
    pt_in_frame        = 0;
    pt_frame_index     = 8;
    rec_beat_pos       = 0;
    rec_since_marker   = 0;
    rec_frame_index    = 8;
    core_release_cycle = cycle;

    limit = CLEAR + 100;
    while (pt_tready !== 1'b1) begin
      @(negedge clk_core);
      limit--;
      check(limit > 0, $sformatf("%s: pt_tready not back after the pulse", case_name));
    end
    $display("%s: pulse after beat %0d, %0d beats accepted, pt_tready back %0d core cycles after the pin rose",
             case_name, pulse_after, index, cycle - rise_cycle);

    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_reg(counter_offset(counter), data);
      check_value($sformatf("%s, pulse after beat %0d: %s", case_name, pulse_after, counter_name(counter)),
                  data, 32'h0);
    end
    expect_reg(REG_IRQ_STATUS, 32'h0000_000F, 32'h0,
               $sformatf("%s, pulse after beat %0d: core causes", case_name, pulse_after));
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'(SHIFT_RESET << 4) | 32'h1,
               $sformatf("%s, pulse after beat %0d: STATUS", case_name, pulse_after));
    check_irq_line();
  endtask

  // Release with test_mode held high until pt_tready rises, so that the pin bypasses the
  // synchronizer at the release too. The run prints the cycles from the pin's rise to pt_tready,
  // then a core reset in func brings the design back from test mode. It runs only with
  // +time_test_mode and in RTL, since test_mode opens every clock gate of a netlist.
  task automatic time_test_mode_release();
    int limit;
    wait_core(20);
    @(negedge clk_core);
    test_mode         = 1'b1;
    rst_core_n        = 1'b0;
    core_reset_active = 1;
    rec_window        = 0;
    pt_frame_index    = 8;
    rec_frame_index   = 8;
    wait_core(2);
    rst_core_n         = 1'b1;
    core_release_cycle = cycle;
    limit = CLEAR + 100;
    while (pt_tready !== 1'b1) begin
      @(negedge clk_core);
      limit--;
      check(limit > 0, "pt_tready not back after a reset in test mode");
    end
    $display("test mode reset: pt_tready back %0d core cycles after the pin rose",
             cycle - core_release_cycle);
    test_mode = 1'b0;
    assert_core_reset(8);
    release_core_reset();
    wait_ready();
  endtask

  // Points, skipped beats and out-of-range beats in turn, so that each kind stands in each of the
  // cycles before the reset acts in one of three pulses; then frames whose last beat is among them
  task automatic pulses_in_full_stream();
    write_reg(REG_CONFIG, 32'h0);
    begin_directed("pulse_mixed", 0);
    for (int n = 0; n < 300; n++) begin
      case (n % 3)
        0:       add_point(point_beat(n % 256, (7 * n) % 200, 5, 0), 1'b0);
        1:       add_point(point_beat(n % 256, 9, -4, 1), 1'b0);
        default: add_point(point_beat(512 + n, -3, 7, 0), 1'b0);
      endcase
    end
    for (int phase = 0; phase < 3; phase++) begin
      stream_through_pulse(120 + phase);
    end

    begin_directed("pulse_last", 0);
    for (int n = 0; n < 40; n++) begin
      add_point(point_beat(3 * n, 11, -6, 0), n == 39);
    end
    for (int before_last = 4; before_last >= 2; before_last--) begin
      stream_through_pulse(point_count - before_last);
    end
  endtask

  // Point offered and register read in the first cycle after the release, then the case from scratch
  task automatic replay_after_core_reset();
    logic [31:0] data;
    gap_mode = 0;
    play_begin(1);
    fork
      begin
        release_core_reset();
        drive_case();
      end
      begin
        @(negedge clk_core);
        while (core_reset_active) @(negedge clk_core);
        read_reg(REG_STATUS, data);
        check_value("STATUS in the first cycle after a core reset", data, 32'(SHIFT_RESET << 4));
      end
    join
    play_end();
  endtask

  // Five keys with one home slot in one bank, the fifth dropped. The CRC is linear, so a lattice of keys
  // spreads evenly over the windows: 8 rows of 1,024 give two keys a window, and 32 rows give about eight.
  task automatic build_full_drop(input int shift);
    int count [4 * 5 * 256];
    int keys  [4 * 5 * 256][5];
    int bucket;
    int found;
    logic [15:0] hash;
    for (int index = 0; index < 4 * 5 * 256; index++) count[index] = 0;
    found = -1;
    for (int ix = -512; ix < 512 && found < 0; ix++) begin
      for (int iy = -16; iy < 16 && found < 0; iy++) begin
        hash   = crc_key(voxel_key(ix, iy, 3));
        bucket = (int'(hash[1:0]) * 5 + bank_of(hash, BANKS)) * 256 + int'(hash[15:8]);
        keys[bucket][count[bucket]] = (ix & 32'hFFFF) | (iy << 16);
        count[bucket]++;
        if (count[bucket] == 5) found = bucket;
      end
    end
    check(found >= 0, "no five keys share a probe window");
    begin_directed("full_drop", shift);
    for (int n = 0; n < 5; n++) begin
      add_point(point_beat(int'(16'(keys[found][n])) <<< shift, (keys[found][n] >>> 16) <<< shift, 3 << shift, 0),
                n == 4);
    end
    add_marker(0);
    end_directed(0, 0, 1, 0, 0);
  endtask

  // One key for every slot of one bank, each at its home slot, six points each on the voxel corner.
  // The bank needs a read and a write for each point, so the queue in front of it fills and pt_tready
  // must hold the stream back.
  task automatic build_bank_burst(input int part, input int bank, input int shift);
    int key_x [256];
    int key_y [256];
    int filled;
    logic [15:0] hash;
    for (int slot = 0; slot < 256; slot++) key_x[slot] = 1024;
    filled = 0;
    for (int iy = -32; iy < 32 && filled < 256; iy++) begin
      for (int ix = -512; ix < 512 && filled < 256; ix++) begin
        hash = crc_key(voxel_key(ix, iy, -2));
        if (int'(hash[1:0]) == part && bank_of(hash, BANKS) == bank && key_x[hash[15:8]] == 1024) begin
          key_x[hash[15:8]] = ix;
          key_y[hash[15:8]] = iy;
          filled++;
        end
      end
    end
    check(filled == 256, "no key for every slot of the bank");

    begin_directed("bank_burst", shift);
    for (int round = 0; round < 6; round++) begin
      for (int slot = 0; slot < 256; slot++) begin
        add_point(point_beat(key_x[slot] <<< shift, key_y[slot] <<< shift, -2 <<< shift, 0),
                  round == 5 && slot == 255);
      end
    end
    for (int slot = 0; slot < 256; slot++) begin
      for (int k = 0; k < 3; k++) add_record_beat(corner_record_beat(k, key_x[slot], key_y[slot], -2, shift));
    end
    add_marker(256);
    end_directed(0, 0, 0, 0, 256);
  endtask

  // Records, drops and skips of a one-frame directed case whose points all lie on voxel corners and
  // inside the index range. Each bank takes its points one at a time in arrival order, as the probe
  // rules require.
  task automatic expect_corner_records(input int shift);
    localparam int BINS = 4 * BANKS * SLOTS;
    logic [29:0] bin_key   [BINS];
    int          bin_count [BINS];
    logic [63:0] beat;
    logic [29:0] key;
    logic [15:0] hash;
    int          window;
    int          bin;
    bit          placed;
    int          skipped;
    int          full_drops;
    int          records;
    for (int index = 0; index < BINS; index++) bin_count[index] = 0;
    skipped    = 0;
    full_drops = 0;
    records    = 0;

    for (int index = 0; index < point_count; index++) begin
      beat = point_mem[index][63:0];
      if (beat[60]) begin
        skipped++;
      end else begin
        key    = voxel_key(int'($signed(beat[19:0])) >>> shift, int'($signed(beat[39:20])) >>> shift,
                           int'($signed(beat[59:40])) >>> shift);
        hash   = crc_key(key);
        window = (int'(hash[1:0]) * BANKS + bank_of(hash, BANKS)) * SLOTS;
        placed = 0;
        for (int probe = 0; probe < 4 && !placed; probe++) begin
          bin = window + (int'(hash[15:8]) + probe) % SLOTS;
          if (bin_count[bin] == 0) begin
            bin_key[bin] = key;
          end
          if (bin_key[bin] == key) begin
            bin_count[bin]++;
            placed = 1;
          end
        end
        if (!placed) full_drops++;
      end
    end

    // Drain order
    for (int part = 0; part < 4; part++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          bin = (part * BANKS + bank) * SLOTS + slot;
          if (bin_count[bin] >= MIN_COUNT) begin
            key = bin_key[bin];
            for (int k = 0; k < 3; k++) begin
              add_record_beat(corner_record_beat(k, int'($signed(key[9:0])), int'($signed(key[19:10])),
                                                 int'($signed(key[29:20])), shift));
            end
            records++;
          end
        end
      end
    end
    add_marker(records);
    end_directed(skipped, 0, full_drops, 0, records);
  endtask

  task automatic add_corner(input int ix, input int iy, input int iz, input int shift, input bit last);
    add_point(point_beat(ix <<< shift, iy <<< shift, iz <<< shift, 0), last);
  endtask

  task automatic add_spacer(input int beats);
    for (int n = 0; n < beats; n++) add_point(point_beat(0, 0, 0, 1), 0);
  endtask

  // Three probe windows in every bank, each starting three slots after the last. A misses at its home
  // while B waits behind it, and B then misses three times while C, whose home is B's last slot, waits
  // behind it. Taken in arrival order, B gets its last slot and C the one after, with no drop.
  task automatic build_probe_order(input int shift);
    localparam int GROUPS = 4 * BANKS;
    localparam int KEY_Z  = 5;
    int          count   [GROUPS * SLOTS];
    int          found_x [GROUPS * SLOTS][2];
    int          found_y [GROUPS * SLOTS][2];
    int          role_x  [GROUPS][7];
    int          role_y  [GROUPS][7];
    int          bucket;
    int          home;
    logic [15:0] hash;
    for (int index = 0; index < GROUPS * SLOTS; index++) count[index] = 0;

    // Two keys for most slots of every bank
    for (int ix = -512; ix < 512; ix++) begin
      for (int iy = -16; iy < 16; iy++) begin
        hash   = crc_key(voxel_key(ix, iy, KEY_Z));
        bucket = (int'(hash[1:0]) * BANKS + bank_of(hash, BANKS)) * SLOTS + int'(hash[15:8]);
        if (count[bucket] < 2) begin
          found_x[bucket][count[bucket]] = ix;
          found_y[bucket][count[bucket]] = iy;
          count[bucket]++;
        end
      end
    end

    // Roles X, Y1, Y2, Y3 hold slots home, home+3, home+4 and home+5, then A, B and C arrive
    for (int group = 0; group < GROUPS; group++) begin
      home = -1;
      for (int slot = 0; slot + 7 < SLOTS && home < 0; slot++) begin
        bucket = group * SLOTS + slot;
        if (count[bucket] == 2 && count[bucket + 3] == 2 && count[bucket + 4] > 0 && count[bucket + 5] > 0 &&
            count[bucket + 6] > 0) begin
          home = slot;
        end
      end
      check(home >= 0, $sformatf("no chained probe windows in bank %0d of partition %0d", group % BANKS,
                                 group / BANKS));
      bucket = group * SLOTS + home;
      role_x[group] = '{found_x[bucket][0], found_x[bucket + 3][0], found_x[bucket + 4][0],
                        found_x[bucket + 5][0], found_x[bucket][1], found_x[bucket + 3][1],
                        found_x[bucket + 6][0]};
      role_y[group] = '{found_y[bucket][0], found_y[bucket + 3][0], found_y[bucket + 4][0],
                        found_y[bucket + 5][0], found_y[bucket][1], found_y[bucket + 3][1],
                        found_y[bucket + 6][0]};
    end

    begin_directed("probe_order", shift);
    for (int round = 0; round < MIN_COUNT; round++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int role = 0; role < 4; role++) begin
          add_corner(role_x[group][role], role_y[group][role], KEY_Z, shift, 0);
        end
      end
    end
    add_spacer(32);

    // A, B and C back to back, one bank at a time
    for (int group = 0; group < GROUPS; group++) begin
      for (int role = 4; role < 7; role++) begin
        add_corner(role_x[group][role], role_y[group][role], KEY_Z, shift, 0);
      end
      add_spacer(32);
    end
    for (int round = 1; round < MIN_COUNT; round++) begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int role = 4; role < 7; role++) begin
          add_corner(role_x[group][role], role_y[group][role], KEY_Z, shift,
                     round == MIN_COUNT - 1 && group == GROUPS - 1 && role == 6);
        end
      end
    end
    expect_corner_records(shift);
    check(meta[META_COUNTERS + 3] == 0 && meta[META_COUNTERS + 5] == 7 * GROUPS,
          "probe_order must place every voxel");
  endtask

  // Sixteen windows of four keys with one home in one bank, six points on the corner of each voxel. The
  // fourth key of a window takes four probes, so the bank pops its FIFO at a fraction of the link rate.
  task automatic build_window_burst(input int part, input int bank, input int shift);
    localparam int WINDOWS = 16;
    localparam int KEY_Z   = -3;
    int          count   [SLOTS];
    int          found_x [SLOTS][4];
    int          found_y [SLOTS][4];
    int          home    [WINDOWS];
    int          windows;
    int          next_free;
    logic [15:0] hash;
    for (int slot = 0; slot < SLOTS; slot++) count[slot] = 0;
    for (int iy = -32; iy < 32; iy++) begin
      for (int ix = -512; ix < 512; ix++) begin
        hash = crc_key(voxel_key(ix, iy, KEY_Z));
        if (int'(hash[1:0]) == part && bank_of(hash, BANKS) == bank && count[hash[15:8]] < 4) begin
          found_x[hash[15:8]][count[hash[15:8]]] = ix;
          found_y[hash[15:8]][count[hash[15:8]]] = iy;
          count[hash[15:8]]++;
        end
      end
    end

    // Windows that do not overlap
    windows   = 0;
    next_free = 0;
    for (int slot = 0; slot + 4 <= SLOTS && windows < WINDOWS; slot++) begin
      if (slot >= next_free && count[slot] == 4) begin
        home[windows] = slot;
        windows++;
        next_free = slot + 4;
      end
    end
    check(windows == WINDOWS, "too few full probe windows in the bank");

    begin_directed("window_burst", shift);
    for (int round = 0; round < MIN_COUNT; round++) begin
      for (int key = 0; key < 4; key++) begin
        for (int window = 0; window < WINDOWS; window++) begin
          add_corner(found_x[home[window]][key], found_y[home[window]][key], KEY_Z, shift,
                     round == MIN_COUNT - 1 && key == 3 && window == WINDOWS - 1);
        end
      end
    end
    expect_corner_records(shift);
    check(meta[META_COUNTERS + 3] == 0 && meta[META_COUNTERS + 5] == 4 * WINDOWS,
          "window_burst must place every voxel");
  endtask

  task automatic build_range_drops(input int beats);
    begin_directed("range_drop", 0);
    for (int n = 0; n < beats; n++) begin
      add_point(point_beat(512 + n, -3, 7, 0), n == beats - 1);
    end
    add_marker(0);
    end_directed(0, beats, 0, 0, 0);
  endtask

  task automatic build_skips(input int beats);
    begin_directed("skips", 4);
    for (int n = 0; n < beats; n++) begin
      add_point(point_beat(n, 2 * n, -n, 1), n == beats - 1);
    end
    add_marker(0);
    end_directed(beats, 0, 0, 0, 0);
  endtask

  // ==========================================================================
  // Reset runs
  // ==========================================================================

  task automatic run_reset_core();
    logic [31:0] data;
    load_case("dr2_clear");
    write_reg(REG_IRQ_ENABLE, 32'h1F);
    refuse_config(32'hC, 4'hF);
    play(0);

    // In mid-traffic
    gap_mode = 0;
    play_begin(0);
    fork
      drive_points(0, point_count);
      begin
        wait_accepted(pt_accepted + point_count / 2);
        hold_core_reset(frame_shift(0), 32'h1F, 1);
      end
    join
    check(driver_aborted, "the frame ended before the core reset");
    replay_after_core_reset();

    // In mid-drain, once the first record has left
    play_begin(0);
    drive_case();
    wait_records(3);
    read_reg(REG_STATUS, data);
    check(data[STATUS_DRAINING] || data[STATUS_BUSY], "STATUS shows neither draining nor busy with records pending");
    hold_core_reset(frame_shift(0), 32'h1F, 1);
    replay_after_core_reset();

    // Test mode reset, then the case from scratch
    pulse_core_reset_in_test_mode();
    gap_mode = 0;
    play_begin(1);
    drive_case();
    play_end();

    // Shortest reset in mid-stream, on a west and an east link
    reset_in_stream(0);
    reset_in_stream(1);

    // Shortest reset while beats of every kind stream at full rate
    pulses_in_full_stream();
    if ($test$plusargs("time_test_mode")) begin
      time_test_mode_release();
    end
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    logic [31:0] points_before;
    logic [31:0] points_after;
    load_case("dr2_clear");
    check(frame_shift(0) != SHIFT_RESET, "dr2_clear must use a shift other than the reset value");
    write_reg(REG_IRQ_ENABLE, 32'h1F);
    refuse_config(32'hF, 4'h1);

    gap_mode = 1;
    play_begin(0);
    fork
      drive_case();
      begin
        wait_accepted(pt_accepted + point_count / 4);

        // New size in mid-frame
        write_reg(REG_CONFIG, 32'h8);
        read_reg(REG_STATUS, data);
        check_value("STATUS frame shift after CONFIG changed in mid-frame", 32'(data[7:4]), frame_shift(0));
        check(data[STATUS_OPEN], "STATUS frame open not set in mid-frame");
        read_reg(REG_POINTS, points_before);

        // Read response left pending, to be lost in the reset
        wait_reg_edge();
        csr_rready  = 1'b0;
        csr_araddr  = REG_ID;
        csr_arvalid = 1'b1;
        do wait_reg_edge(); while (!ar_fire);
        csr_arvalid = 1'b0;
        wait_reg(2);
        check(csr_rvalid === 1'b1, "read response not pending");
        assert_reg_reset(8);
        check(csr_rvalid === 1'b0, "read response survived the register reset");
        csr_rready = 1'b1;
        release_reg_reset();

        // Access in the first cycle after the release
        read_reg(REG_CONFIG, data);
        check_value("CONFIG after a register reset", data, 32'(SHIFT_RESET));
        expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after a register reset");
        expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_CFG_ERR, 32'h0, "CFG_ERR after a register reset");
        check(irq === 1'b0, "irq high after a register reset");
        read_reg(REG_STATUS, data);
        check_value("frame shift after a register reset", 32'(data[7:4]), frame_shift(0));
        read_reg(REG_POINTS, points_after);
        check(points_after - points_before > 0, "POINTS stopped in a register reset");
      end
    join

    // New size during finalization
    wait_records(3);
    write_reg(REG_CONFIG, 32'h3);
    read_reg(REG_STATUS, data);
    check_value("frame shift during finalization", 32'(data[7:4]), frame_shift(0));
    play_end();

    // The next frame takes the new size
    play(0);
  endtask

  task automatic run_dr2();
    load_case("dr2_clear");
    check(meta[META_COUNTERS + 2] == 0 && meta[META_COUNTERS + 3] == 0 && meta[META_COUNTERS + 4] == 0,
          "dr2_clear must have no drops and no saturated bins");
    play(0);
    quiet_causes();
    gap_mode = -1;
    play_begin(0);
    fork
      drive_points(0, point_count);
      begin
        wait_accepted(pt_accepted + point_count / 4);
        hold_core_reset(frame_shift(0), 32'h0, 0);
      end
    join
    replay_after_core_reset();
  endtask

  // ==========================================================================
  // Directed runs
  // ==========================================================================

  task automatic run_dr1();
    load_case("dr1_alloc");
    play(0);
    play(1);
    play(2);

    // Full windows met back to back
    load_case("dr1_window");
    play(0);

    // Retried probes keep arrival order
    build_probe_order(1);
    play(0);
  endtask

  task automatic run_dr3();
    logic [31:0] data;
    logic [1:0]  response;
    load_case("dr3_range");
    play(0);

    // Sizes above the largest are refused
    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_CFG_ERR);
    write_reg(REG_CONFIG, 32'(SHIFT_MAX));
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, 32'(SHIFT_MAX), "CONFIG at the largest size");
    refuse_config(32'hC, 4'hF);
    wait_reg(3);
    check(irq === 1'b1, "irq low with CFG_ERR set and enabled");
    write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_CFG_ERR);
    expect_reg(REG_IRQ_STATUS, 32'h1 << IRQ_CFG_ERR, 32'h0, "CFG_ERR after W1C");
    wait_reg(3);
    check(irq === 1'b0, "irq high after CFG_ERR cleared");
    write_reg(REG_IRQ_ENABLE, 32'h0);
    refuse_config(32'hF, 4'hF);
    wait_reg(3);
    check(irq === 1'b0, "irq high with CFG_ERR disabled");
    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_CFG_ERR);
    wait_reg(3);
    check(irq === 1'b1, "irq low after CFG_ERR enabled");
    refuse_config(32'h0000_001D, 4'h1);

    // Byte 0 not written, so nothing is refused
    csr_write(REG_CONFIG, 32'h0000_000C, 4'hE, response);
    check_value("bresp of CONFIG without byte 0", 32'(response), 32'(RESP_OKAY));
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, 32'(SHIFT_MAX), "CONFIG after a write without byte 0");
    csr_write(REG_CONFIG, 32'hFFFF_FF07, 4'h1, response);
    check_value("bresp of CONFIG = 7 through byte 0", 32'(response), 32'(RESP_OKAY));
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, 32'h7, "CONFIG after a byte 0 write");
    write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_CFG_ERR);
    write_reg(REG_IRQ_ENABLE, 32'h0);
    read_reg(REG_IRQ_STATUS, data);
    check(!data[IRQ_CFG_ERR], "CFG_ERR not cleared");
  endtask

  task automatic run_dr4();
    load_case("dr4_spread");
    play(0);
  endtask

  task automatic run_dr9();
    logic [31:0] status;
    logic [31:0] enable;
    logic [31:0] first;
    load_case("dr9_counts");
    play(0);

    // Causes hold until cleared
    wait_core(300);
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h7, "causes held after dr9_counts");

    // Single drops
    build_range_drops(1);
    play(0);
    wait_core(300);
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h3, "RANGE_DROP held after one drop");
    build_full_drop(0);
    play(0);
    wait_core(300);
    expect_reg(REG_IRQ_STATUS, 32'hF, 32'h5, "FULL_DROP held after one drop");

    // irq follows IRQ_ENABLE
    for (int pattern = 0; pattern < 32; pattern += 3) begin
      write_reg(REG_IRQ_ENABLE, 32'(pattern));
      read_reg(REG_IRQ_STATUS, status);
      wait_reg(3);
      check_value($sformatf("irq with IRQ_ENABLE 0x%02h", pattern), 32'(irq), 32'(|(status[4:0] & 5'(pattern))));
    end

    // W1C while the cause rises in every cycle
    build_range_drops(400);
    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_RANGE_DROP);
    gap_mode = 0;
    play_begin(0);
    fork
      drive_case();
      begin
        wait_accepted(pt_accepted + 60);
        wait_reg(4);
        check(irq === 1'b1, "irq low while range drops arrive");
        irq_watch = 1;
        for (int n = 0; n < 8; n++) begin
          write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_RANGE_DROP);
          read_reg(REG_IRQ_STATUS, first);
          check(first[IRQ_RANGE_DROP], "RANGE_DROP cleared while a drop arrived in the same cycle");
        end
        irq_watch = 0;
      end
    join
    play_end();
    write_reg(REG_IRQ_ENABLE, 32'h0);
    read_reg(REG_IRQ_ENABLE, enable);
    check_value("IRQ_ENABLE", enable, 32'h0);

    // Clear against a cause set in the first core cycle of the clear
    check_clear_race();

    // Saturation, with POINTS read across its carry into bit 16
    load_case("sat_hits");
    gap_mode = 0;
    play_begin(0);
    fork
      drive_case();
      poll_counters(0);
    join
    play_end();
  endtask

  // Offers one beat of the store at the next edge and waits until it is taken
  task automatic send_beat(input int index);
    pt_tdata  = point_mem[index][63:0];
    pt_tlast  = point_mem[index][64];
    pt_tvalid = 1'b1;
    do begin
      @(negedge clk_core);
    end while (!pt_fire);
    pt_tvalid = 1'b0;
  endtask

  // Edges are counted as the monitors count them. A range drop accepted at edge t sets its cause at
  // t + latency, and irq rises at the first register edge after that, so two drops of opposite
  // parity give the latency. A W1C accepted at edge E clears at edge E + 1 only, and a cause set at
  // that same edge must stay set.
  task automatic check_clear_race();
    localparam int SWEEP = 14;
    int          index;
    int          latency;
    logic [31:0] status;
    longint      set_edge;
    longint      clear_edge;
    bit          expected;

    begin_directed("clear_race", 0);
    for (int n = 0; n < 2 + SWEEP; n++) begin
      add_point(point_beat(-600, n, 0, 0), 0);
    end
    add_point(point_beat(0, 0, 0, 1), 1);
    add_marker(0);
    end_directed(1, 2 + SWEEP, 0, 0, 0);

    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_RANGE_DROP);
    play_begin(0);
    index   = 0;
    latency = 1000;
    for (int parity = 0; parity < 2; parity++) begin
      write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_RANGE_DROP);
      wait_reg(3);
      check(irq === 1'b0, "irq high after RANGE_DROP cleared");
      wait_core(parity);
      send_beat(index);
      index++;
      wait_reg(8);
      check(irq === 1'b1, "irq low after a range drop");
      latency = (int'(irq_rise_edge - accept_edge) - 1 < latency) ? int'(irq_rise_edge - accept_edge) - 1 : latency;
    end

    for (int offset = 0; offset < SWEEP; offset++) begin
      write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_RANGE_DROP);
      wait_reg(3);
      fork
        write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_RANGE_DROP);
        begin
          wait_core(offset);
          send_beat(index);
          index++;
        end
      join
      wait_reg(4);
      read_reg(REG_IRQ_STATUS, status);
      set_edge   = longint'(accept_edge) + latency;
      clear_edge = longint'(aw_fire_edge) + 1;
      expected   = set_edge >= clear_edge;
      if (status[IRQ_RANGE_DROP] !== expected) begin
        fail($sformatf("RANGE_DROP %0b after a cause set at edge %0d and a clear at edge %0d, expected %0b",
                       status[IRQ_RANGE_DROP], set_edge, clear_edge, expected));
      end
    end
    $display("clear race: drop-to-cause latency %0d cycles", latency);

    send_beat(index);
    play_end();
    write_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  // ==========================================================================
  // Register run
  // ==========================================================================

  task automatic check_reset_values();
    logic [31:0] data;
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, 32'(SHIFT_RESET), "CONFIG reset value");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'(SHIFT_RESET << 4) | 32'h1, "STATUS reset value");
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset value");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset value");
    for (int index = 0; index < COUNTERS; index++) begin
      read_reg(counter_offset(index), data);
      check_value($sformatf("%s reset value", counter_name(index)), data, 32'h0);
    end
  endtask

  // POINTS, and SKIPPED when every beat is skipped, against the beats accepted so far. A read taken
  // across a carry from two different edges shows up as a count that goes down.
  task automatic poll_counters(input bit all_skipped);
    logic [31:0] points;
    logic [31:0] skipped;
    logic [31:0] previous;
    int unsigned earlier;
    previous = counter_base[0];
    wait_accepted(pt_accepted + 10);
    while (pt_accepted - pt_accepted_base + 100 < point_count) begin
      earlier = pt_accepted;
      read_reg(REG_POINTS, points);
      check(points >= previous, "POINTS went down while counting");
      check(points - counter_base[0] <= pt_accepted - pt_accepted_base, "POINTS ahead of the accepted beats");
      check(points - counter_base[0] + 16 >= earlier - pt_accepted_base, "POINTS far behind the accepted beats");
      if (all_skipped) begin
        read_reg(REG_SKIPPED, skipped);
        check(skipped - counter_base[1] >= points - counter_base[0], "SKIPPED behind POINTS read before it");
        check(skipped - counter_base[1] <= pt_accepted - pt_accepted_base, "SKIPPED ahead of the accepted beats");
      end
      previous = points;
    end
  endtask

  task automatic run_csr();
    logic [31:0] data;
    logic [1:0]  response;
    int          limit;
    logic [11:0] unmapped [6];
    check_reset_values();

    // Unmapped offsets
    unmapped = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[index]) begin
      csr_read(unmapped[index], data, response);
      check_value($sformatf("read of unmapped 0x%03h", unmapped[index]), data, 32'h0);
      check_value($sformatf("rresp of unmapped 0x%03h", unmapped[index]), 32'(response), 32'(RESP_OKAY));
      csr_write(unmapped[index], 32'hFFFF_FFFF, 4'hF, response);
      check_value($sformatf("bresp of unmapped 0x%03h", unmapped[index]), 32'(response), 32'(RESP_OKAY));
    end

    // Read-only registers ignore writes
    for (logic [11:0] address = REG_ID; address <= REG_FRAMES; address += 4) begin
      if (address != REG_CONFIG && address != REG_IRQ_STATUS && address != REG_IRQ_ENABLE) begin
        write_reg(address, 32'hFFFF_FFFF);
      end
    end
    check_reset_values();

    // CONFIG and IRQ_ENABLE by byte
    write_reg(REG_CONFIG, 32'hFFFF_FFF3);
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, 32'h3, "CONFIG after 0xFFFFFFF3");
    csr_write(REG_CONFIG, 32'h0000_0006, 4'h0, response);
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, 32'h3, "CONFIG after a write without strobes");
    csr_write(REG_CONFIG, 32'h0000_0006, 4'h1, response);
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, 32'h6, "CONFIG after a byte 0 write");
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F, "IRQ_ENABLE after all ones");
    csr_write(REG_IRQ_ENABLE, 32'h0, 4'hE, response);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1F, "IRQ_ENABLE after a write without byte 0");
    write_reg(REG_IRQ_ENABLE, 32'h0000_0012);
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h12, "IRQ_ENABLE after 0x12");

    // IRQ_STATUS clears by byte and by bit
    write_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after W1C of zero causes");
    refuse_config(32'hE, 4'hF);
    build_skips(3);
    play(0);
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h11, "IRQ_STATUS after CFG_ERR and a frame");
    check_irq_line();
    csr_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'hE, response);
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h11, "IRQ_STATUS after W1C without byte 0");
    write_reg(REG_IRQ_STATUS, 32'h1);
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h10, "IRQ_STATUS after W1C of FRAME_DONE");
    check_irq_line();
    write_reg(REG_IRQ_STATUS, 32'h10);
    expect_reg(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after W1C of CFG_ERR");
    check_irq_line();

    // Read and write of CONFIG accepted in one cycle. AR is raised once AW and W show ready, because
    // the write channel may take a cycle to become ready.
    write_reg(REG_CONFIG, 32'h6);
    wait_reg_edge();
    csr_awaddr  = REG_CONFIG;
    csr_wdata   = 32'h9;
    csr_wstrb   = 4'hF;
    csr_araddr  = REG_CONFIG;
    csr_awvalid = 1'b1;
    csr_wvalid  = 1'b1;
    limit       = 16;
    while (!(csr_awready === 1'b1 && csr_wready === 1'b1 && csr_arready === 1'b1) && limit > 0) begin
      wait_reg_edge();
      check(!aw_fire && !w_fire, "write of CONFIG accepted before its ready was seen");
      limit--;
    end
    csr_arvalid = 1'b1;
    wait_reg_edge();
    if (!(aw_fire && w_fire && ar_fire)) begin
      fail($sformatf("read and write of CONFIG not accepted in one cycle (AW %0b, W %0b, AR %0b)",
                     aw_fire, w_fire, ar_fire));
    end
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    wait_reg_edge();
    check(r_fire && b_fire, "responses to the read and write of CONFIG not one cycle later");
    check_value("read of CONFIG beside its write", r_data, 32'h6);
    check_value("bresp of CONFIG beside its read", 32'(b_resp), 32'(RESP_OKAY));
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, 32'h9, "CONFIG after the write beside a read");

    // Responses held back: no new transfer is accepted while one is pending
    csr_bready  = 1'b0;
    csr_rready  = 1'b0;
    wait_reg_edge();
    csr_awaddr  = REG_CONFIG;
    csr_wdata   = 32'h5;
    csr_wstrb   = 4'hF;
    csr_awvalid = 1'b1;
    csr_wvalid  = 1'b1;
    csr_araddr  = REG_ID;
    csr_arvalid = 1'b1;
    limit       = 16;
    do begin
      wait_reg_edge();
      if (aw_fire) csr_awvalid = 1'b0;
      if (w_fire) csr_wvalid = 1'b0;
      if (ar_fire) csr_arvalid = 1'b0;
      limit--;
    end while ((csr_awvalid || csr_wvalid || csr_arvalid) && limit > 0);
    check(limit > 0, "first write and read not accepted");
    wait_reg(2);
    check(csr_bvalid === 1'b1 && csr_rvalid === 1'b1, "responses not pending");
    csr_awaddr  = REG_IRQ_ENABLE;
    csr_wdata   = 32'h3;
    csr_awvalid = 1'b1;
    csr_wvalid  = 1'b1;
    csr_araddr  = REG_CONFIG;
    csr_arvalid = 1'b1;
    for (int n = 0; n < 8; n++) begin
      wait_reg_edge();
      check(!aw_fire && !w_fire, "write accepted while its response was pending");
      check(!ar_fire, "read accepted while its response was pending");
    end
    check_value("read data held back", csr_rdata, ID_VALUE);
    csr_bready = 1'b1;
    csr_rready = 1'b1;
    limit      = 16;
    do begin
      wait_reg_edge();
      if (aw_fire) csr_awvalid = 1'b0;
      if (w_fire) csr_wvalid = 1'b0;
      if (ar_fire) csr_arvalid = 1'b0;
      limit--;
    end while ((csr_awvalid || csr_wvalid || csr_arvalid) && limit > 0);
    check(limit > 0, "second write and read not accepted after the responses were taken");
    wait_reg(4);
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, 32'h5, "CONFIG after the held-back write");
    expect_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE after the second write");
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // Counters read while counting
    build_skips(3000);
    gap_mode = 0;
    play_begin(0);
    fork
      drive_case();
      poll_counters(1);
    join
    play_end();
  endtask

  // ==========================================================================
  // Frame-end run
  // ==========================================================================

  task automatic run_frame_end();
    load_case("frame_end_drop");
    play(0);
    load_case("multi_frame");
    play(0);
    build_skips(1);
    play(0);
  endtask

endmodule
