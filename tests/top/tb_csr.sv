// ============================================================================
// tb_csr.sv
// Register block and event counter unit test
// ============================================================================

module tb_csr;
  import ndt_pkg::*;

  logic            clk_core = 1'b0;
  logic            clk_reg_en;
  logic            clk_reg;
  logic            core_rst_n;
  logic            reg_rst_n;

  logic [11:0]     csr_awaddr;
  logic            csr_awvalid;
  logic            csr_awready;
  logic [31:0]     csr_wdata;
  logic [3:0]      csr_wstrb;
  logic            csr_wvalid;
  logic            csr_wready;
  logic [1:0]      csr_bresp;
  logic            csr_bvalid;
  logic            csr_bready;
  logic [11:0]     csr_araddr;
  logic            csr_arvalid;
  logic            csr_arready;
  logic [31:0]     csr_rdata;
  logic [1:0]      csr_rresp;
  logic            csr_rvalid;
  logic            csr_rready;
  logic            irq;

  logic [3:0]      sts_ready;
  logic [3:0][2:0] sts_full_drops;
  logic [3:0][2:0] sts_sat_hits;
  logic            accept;
  logic            accept_last;
  logic            skip_event;
  logic            range_event;
  logic            drained;
  logic            record_sent;
  logic            marker_sent;
  logic            final_busy;

  logic            shift_load;
  logic [3:0]      shift_value;
  logic            west_open;
  logic [3:0]      frame_shift;
  logic [7:0]      status;
  logic [3:0]      causes;
  logic [31:0]     points;
  logic [31:0]     skipped;
  logic [31:0]     range_drops;
  logic [31:0]     full_drops;
  logic [31:0]     sat_hits;
  logic [31:0]     records;
  logic [31:0]     frames;
  logic [3:0]      config_shift;
  logic [3:0]      cause_clear;

  int errors = 0;
  bit break_input;
  int write_count = 0;

  // ==========================================================================
  // Clocks and units
  // ==========================================================================

  always #5 clk_core = ~clk_core;

  always @(posedge clk_core) begin
    clk_reg_en <= ~clk_reg_en;
  end

  ndt_clkgate u_gate (
    .clk         (clk_core),
    .enable      (clk_reg_en),
    .test_enable (1'b0),
    .gated_clk   (clk_reg)
  );

  ndt_csr u_csr (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .*
  );

  ndt_frame u_frame (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .*
  );

  // Ingress copy of the frame shift, loaded at the first beat
  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      west_open   <= 1'b0;
      shift_load  <= 1'b0;
      shift_value <= 4'd10;
    end else begin
      shift_load <= accept & ~west_open;
      if (accept & ~west_open) begin
        shift_value <= config_shift;
      end
      if (accept_last) begin
        west_open <= 1'b0;
      end else if (accept) begin
        west_open <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Bus tasks
  // ==========================================================================

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  task automatic bus_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                           logic [1:0] want_resp);
    if (break_input && write_count == 0) begin
      strb[0] = ~strb[0];
    end
    write_count++;
    @(posedge clk_reg);
    #1;
    csr_awaddr  = addr;
    csr_awvalid = 1'b1;
    csr_wdata   = data;
    csr_wstrb   = strb;
    csr_wvalid  = 1'b1;
    do begin
      @(posedge clk_reg);
      #1;
    end while (!csr_bvalid);
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    if (csr_bresp != want_resp) begin
      $display("FAIL write %h = %h: bresp %b", addr, data, csr_bresp);
      errors++;
    end
    csr_bready = 1'b1;
    @(posedge clk_reg);
    #1;
    csr_bready = 1'b0;
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] data);
    @(posedge clk_reg);
    #1;
    csr_araddr  = addr;
    csr_arvalid = 1'b1;
    do begin
      @(posedge clk_reg);
      #1;
    end while (!csr_rvalid);
    csr_arvalid = 1'b0;
    data = csr_rdata;
    if (csr_rresp != OKAY) begin
      $display("FAIL read %h: rresp %b", addr, csr_rresp);
      errors++;
    end
    csr_rready = 1'b1;
    @(posedge clk_reg);
    #1;
    csr_rready = 1'b0;
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] data;
    bus_read(addr, data);
    if (data != want) begin
      $display("FAIL %s: %h reads %h, want %h", what, addr, data, want);
      errors++;
    end
  endtask

  // Core event pulses
  task automatic pulse(ref logic signal, input int cycles);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      signal = 1'b1;
    end
    @(negedge clk_core);
    signal = 1'b0;
  endtask

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CONFIG      = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] POINTS      = 12'h014;
  localparam logic [11:0] SKIPPED     = 12'h018;
  localparam logic [11:0] RANGE_DROPS = 12'h01C;
  localparam logic [11:0] FULL_DROPS  = 12'h020;
  localparam logic [11:0] SAT_HITS    = 12'h024;
  localparam logic [11:0] RECORDS     = 12'h028;
  localparam logic [11:0] FRAMES      = 12'h02C;

  // Clear pulses seen in the core domain
  int clear_cycles;

  always @(posedge clk_core) begin
    if (u_frame.clear_pulse != 4'd0) begin
      clear_cycles++;
    end
  end

  initial begin
    logic [31:0] data;
    int          full_sum;
    int          sat_sum;

    break_input    = $test$plusargs("break");
    clk_reg_en     = 1'b0;
    core_rst_n     = 1'b0;
    reg_rst_n      = 1'b0;
    csr_awaddr     = '0;
    csr_awvalid    = 1'b0;
    csr_wdata      = '0;
    csr_wstrb      = '0;
    csr_wvalid     = 1'b0;
    csr_bready     = 1'b0;
    csr_araddr     = '0;
    csr_arvalid    = 1'b0;
    csr_rready     = 1'b0;
    sts_ready      = 4'b0000;
    sts_full_drops = '0;
    sts_sat_hits   = '0;
    accept         = 1'b0;
    accept_last    = 1'b0;
    skip_event     = 1'b0;
    range_event    = 1'b0;
    drained        = 1'b0;
    record_sent    = 1'b0;
    marker_sent    = 1'b0;
    final_busy     = 1'b0;
    clear_cycles   = 0;
    repeat (8) @(negedge clk_core);
    if (csr_awready || csr_arready) begin
      $display("FAIL ready in register reset");
      errors++;
    end
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;

    // ========================================================================
    // Reset values
    // ========================================================================

    expect_read(ID, 32'h4E44_5401, "ID");
    expect_read(CONFIG, 32'h0000_000A, "CONFIG reset");
    expect_read(STATUS, 32'h0000_00A0, "STATUS before bins cleared");
    expect_read(IRQ_STATUS, 32'd0, "IRQ_STATUS reset");
    expect_read(IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset");
    for (int offset = 'h14; offset <= 'h2C; offset += 4) begin
      expect_read(12'(offset), 32'd0, "counter reset");
    end
    expect_read(12'h030, 32'd0, "unmapped");
    expect_read(12'hFFC, 32'd0, "unmapped top");
    expect_read(12'h005, 32'd0, "unaligned");

    sts_ready = 4'b1111;
    repeat (4) @(negedge clk_core);
    expect_read(STATUS, 32'h0000_00A1, "STATUS ready");

    // ========================================================================
    // Writable registers and byte strobes
    // ========================================================================

    bus_write(CONFIG, 32'h0000_0005, 4'b0001, OKAY);
    expect_read(CONFIG, 32'h0000_0005, "CONFIG write");
    bus_write(CONFIG, 32'hFFFF_FF03, 4'b1110, OKAY);
    expect_read(CONFIG, 32'h0000_0005, "CONFIG without byte 0");
    bus_write(IRQ_ENABLE, 32'h0000_001F, 4'b0001, OKAY);
    expect_read(IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE write");
    bus_write(IRQ_ENABLE, 32'h0000_0000, 4'b1110, OKAY);
    expect_read(IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE without byte 0");
    bus_write(IRQ_ENABLE, 32'h0000_0000, 4'b1111, OKAY);
    bus_write(ID, 32'h1234_5678, 4'b1111, OKAY);
    expect_read(ID, 32'h4E44_5401, "ID after write");
    bus_write(POINTS, 32'h1234_5678, 4'b1111, OKAY);
    bus_write(12'h030, 32'hFFFF_FFFF, 4'b1111, OKAY);
    expect_read(POINTS, 32'd0, "POINTS after write");

    // ========================================================================
    // Voxel shift range
    // ========================================================================

    bus_write(CONFIG, 32'h0000_000B, 4'b0001, OKAY);
    expect_read(CONFIG, 32'h0000_000B, "CONFIG 11");
    expect_read(IRQ_STATUS, 32'd0, "no CFG_ERR at 11");
    bus_write(CONFIG, 32'h0000_000C, 4'b0001, SLVERR);
    expect_read(CONFIG, 32'h0000_000B, "CONFIG kept after 12");
    expect_read(IRQ_STATUS, 32'h0000_0010, "CFG_ERR after 12");
    bus_write(CONFIG, 32'h0000_000F, 4'b1111, SLVERR);
    bus_write(CONFIG, 32'h0000_000C, 4'b0000, OKAY);
    expect_read(CONFIG, 32'h0000_000B, "CONFIG kept after 15");
    bus_write(IRQ_STATUS, 32'h0000_0010, 4'b0001, OKAY);
    expect_read(IRQ_STATUS, 32'd0, "CFG_ERR cleared");
    bus_write(CONFIG, 32'h0000_0010, 4'b0001, OKAY);
    expect_read(CONFIG, 32'h0000_0000, "CONFIG 0");

    // ========================================================================
    // Read and write of one register in one cycle
    // ========================================================================

    @(posedge clk_reg);
    #1;
    csr_awaddr  = CONFIG;
    csr_wdata   = 32'h0000_0007;
    csr_wstrb   = 4'b0001;
    csr_awvalid = 1'b1;
    csr_wvalid  = 1'b1;
    @(posedge clk_reg);
    #1;
    csr_araddr  = CONFIG;
    csr_arvalid = 1'b1;
    if (!csr_awready || !csr_wready) begin
      $display("FAIL write ready not raised one cycle after valid");
      errors++;
    end
    @(posedge clk_reg);
    #1;
    if (!csr_bvalid || !csr_rvalid) begin
      $display("FAIL read and write not taken together");
      errors++;
    end
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    if (csr_rdata != 32'd0) begin
      $display("FAIL read beside write returns %h", csr_rdata);
      errors++;
    end
    csr_bready = 1'b1;
    csr_rready = 1'b1;
    @(posedge clk_reg);
    #1;
    csr_bready = 1'b0;
    csr_rready = 1'b0;
    expect_read(CONFIG, 32'h0000_0007, "CONFIG after joint write");

    // ========================================================================
    // Counters
    // ========================================================================

    pulse(accept, 1000);
    pulse(skip_event, 37);
    pulse(range_event, 3);
    pulse(record_sent, 12);
    pulse(marker_sent, 2);
    full_sum = 0;
    sat_sum  = 0;
    for (int n = 0; n < 50; n++) begin
      @(negedge clk_core);
      for (int p = 0; p < 4; p++) begin
        sts_full_drops[p] = 3'($urandom_range(0, 7));
        sts_sat_hits[p]   = 3'($urandom_range(0, 7));
        full_sum += sts_full_drops[p];
        sat_sum  += sts_sat_hits[p];
      end
    end
    @(negedge clk_core);
    sts_full_drops = '0;
    sts_sat_hits   = '0;
    repeat (4) @(negedge clk_core);

    expect_read(POINTS, 32'd1000, "POINTS");
    expect_read(SKIPPED, 32'd37, "SKIPPED");
    expect_read(RANGE_DROPS, 32'd3, "RANGE_DROPS");
    expect_read(FULL_DROPS, 32'(full_sum), "FULL_DROPS");
    expect_read(SAT_HITS, 32'(sat_sum), "SAT_HITS");
    expect_read(RECORDS, 32'd12, "RECORDS");
    expect_read(FRAMES, 32'd2, "FRAMES");
    expect_read(IRQ_STATUS, 32'h0000_000F, "causes set");

    // Frame state, shift copied at the first beat
    final_busy = 1'b1;
    repeat (2) @(negedge clk_core);
    expect_read(STATUS, 32'h0000_007B, "STATUS frame open");
    pulse(accept_last, 1);
    repeat (2) @(negedge clk_core);
    expect_read(STATUS, 32'h0000_007D, "STATUS draining");
    bus_write(CONFIG, 32'h0000_0003, 4'b0001, OKAY);
    pulse(drained, 1);
    final_busy = 1'b0;
    pulse(accept, 1);
    repeat (2) @(negedge clk_core);
    expect_read(STATUS, 32'h0000_0033, "STATUS next frame");

    // ========================================================================
    // Interrupt and clear
    // ========================================================================

    if (irq) begin
      $display("FAIL irq with nothing enabled");
      errors++;
    end
    bus_write(IRQ_ENABLE, 32'h0000_0002, 4'b0001, OKAY);
    repeat (4) @(negedge clk_core);
    if (!irq) begin
      $display("FAIL irq not raised");
      errors++;
    end

    clear_cycles = 0;
    bus_write(IRQ_STATUS, 32'h0000_0002, 4'b0001, OKAY);
    repeat (4) @(negedge clk_core);
    expect_read(IRQ_STATUS, 32'h0000_000D, "RANGE_DROP cleared");
    if (irq) begin
      $display("FAIL irq after clear");
      errors++;
    end
    if (clear_cycles != 1) begin
      $display("FAIL clear lasted %0d core cycles", clear_cycles);
      errors++;
    end

    // A cause rising in the clear cycle stays set
    @(posedge clk_reg);
    #1;
    csr_awaddr  = IRQ_STATUS;
    csr_wdata   = 32'h0000_0002;
    csr_wstrb   = 4'b0001;
    csr_awvalid = 1'b1;
    csr_wvalid  = 1'b1;
    do begin
      @(posedge clk_reg);
      #1;
    end while (!csr_bvalid);
    range_event = 1'b1;
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    @(posedge clk_core);
    #1;
    range_event = 1'b0;
    csr_bready = 1'b1;
    @(posedge clk_reg);
    #1;
    csr_bready = 1'b0;
    expect_read(IRQ_STATUS, 32'h0000_000F, "set wins over clear");
    expect_read(RANGE_DROPS, 32'd4, "RANGE_DROPS after set");

    bus_write(IRQ_STATUS, 32'h0000_001F, 4'b0001, OKAY);
    expect_read(IRQ_STATUS, 32'd0, "all causes cleared");

    // ========================================================================
    // Resets of one domain
    // ========================================================================

    bus_write(IRQ_ENABLE, 32'h0000_0015, 4'b0001, OKAY);
    bus_write(CONFIG, 32'h0000_000D, 4'b0001, SLVERR);
    @(negedge clk_core);
    core_rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    core_rst_n = 1'b1;
    expect_read(POINTS, 32'd0, "POINTS after core reset");
    expect_read(CONFIG, 32'h0000_0003, "CONFIG after core reset");
    expect_read(IRQ_ENABLE, 32'h0000_0015, "IRQ_ENABLE after core reset");
    expect_read(IRQ_STATUS, 32'h0000_0010, "CFG_ERR after core reset");

    pulse(accept, 5);
    @(negedge clk_core);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge clk_core);
    reg_rst_n = 1'b1;
    expect_read(CONFIG, 32'h0000_000A, "CONFIG after register reset");
    expect_read(IRQ_ENABLE, 32'd0, "IRQ_ENABLE after register reset");
    expect_read(IRQ_STATUS, 32'd0, "CFG_ERR after register reset");
    expect_read(POINTS, 32'd5, "POINTS after register reset");
    expect_read(STATUS, 32'h0000_0033, "frame shift after register reset");

    if (errors == 0) begin
      $display("PASS tb_csr");
      $finish;
    end else begin
      $fatal(1, "tb_csr %0d errors", errors);
    end
  end

endmodule
