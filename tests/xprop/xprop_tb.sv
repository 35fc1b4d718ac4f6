// ============================================================================
// xprop_tb.sv
// Control outputs of ndt_top through resets from an unknown start
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam int    SCAN       = ndt_pkg::SCAN_CHAINS;
  localparam real   PERIOD_NS  = 0.869565;
  localparam int    HOLD       = 32;
  localparam int    SETTLE     = 16;
  localparam int    RUN        = 400;
  localparam int    OUTPUTS    = 11;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic            clk_core   = 1'b0;
  logic            clk_reg_en = 1'b0;
  logic            rst_core_n = 1'b1;
  logic            rst_reg_n  = 1'b1;

  logic [63:0]     pt_tdata   = '0;
  logic            pt_tvalid  = 1'b0;
  logic            pt_tlast   = 1'b0;
  wire             pt_tready;

  wire  [127:0]    rec_tdata;
  wire             rec_tvalid;
  wire             rec_tlast;
  logic            rec_tready = 1'b1;

  logic [11:0]     csr_awaddr  = '0;
  logic            csr_awvalid = 1'b0;
  wire             csr_awready;
  logic [31:0]     csr_wdata   = '0;
  logic [3:0]      csr_wstrb   = '0;
  logic            csr_wvalid  = 1'b0;
  wire             csr_wready;
  wire  [1:0]      csr_bresp;
  wire             csr_bvalid;
  logic            csr_bready  = 1'b1;
  logic [11:0]     csr_araddr  = '0;
  logic            csr_arvalid = 1'b0;
  wire             csr_arready;
  wire  [31:0]     csr_rdata;
  wire  [1:0]      csr_rresp;
  wire             csr_rvalid;
  logic            csr_rready  = 1'b1;
  wire             irq;

  logic            scan_en   = 1'b0;
  logic            test_mode = 1'b0;
  logic [SCAN-1:0] scan_in   = '0;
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
  // Clocks
  // ==========================================================================

  longint unsigned cycle = 0;

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  // The register clock runs on every second core edge, as the bench drives it.
  always @(posedge clk_core) begin
    clk_reg_en <= !clk_reg_en;
    cycle      <= cycle + 1;
  end

  // ==========================================================================
  // Outputs under watch
  // ==========================================================================

  // Domains: 0 core, 1 register
  string names  [OUTPUTS] = '{"pt_tready", "rec_tvalid", "rec_tlast", "csr_awready", "csr_wready",
                              "csr_bvalid", "csr_bresp", "csr_arready", "csr_rvalid", "csr_rresp",
                              "irq"};
  int    domain [OUTPUTS] = '{0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1};

  function automatic bit unknown(input int index);
    case (index)
      0:       return $isunknown(pt_tready);
      1:       return $isunknown(rec_tvalid);
      2:       return $isunknown(rec_tlast);
      3:       return $isunknown(csr_awready);
      4:       return $isunknown(csr_wready);
      5:       return $isunknown(csr_bvalid);
      6:       return $isunknown(csr_bresp);
      7:       return $isunknown(csr_arready);
      8:       return $isunknown(csr_rvalid);
      9:       return $isunknown(csr_rresp);
      10:      return $isunknown(irq);
      default: return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Checking
  // ==========================================================================

  // A domain is watched from SETTLE cycles after its first reset is asserted.
  bit    watched [2];
  bit    reported [OUTPUTS];
  int    failures = 0;
  int    checks   = 0;
  string phase    = "start";

  always @(negedge clk_core) begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if (watched[domain[index]]) begin
        checks++;
        if (unknown(index) && !reported[index]) begin
          reported[index] = 1'b1;
          failures++;
          $display("XPROP FAIL %s is unknown at cycle %0d (%s phase)", names[index], cycle, phase);
        end
      end
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic reset_phase(input bit core, input bit register);
    phase = core && register ? "both resets" : core ? "core reset" : "register reset";
    for (int index = 0; index < OUTPUTS; index++) begin
      reported[index] = 1'b0;
    end

    @(negedge clk_core);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (register) begin
      rst_reg_n = 1'b0;
    end
    repeat (SETTLE) @(negedge clk_core);
    watched[0] |= core;
    watched[1] |= register;
    repeat (HOLD - SETTLE) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (RUN) @(negedge clk_core);

    // Each domain that has been reset must have left reset by now, or the
    // checks above saw nothing but reset values.
    if (watched[0] && pt_tready !== 1'b1) begin
      failures++;
      $display("XPROP FAIL pt_tready is %b at cycle %0d, at the end of the %s phase", pt_tready, cycle, phase);
    end
    if (watched[1] && csr_arready !== 1'b1) begin
      failures++;
      $display("XPROP FAIL csr_arready is %b at cycle %0d, at the end of the %s phase", csr_arready, cycle, phase);
    end
    $display("XPROP phase %s ended at cycle %0d, domains watched core %0d register %0d",
             phase, cycle, watched[0], watched[1]);
  endtask

  initial begin
    string order;
    int    unknown_at_start;
    string unknown_names;

    if (!$value$plusargs("order=%s", order)) begin
      order = "core";
    end

    // Both domains run from an unknown state for a while before any reset.
    // A simulator that starts its registers at known values would make every
    // later check vacuous, so the start must show unknown outputs.
    repeat (8) @(negedge clk_core);
    unknown_at_start = 0;
    unknown_names    = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown(index)) begin
        unknown_at_start++;
        unknown_names = {unknown_names, " ", names[index]};
      end
    end
    $display("XPROP start: %0d of %0d outputs unknown before any reset:%s", unknown_at_start, OUTPUTS,
             unknown_names);
    if (unknown_at_start == 0) begin
      failures++;
      $display("XPROP FAIL no output is unknown before the first reset, so the run did not start from X");
    end

    case (order)
      "core": begin
        reset_phase(1'b1, 1'b0);
        reset_phase(1'b0, 1'b1);
        reset_phase(1'b1, 1'b1);
        reset_phase(1'b1, 1'b0);
        reset_phase(1'b0, 1'b1);
      end
      "register": begin
        reset_phase(1'b0, 1'b1);
        reset_phase(1'b1, 1'b0);
        reset_phase(1'b1, 1'b1);
      end
      "both": begin
        reset_phase(1'b1, 1'b1);
        reset_phase(1'b1, 1'b0);
        reset_phase(1'b0, 1'b1);
      end
      default: begin
        $display("XPROP FAIL unknown order %s", order);
        failures++;
      end
    endcase

    $display("XPROP DONE order %s cycles %0d checks %0d failures %0d", order, cycle, checks, failures);
    if (failures != 0) begin
      $error("%0d control outputs went unknown", failures);
    end
    $finish;
  end

endmodule
