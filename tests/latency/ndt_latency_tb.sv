// ============================================================================
// ndt_latency_tb.sv
// Point-to-bin latency at the partition data macros
// ============================================================================

`timescale 1ns/1ps

module ndt_latency_tb;

  import ndt_tb_pkg::*;

  localparam int SCAN   = ndt_pkg::SCAN_CHAINS;
  localparam int BANKS  = ndt_pkg::NUM_BANKS;
  localparam int LIMIT  = 18;
  localparam int SHIFT  = 10;

  // ==========================================================================
  // Design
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
  wire             csr_awready;
  wire             csr_wready;
  wire  [1:0]      csr_bresp;
  wire             csr_bvalid;
  wire             csr_arready;
  wire  [31:0]     csr_rdata;
  wire  [1:0]      csr_rresp;
  wire             csr_rvalid;
  wire             irq;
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
    .rec_tready  (1'b1),
    .csr_awaddr  (12'h0),
    .csr_awvalid (1'b0),
    .csr_awready (csr_awready),
    .csr_wdata   (32'h0),
    .csr_wstrb   (4'h0),
    .csr_wvalid  (1'b0),
    .csr_wready  (csr_wready),
    .csr_bresp   (csr_bresp),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (1'b1),
    .csr_araddr  (12'h0),
    .csr_arvalid (1'b0),
    .csr_arready (csr_arready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (1'b1),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ({SCAN{1'b0}}),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  real             period_ns;
  longint unsigned cycle;
  bit              failed;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.869565;
    end
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    clk_reg_en <= !clk_reg_en;
    cycle      <= cycle + 1;
    if (cycle > 200_000) begin
      $display("LATENCY FAIL watchdog");
      $error("watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Data macro writes
  // ==========================================================================

  int              watch_part;
  int              watch_bank;
  int              watch_slot;
  longint          write_cycle [3];

  task automatic note_write(input int part, input int bank, input int macro, input logic [7:0] address);
    if (part == watch_part && bank == watch_bank && int'(address) == watch_slot && write_cycle[macro] < 0) begin
      write_cycle[macro] = longint'(cycle);
    end
  endtask

  // West partition u_part0 and east partition u_part3 are watched
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar m = 0; m < 3; m++) begin : g_macro
      always @(posedge clk_core) begin
        if (dut.u_part0.g_bank[b].u_bank.g_data[m].u_data_ram.u_macro.ce_in === 1'b1
            && dut.u_part0.g_bank[b].u_bank.g_data[m].u_data_ram.u_macro.we_in === 1'b1) begin
          note_write(0, b, m, dut.u_part0.g_bank[b].u_bank.g_data[m].u_data_ram.u_macro.addr_in);
        end
        if (dut.u_part3.g_bank[b].u_bank.g_data[m].u_data_ram.u_macro.ce_in === 1'b1
            && dut.u_part3.g_bank[b].u_bank.g_data[m].u_data_ram.u_macro.we_in === 1'b1) begin
          note_write(3, b, m, dut.u_part3.g_bank[b].u_bank.g_data[m].u_data_ram.u_macro.addr_in);
        end
      end
    end
  end

  // ==========================================================================
  // Points
  // ==========================================================================

  bit              pt_fire;
  longint unsigned accept_cycle;

  always @(posedge clk_core) begin
    pt_fire <= pt_tvalid && pt_tready === 1'b1;
    if (pt_tvalid && pt_tready === 1'b1) begin
      accept_cycle = cycle;
    end
  end

  task automatic send_point(input logic [63:0] beat, input bit last);
    @(negedge clk_core);
    pt_tdata  = beat;
    pt_tlast  = last;
    pt_tvalid = 1'b1;
    do begin
      @(negedge clk_core);
    end while (!pt_fire);
    pt_tvalid = 1'b0;
  endtask

  // Four keys with one home slot in one bank of the partition
  int              window_x [4];
  int              window_y [4];
  int              window_z;
  int              window_bank;
  int              window_slot;

  task automatic find_window(input int part, input int iz);
    int count [5 * 256];
    int keys  [5 * 256][4];
    int bucket;
    int found;
    logic [15:0] hash;
    for (int index = 0; index < 5 * 256; index++) count[index] = 0;
    found = -1;
    for (int iy = -16; iy < 16 && found < 0; iy++) begin
      for (int ix = -512; ix < 512 && found < 0; ix++) begin
        hash = crc_key(voxel_key(ix, iy, iz));
        if (int'(hash[1:0]) == part) begin
          bucket = bank_of(hash, BANKS) * 256 + int'(hash[15:8]);
          keys[bucket][count[bucket]] = (ix & 32'hFFFF) | (iy << 16);
          count[bucket]++;
          if (count[bucket] == 4) begin
            found = bucket;
          end
        end
      end
    end
    if (found < 0) begin
      $display("LATENCY FAIL no probe window found in partition %0d", part);
      $error("no probe window");
      $finish;
    end
    for (int n = 0; n < 4; n++) begin
      window_x[n] = int'(16'(keys[found][n]));
      window_y[n] = keys[found][n] >>> 16;
    end
    window_z    = iz;
    window_bank = found / 256;
    window_slot = found % 256;
  endtask

  function automatic logic [63:0] window_beat(input int n);
    return point_beat(window_x[n] <<< SHIFT, window_y[n] <<< SHIFT, window_z <<< SHIFT, 0);
  endfunction

  // Cycles from the accepting edge to the edge that writes the last of the three data macros
  task automatic measure(input int part, input int offset, input string what, output int latency);
    longint latest;
    find_window(part, 5 + offset + part);
    for (int n = 0; n < offset; n++) begin
      send_point(window_beat(n), 0);
    end
    repeat (100) @(negedge clk_core);

    watch_part = part;
    watch_bank = window_bank;
    watch_slot = (window_slot + offset) % 256;
    for (int m = 0; m < 3; m++) write_cycle[m] = -1;
    send_point(window_beat(offset), 0);
    repeat (100) @(negedge clk_core);

    latest = 0;
    for (int m = 0; m < 3; m++) begin
      if (write_cycle[m] < 0) begin
        $display("LATENCY FAIL %s: data macro %0d of slot %0d never written", what, m, watch_slot);
        failed = 1;
      end else if (write_cycle[m] > latest) begin
        latest = write_cycle[m];
      end
    end
    latency = int'(latest - longint'(accept_cycle));
    watch_part = -1;
    $display("%-32s partition %0d bank %0d slot %3d: %0d cycles", what, part, window_bank, watch_slot, latency);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int latency;
    int worst;
    cycle      = 0;
    failed     = 0;
    clk_reg_en = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    pt_tdata   = '0;
    pt_tvalid  = 1'b0;
    pt_tlast   = 1'b0;
    watch_part = -1;

    repeat (10) @(negedge clk_core);
    rst_reg_n = 1'b1;
    repeat (6) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (300) @(negedge clk_core);

    worst = 0;
    measure(0, 0, "home slot, west", latency);
    worst = (latency > worst) ? latency : worst;
    measure(0, 3, "slot+3, west", latency);
    worst = (latency > worst) ? latency : worst;
    measure(3, 0, "home slot, east", latency);
    worst = (latency > worst) ? latency : worst;
    measure(3, 3, "slot+3, east", latency);
    worst = (latency > worst) ? latency : worst;

    $display("FIGURE latency_cycles %0d", worst);
    if (failed || worst > LIMIT) begin
      $display("LATENCY FAIL %0d cycles against the specification's %0d", worst, LIMIT);
      $error("latency");
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

endmodule
