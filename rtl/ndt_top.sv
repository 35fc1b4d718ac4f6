// ============================================================================
// ndt_top.sv
// NDT voxel map builder top level
// ============================================================================

module ndt_top
  import ndt_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_reg_en,
  input  logic                   rst_core_n,
  input  logic                   rst_reg_n,

  input  logic [63:0]            pt_tdata,
  input  logic                   pt_tvalid,
  input  logic                   pt_tlast,
  output logic                   pt_tready,

  output logic [127:0]           rec_tdata,
  output logic                   rec_tvalid,
  output logic                   rec_tlast,
  input  logic                   rec_tready,

  input  logic [11:0]            csr_awaddr,
  input  logic                   csr_awvalid,
  output logic                   csr_awready,
  input  logic [31:0]            csr_wdata,
  input  logic [3:0]             csr_wstrb,
  input  logic                   csr_wvalid,
  output logic                   csr_wready,
  output logic [1:0]             csr_bresp,
  output logic                   csr_bvalid,
  input  logic                   csr_bready,
  input  logic [11:0]            csr_araddr,
  input  logic                   csr_arvalid,
  output logic                   csr_arready,
  output logic [31:0]            csr_rdata,
  output logic [1:0]             csr_rresp,
  output logic                   csr_rvalid,
  input  logic                   csr_rready,

  output logic                   irq,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_reg;
  logic core_rst_n;
  logic reg_rst_n;

  ndt_clkgate u_clk_reg_gate (
    .clk         (clk_core),
    .enable      (clk_reg_en),
    .test_enable (test_mode),
    .gated_clk   (clk_reg)
  );

  ndt_sync_reset u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  ndt_sync_reset u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  // Core reset tree
  // Every region takes its own registered copy of the core reset, all one
  // cycle deep, so that the top's regions enter and leave reset together.
  // Each partition registers its copy once more and resets all its logic
  // from that, so the partitions enter and leave reset one cycle after the
  // top's regions. Every copy stays low for at least three cycles.
  logic       west_rst_n;
  logic       east_rst_n;
  logic       final_rst_n;
  logic [3:0] part_rst_n;

  always_ff @(posedge clk_core) begin
    west_rst_n  <= core_rst_n;
    east_rst_n  <= core_rst_n;
    final_rst_n <= core_rst_n;
    part_rst_n  <= {4{core_rst_n}};
  end

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic [3:0]  west_ready;
  logic        west_drained;
  logic [3:0]  config_shift;
  logic [3:0]  west_shift;
  logic        west_shift_loaded;
  logic [3:0]  frame_shift;
  logic [3:0]  queue_room;
  logic        beat_valid;
  logic        beat_marker;
  logic [60:0] beat_data;
  logic        accept;
  logic        accept_last;

  logic        quant_valid;
  logic        quant_marker;
  logic [29:0] quant_key;
  logic [10:0] quant_offset_x;
  logic [10:0] quant_offset_y;
  logic [10:0] quant_offset_z;
  logic        skip_event;
  logic        range_event;

  logic [3:0]  queue_write;
  logic [63:0] queue_entry;

  ndt_axis_in u_axis_in (
    .clk          (clk_core),
    .rst_n        (west_rst_n),
    .part_ready   (west_ready),
    .resume       (west_drained),
    .config_shift (config_shift),
    .frame_shift  (west_shift),
    .shift_loaded (west_shift_loaded),
    .pt_tdata     (pt_tdata),
    .pt_tvalid    (pt_tvalid),
    .pt_tlast     (pt_tlast),
    .pt_tready    (pt_tready),
    .room         (&queue_room),
    .out_valid    (beat_valid),
    .out_marker   (beat_marker),
    .out_data     (beat_data),
    .accept       (accept),
    .accept_last  (accept_last)
  );

  ndt_quant u_quant (
    .clk          (clk_core),
    .rst_n        (west_rst_n),
    .shift        (west_shift),
    .in_valid     (beat_valid),
    .in_marker    (beat_marker),
    .in_data      (beat_data),
    .out_valid    (quant_valid),
    .out_marker   (quant_marker),
    .out_key      (quant_key),
    .out_offset_x (quant_offset_x),
    .out_offset_y (quant_offset_y),
    .out_offset_z (quant_offset_z),
    .skip_event   (skip_event),
    .range_event  (range_event)
  );

  ndt_hash u_hash (
    .clk         (clk_core),
    .rst_n       (west_rst_n),
    .in_valid    (quant_valid),
    .in_marker   (quant_marker),
    .in_key      (quant_key),
    .in_offset_x (quant_offset_x),
    .in_offset_y (quant_offset_y),
    .in_offset_z (quant_offset_z),
    .out_write   (queue_write),
    .out_entry   (queue_entry)
  );

  // ==========================================================================
  // Queues and partition links
  // ==========================================================================

  logic [3:0]       send_valid;
  logic [3:0][63:0] send_data;
  logic [3:0]       send_credit;

  logic [3:0]       upd_valid;
  logic [3:0][63:0] upd_data;
  logic [3:0]       upd_credit;

  logic [3:0]       drn_valid;
  logic [3:0][63:0] drn_data;
  logic [3:0]       drn_last;
  logic [3:0]       drn_credit;

  logic [3:0]       collect_valid;
  logic [3:0][63:0] collect_data;
  logic [3:0]       collect_last;
  logic [3:0]       collect_credit;

  logic [3:0]       sts_ready;
  logic [3:0][2:0]  sts_full_drops;
  logic [3:0][2:0]  sts_sat_hits;

  for (genvar p = 0; p < 4; p++) begin : g_link
    ndt_queue u_queue (
      .clk        (clk_core),
      .rst_n      (west_rst_n),
      .in_write   (queue_write[p]),
      .in_entry   (queue_entry),
      .room       (queue_room[p]),
      .upd_valid  (send_valid[p]),
      .upd_data   (send_data[p]),
      .upd_credit (send_credit[p])
    );

    if (p % 2 == 1) begin : g_east
      // Queue links cross the channel to the east partitions
      ndt_pipe #(.WIDTH(65), .STAGES(2)) u_upd_pipe (
        .clk     (clk_core),
        .rst_n   (west_rst_n),
        .in_bus  ({send_data[p], send_valid[p]}),
        .out_bus ({upd_data[p], upd_valid[p]})
      );

      ndt_pipe #(.WIDTH(1), .STAGES(2)) u_upd_credit_pipe (
        .clk     (clk_core),
        .rst_n   (west_rst_n),
        .in_bus  (upd_credit[p]),
        .out_bus (send_credit[p])
      );

      assign collect_valid[p] = drn_valid[p];
      assign collect_data[p]  = drn_data[p];
      assign collect_last[p]  = drn_last[p];
      assign drn_credit[p]    = collect_credit[p];
    end else begin : g_west
      // Drain links cross the channel from the west partitions
      ndt_pipe #(.WIDTH(66), .STAGES(2)) u_drn_pipe (
        .clk     (clk_core),
        .rst_n   (east_rst_n),
        .in_bus  ({drn_last[p], drn_data[p], drn_valid[p]}),
        .out_bus ({collect_last[p], collect_data[p], collect_valid[p]})
      );

      ndt_pipe #(.WIDTH(1), .STAGES(2)) u_drn_credit_pipe (
        .clk     (clk_core),
        .rst_n   (east_rst_n),
        .in_bus  (collect_credit[p]),
        .out_bus (drn_credit[p])
      );

      assign upd_valid[p]   = send_valid[p];
      assign upd_data[p]    = send_data[p];
      assign send_credit[p] = upd_credit[p];
    end
  end

  // ==========================================================================
  // Partitions
  // ==========================================================================

  localparam int PART_BASE = TOP_SCAN_CHAINS;

  ndt_part u_part0 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[0]),
    .upd_valid      (upd_valid[0]),
    .upd_data       (upd_data[0]),
    .upd_credit     (upd_credit[0]),
    .drn_valid      (drn_valid[0]),
    .drn_data       (drn_data[0]),
    .drn_last       (drn_last[0]),
    .drn_credit     (drn_credit[0]),
    .sts_ready      (sts_ready[0]),
    .sts_full_drops (sts_full_drops[0]),
    .sts_sat_hits   (sts_sat_hits[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_BASE + 0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[PART_BASE + 0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  ndt_part u_part1 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[1]),
    .upd_valid      (upd_valid[1]),
    .upd_data       (upd_data[1]),
    .upd_credit     (upd_credit[1]),
    .drn_valid      (drn_valid[1]),
    .drn_data       (drn_data[1]),
    .drn_last       (drn_last[1]),
    .drn_credit     (drn_credit[1]),
    .sts_ready      (sts_ready[1]),
    .sts_full_drops (sts_full_drops[1]),
    .sts_sat_hits   (sts_sat_hits[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_BASE + 1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[PART_BASE + 1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  ndt_part u_part2 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[2]),
    .upd_valid      (upd_valid[2]),
    .upd_data       (upd_data[2]),
    .upd_credit     (upd_credit[2]),
    .drn_valid      (drn_valid[2]),
    .drn_data       (drn_data[2]),
    .drn_last       (drn_last[2]),
    .drn_credit     (drn_credit[2]),
    .sts_ready      (sts_ready[2]),
    .sts_full_drops (sts_full_drops[2]),
    .sts_sat_hits   (sts_sat_hits[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_BASE + 2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[PART_BASE + 2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  ndt_part u_part3 (
    .clk_core       (clk_core),
    .rst_n          (part_rst_n[3]),
    .upd_valid      (upd_valid[3]),
    .upd_data       (upd_data[3]),
    .upd_credit     (upd_credit[3]),
    .drn_valid      (drn_valid[3]),
    .drn_data       (drn_data[3]),
    .drn_last       (drn_last[3]),
    .drn_credit     (drn_credit[3]),
    .sts_ready      (sts_ready[3]),
    .sts_full_drops (sts_full_drops[3]),
    .sts_sat_hits   (sts_sat_hits[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[PART_BASE + 3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[PART_BASE + 3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // ==========================================================================
  // Partition status
  // ==========================================================================

  // One register beside each partition, then two more to the collector at
  // the east mouth and one to the west strip. The far stages take a copy of
  // the partition reset made beside the partition, which travels with the
  // data, so that no reset net spans the die. The last stage to ndt_frame
  // thus enters reset two cycles after the partition reset falls, and a drop
  // count in it leaves in that cycle, while ndt_frame is still in reset,
  // because every reset copy stays low for at least three cycles.
  logic [3:0][6:0] status_near;
  logic [3:0][6:0] status_east;
  logic [3:0]      status_rst_n;
  logic [3:0]      status_ready;
  logic [3:0][2:0] status_full_drops;
  logic [3:0][2:0] status_sat_hits;

  for (genvar p = 0; p < 4; p++) begin : g_status
    ndt_pipe #(.WIDTH(7), .STAGES(1), .FLAGS(1'b1)) u_near_pipe (
      .clk     (clk_core),
      .rst_n   (part_rst_n[p]),
      .in_bus  ({sts_sat_hits[p], sts_full_drops[p], sts_ready[p]}),
      .out_bus (status_near[p])
    );

    always_ff @(posedge clk_core) begin
      status_rst_n[p] <= part_rst_n[p];
    end

    ndt_pipe #(.WIDTH(7), .STAGES(2), .FLAGS(1'b1)) u_east_pipe (
      .clk     (clk_core),
      .rst_n   (status_rst_n[p]),
      .in_bus  (status_near[p]),
      .out_bus (status_east[p])
    );

    ndt_pipe #(.WIDTH(1), .STAGES(1)) u_west_pipe (
      .clk     (clk_core),
      .rst_n   (status_rst_n[p]),
      .in_bus  (status_near[p][0]),
      .out_bus (west_ready[p])
    );

    assign status_ready[p]      = status_east[p][0];
    assign status_full_drops[p] = status_east[p][3:1];
    assign status_sat_hits[p]   = status_east[p][6:4];
  end

  // Top chains are stitched in the layout
  logic unused_scan_in;

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;
  assign unused_scan_in = ^scan_in[TOP_SCAN_CHAINS-1:0];

  // ==========================================================================
  // Drain, finalize and staging
  // ==========================================================================

  logic         drained;
  logic         fin_valid;
  logic         fin_ready;
  logic         fin_end;
  logic [29:0]  fin_key;
  logic [15:0]  fin_count;
  logic [31:0]  fin_sum_x;
  logic [31:0]  fin_sum_y;
  logic [31:0]  fin_sum_z;
  logic [39:0]  fin_m_xx;
  logic [39:0]  fin_m_xy;
  logic [39:0]  fin_m_xz;
  logic [39:0]  fin_m_yy;
  logic [39:0]  fin_m_yz;
  logic [39:0]  fin_m_zz;
  logic [3:0]   fin_shift;

  logic         out_valid;
  logic         out_ready;
  logic         out_end;
  logic [319:0] out_record;
  logic         final_busy;
  logic         record_sent;
  logic         marker_sent;

  ndt_collect u_collect (
    .clk        (clk_core),
    .rst_n      (east_rst_n),
    .shift      (frame_shift),
    .drn_valid  (collect_valid),
    .drn_data   (collect_data),
    .drn_last   (collect_last),
    .drn_credit (collect_credit),
    .fin_valid  (fin_valid),
    .fin_ready  (fin_ready),
    .fin_end    (fin_end),
    .fin_key    (fin_key),
    .fin_count  (fin_count),
    .fin_sum_x  (fin_sum_x),
    .fin_sum_y  (fin_sum_y),
    .fin_sum_z  (fin_sum_z),
    .fin_m_xx   (fin_m_xx),
    .fin_m_xy   (fin_m_xy),
    .fin_m_xz   (fin_m_xz),
    .fin_m_yy   (fin_m_yy),
    .fin_m_yz   (fin_m_yz),
    .fin_m_zz   (fin_m_zz),
    .fin_shift  (fin_shift),
    .drained    (drained)
  );

  ndt_final u_final (
    .clk        (clk_core),
    .rst_n      (final_rst_n),
    .in_valid   (fin_valid),
    .in_ready   (fin_ready),
    .in_end     (fin_end),
    .in_key     (fin_key),
    .in_count   (fin_count),
    .in_sum_x   (fin_sum_x),
    .in_sum_y   (fin_sum_y),
    .in_sum_z   (fin_sum_z),
    .in_m_xx    (fin_m_xx),
    .in_m_xy    (fin_m_xy),
    .in_m_xz    (fin_m_xz),
    .in_m_yy    (fin_m_yy),
    .in_m_yz    (fin_m_yz),
    .in_m_zz    (fin_m_zz),
    .in_shift   (fin_shift),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_end    (out_end),
    .out_record (out_record),
    .busy       (final_busy)
  );

  ndt_stage u_stage (
    .clk         (clk_core),
    .rst_n       (east_rst_n),
    .in_valid    (out_valid),
    .in_ready    (out_ready),
    .in_end      (out_end),
    .in_record   (out_record),
    .rec_tdata   (rec_tdata),
    .rec_tvalid  (rec_tvalid),
    .rec_tlast   (rec_tlast),
    .rec_tready  (rec_tready),
    .record_sent (record_sent),
    .marker_sent (marker_sent)
  );

  // ==========================================================================
  // Frame control and registers
  // ==========================================================================

  logic [7:0]  status;
  logic [3:0]  causes;
  logic [31:0] points;
  logic [31:0] skipped;
  logic [31:0] range_drops;
  logic [31:0] full_drops;
  logic [31:0] sat_hits;
  logic [31:0] records;
  logic [31:0] frames;
  logic [3:0]  cause_clear;

  // Ingress events cross to the east strip in three stages and the frame
  // shift in two. The shift must stay two stages because STATUS has to show
  // the shift of a one-beat frame by the first read after its pt_tlast.
  // Each pipe takes the reset of the strip it starts in. An event in the
  // last stage of u_event_pipe when the reset falls leaves it while ndt_frame
  // is still in reset, since the reset stays low for at least three cycles.
  logic [3:0]  east_events;
  logic [4:0]  east_shift;

  ndt_pipe #(.WIDTH(4), .STAGES(3), .FLAGS(1'b1)) u_event_pipe (
    .clk     (clk_core),
    .rst_n   (west_rst_n),
    .in_bus  ({range_event, skip_event, accept_last, accept}),
    .out_bus (east_events)
  );

  ndt_pipe #(.WIDTH(5), .STAGES(2)) u_shift_pipe (
    .clk     (clk_core),
    .rst_n   (west_rst_n),
    .in_bus  ({west_shift, west_shift_loaded}),
    .out_bus (east_shift)
  );

  // The end of a drain reopens ingress in the west strip
  ndt_pipe #(.WIDTH(1), .STAGES(2)) u_drained_pipe (
    .clk     (clk_core),
    .rst_n   (east_rst_n),
    .in_bus  (drained),
    .out_bus (west_drained)
  );

  ndt_frame u_frame (
    .clk            (clk_core),
    .rst_n          (east_rst_n),
    .sts_ready      (status_ready),
    .sts_full_drops (status_full_drops),
    .sts_sat_hits   (status_sat_hits),
    .accept         (east_events[0]),
    .accept_last    (east_events[1]),
    .skip_event     (east_events[2]),
    .range_event    (east_events[3]),
    .drained        (drained),
    .record_sent    (record_sent),
    .marker_sent    (marker_sent),
    .final_busy     (final_busy),
    .shift_load     (east_shift[0]),
    .shift_value    (east_shift[4:1]),
    .cause_clear    (cause_clear),
    .frame_shift    (frame_shift),
    .status         (status),
    .causes         (causes),
    .points         (points),
    .skipped        (skipped),
    .range_drops    (range_drops),
    .full_drops     (full_drops),
    .sat_hits       (sat_hits),
    .records        (records),
    .frames         (frames)
  );

  ndt_csr u_csr (
    .clk          (clk_reg),
    .rst_n        (reg_rst_n),
    .csr_awaddr   (csr_awaddr),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_bresp    (csr_bresp),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_araddr   (csr_araddr),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .status       (status),
    .causes       (causes),
    .points       (points),
    .skipped      (skipped),
    .range_drops  (range_drops),
    .full_drops   (full_drops),
    .sat_hits     (sat_hits),
    .records      (records),
    .frames       (frames),
    .config_shift (config_shift),
    .cause_clear  (cause_clear),
    .irq          (irq)
  );

endmodule
