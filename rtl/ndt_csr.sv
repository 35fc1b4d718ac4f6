// ============================================================================
// ndt_csr.sv
// AXI4-Lite register block
// ============================================================================

module ndt_csr
  import ndt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [11:0] csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,

  input  logic [7:0]  status,
  input  logic [3:0]  causes,
  input  logic [31:0] points,
  input  logic [31:0] skipped,
  input  logic [31:0] range_drops,
  input  logic [31:0] full_drops,
  input  logic [31:0] sat_hits,
  input  logic [31:0] records,
  input  logic [31:0] frames,

  output logic [3:0]  config_shift,
  output logic [3:0]  cause_clear,
  output logic        irq
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONFIG      = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_POINTS      = 12'h014;
  localparam logic [11:0] ADDR_SKIPPED     = 12'h018;
  localparam logic [11:0] ADDR_RANGE_DROPS = 12'h01C;
  localparam logic [11:0] ADDR_FULL_DROPS  = 12'h020;
  localparam logic [11:0] ADDR_SAT_HITS    = 12'h024;
  localparam logic [11:0] ADDR_RECORDS     = 12'h028;
  localparam logic [11:0] ADDR_FRAMES      = 12'h02C;

  localparam logic [31:0] ID_VALUE         = 32'h4E44_5401;
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  logic       cfg_err;
  logic       write_ready;
  logic [4:0] irq_enable;
  logic [4:0] irq_status;

  logic       write_fire;
  logic       read_fire;
  logic       byte0;
  logic       config_write;
  logic       config_refused;
  logic       unused_wdata;

  assign irq_status   = {cfg_err, causes};
  assign unused_wdata = ^{csr_wdata[31:5], csr_wstrb[3:1]};

  // ==========================================================================
  // Write channel
  // ==========================================================================

  // AW and W are taken together while no response is pending. Ready is
  // registered one cycle after both valids are seen, because a path from
  // the valid inputs to the ready outputs cannot meet both port budgets.
  assign csr_awready = write_ready;
  assign csr_wready  = write_ready;
  assign write_fire  = write_ready & csr_awvalid & csr_wvalid;
  assign byte0       = csr_wstrb[0];

  assign config_write   = write_fire & (csr_awaddr == ADDR_CONFIG) & byte0;
  assign config_refused = config_write & (csr_wdata[3:0] > 4'(VOXEL_SHIFT_MAX));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_shift <= 4'(VOXEL_SHIFT_RESET);
      irq_enable   <= 5'd0;
      cfg_err      <= 1'b0;
      cause_clear  <= 4'd0;
      write_ready  <= 1'b0;
      csr_bvalid   <= 1'b0;
      csr_bresp    <= RESP_OKAY;
    end else begin
      cause_clear <= 4'd0;
      write_ready <= csr_awvalid & csr_wvalid & ~csr_bvalid & ~write_ready;

      if (config_write & ~config_refused) begin
        config_shift <= csr_wdata[3:0];
      end

      if (write_fire & (csr_awaddr == ADDR_IRQ_ENABLE) & byte0) begin
        irq_enable <= csr_wdata[4:0];
      end

      if (config_refused) begin
        cfg_err <= 1'b1;
      end else if (write_fire & (csr_awaddr == ADDR_IRQ_STATUS) & byte0 & csr_wdata[4]) begin
        cfg_err <= 1'b0;
      end

      if (write_fire & (csr_awaddr == ADDR_IRQ_STATUS) & byte0) begin
        cause_clear <= csr_wdata[3:0];
      end

      if (write_fire) begin
        csr_bvalid <= 1'b1;
        csr_bresp  <= config_refused ? RESP_SLVERR : RESP_OKAY;
      end else if (csr_bready) begin
        csr_bvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  assign csr_arready = rst_n & ~csr_rvalid;
  assign read_fire   = csr_arvalid & csr_arready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_rvalid <= 1'b0;
    end else if (read_fire) begin
      csr_rvalid <= 1'b1;
    end else if (csr_rready) begin
      csr_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fire) begin
      case (csr_araddr)
        ADDR_ID:          csr_rdata <= ID_VALUE;
        ADDR_CONFIG:      csr_rdata <= {28'd0, config_shift};
        ADDR_STATUS:      csr_rdata <= {24'd0, status};
        ADDR_IRQ_STATUS:  csr_rdata <= {27'd0, irq_status};
        ADDR_IRQ_ENABLE:  csr_rdata <= {27'd0, irq_enable};
        ADDR_POINTS:      csr_rdata <= points;
        ADDR_SKIPPED:     csr_rdata <= skipped;
        ADDR_RANGE_DROPS: csr_rdata <= range_drops;
        ADDR_FULL_DROPS:  csr_rdata <= full_drops;
        ADDR_SAT_HITS:    csr_rdata <= sat_hits;
        ADDR_RECORDS:     csr_rdata <= records;
        ADDR_FRAMES:      csr_rdata <= frames;
        default:          csr_rdata <= 32'd0;
      endcase
    end
  end

  assign csr_rresp = RESP_OKAY;

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
