// ============================================================================
// ndt_bank.sv
// Probe, accumulate and forward for 256 bins
// ============================================================================

module ndt_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [29:0]  in_key,
  input  logic [7:0]   in_home,
  input  logic [164:0] in_delta,
  output logic         in_pop,

  input  logic         drain_read,
  input  logic         drain_clear,
  input  logic [7:0]   drain_slot,
  output logic [31:0]  bin_key,
  output logic [383:0] bin_data,

  output logic         ready,
  output logic         idle,
  output logic         full_drop,
  output logic         sat_hit
);

  localparam int DELTA_BITS = 165;
  localparam int SUM_BITS   = 352;
  localparam int TABLE_SIZE = 4;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Post-reset clear
  logic                  clear_active_q;
  logic [7:0]            clear_slot_q;

  // Issue candidate
  logic                  cand_valid;
  logic                  cand_from_replay;
  logic                  cand_from_fifo;
  logic                  cand_cont;
  logic [29:0]           cand_key;
  logic [7:0]            cand_home;
  logic [1:0]            cand_index;
  logic [DELTA_BITS-1:0] cand_delta;
  logic                  cand_follow;
  logic                  ports_busy;
  logic                  probe_wanted;
  logic                  issue;
  logic                  issue_live;
  logic                  probe_read;
  logic [7:0]            probe_slot;
  logic                  read_issued;

  // Macro ports
  logic                  key_ce;
  logic                  key_we;
  logic [7:0]            key_addr;
  logic [31:0]           key_wr_data;
  logic [31:0]           key_rd_data;
  logic                  data_ce;
  logic                  data_we;
  logic [7:0]            data_addr;
  logic [383:0]          data_wr_data;
  logic [383:0]          data_rd_data;

  // Probe stage
  logic                  prb_valid_q;
  logic [29:0]           prb_key_q;
  logic [7:0]            prb_home_q;
  logic [7:0]            prb_slot_q;
  logic [1:0]            prb_index_q;
  logic                  prb_follow_q;
  logic                  prb_cont_q;
  logic [DELTA_BITS-1:0] prb_delta_q;
  logic [7:0]            prb_next_slot_q;

  // Resolve stage
  logic                  res_valid_q;
  logic [29:0]           res_key_q;
  logic [7:0]            res_home_q;
  logic [7:0]            res_slot_q;
  logic [1:0]            res_index_q;
  logic                  res_follow_q;
  logic                  res_cont_q;
  logic [DELTA_BITS-1:0] res_delta_q;
  logic                  read_done_q;
  logic [31:0]           res_key_word_q;
  logic [383:0]          res_data_word_q;
  logic                  probe_continues_q;

  logic                  follow_found;
  logic [1:0]            follow_source;
  logic                  reserved;
  logic [29:0]           reserved_key;
  logic                  slot_valid;
  logic [29:0]           slot_key;
  logic                  key_match;
  logic                  res_live;
  logic                  res_probe;
  logic                  res_alloc;
  logic                  res_other;
  logic                  res_full;
  logic                  res_final;
  logic                  res_drop;
  logic [7:0]            res_final_slot;
  logic                  flush;
  logic [7:0]            window_distance;
  logic                  probe_interacts;
  logic                  squash_probe;
  logic                  use_prev;
  logic [SUM_BITS-1:0]   operand;
  logic                  operand_sat;

  // Accumulate stage
  logic                  acc_valid_q;
  logic                  acc_drop_q;
  logic                  acc_alloc_q;
  logic [29:0]           acc_key_q;
  logic [7:0]            acc_slot_q;
  logic                  acc_use_prev_q;
  logic [SUM_BITS-1:0]   acc_operand_q;
  logic                  acc_operand_sat_q;
  logic [DELTA_BITS-1:0] acc_delta_q;
  logic [SUM_BITS-1:0]   acc_op;
  logic                  acc_op_sat;
  logic [SUM_BITS-1:0]   acc_total;
  logic [SUM_BITS-1:0]   acc_result;
  logic                  acc_result_sat;

  // Write stage
  logic                  wr_valid_q;
  logic                  wr_drop_q;
  logic                  wr_alloc_q;
  logic [29:0]           wr_key_q;
  logic [7:0]            wr_slot_q;
  logic [SUM_BITS-1:0]   wr_sum_q;
  logic                  wr_sat_q;
  logic                  wr_write_q;

  // Write history
  logic                  hist_valid_q [2];
  logic                  hist_drop_q  [2];
  logic [29:0]           hist_key_q   [2];
  logic [7:0]            hist_slot_q  [2];
  logic [SUM_BITS-1:0]   hist_sum_q   [2];
  logic                  hist_sat_q   [2];

  // Resolved-point table
  logic                  table_valid [TABLE_SIZE];
  logic                  table_drop  [TABLE_SIZE];
  logic [29:0]           table_key   [TABLE_SIZE];
  logic [7:0]            table_slot  [TABLE_SIZE];

  // Replay buffer
  logic [1:0]            replay_count_q;
  logic [29:0]           replay_key_q   [2];
  logic [7:0]            replay_home_q  [2];
  logic [1:0]            replay_index_q [2];
  logic [7:0]            replay_slot_q  [2];
  logic [DELTA_BITS-1:0] replay_delta_q [2];

  // Status
  logic                  full_drop_q;
  logic                  sat_hit_q;

  // ==========================================================================
  // Post-reset clear
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      clear_slot_q   <= 8'd0;
    end else if (clear_active_q) begin
      clear_slot_q   <= clear_slot_q + 8'd1;
      clear_active_q <= (clear_slot_q != 8'd255);
    end
  end

  assign ready = ~clear_active_q;

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Replayed points go first, then the FIFO head. With neither, the port
  // reads the next slot of the point in the probe stage ahead of its result,
  // so an extra probe costs one cycle when the bank is otherwise idle. The
  // chain stops once its point has resolved, because a follower that matched
  // a longer dead chain would outlive the resolved table.
  always_comb begin
    cand_from_replay = (replay_count_q != 2'd0);
    cand_from_fifo   = ~cand_from_replay & in_valid;
    cand_cont        = ~cand_from_replay & ~in_valid;
    if (cand_from_replay) begin
      cand_valid = 1'b1;
      cand_key   = replay_key_q[0];
      cand_home  = replay_home_q[0];
      cand_index = replay_index_q[0];
      cand_delta = replay_delta_q[0];
      probe_slot = replay_slot_q[0];
    end else if (in_valid) begin
      cand_valid = 1'b1;
      cand_key   = in_key;
      cand_home  = in_home;
      cand_index = 2'd0;
      cand_delta = in_delta;
      probe_slot = in_home;
    end else begin
      cand_valid = prb_valid_q & ~prb_follow_q & (prb_index_q != 2'd3) & (~prb_cont_q | res_other);
      cand_key   = prb_key_q;
      cand_home  = prb_home_q;
      cand_index = prb_index_q + 2'd1;
      cand_delta = prb_delta_q;
      probe_slot = prb_next_slot_q;
    end
  end

  // In-flight key match
  assign cand_follow = ~cand_cont &
                       ((prb_valid_q & (prb_key_q == cand_key)) |
                        (res_valid_q & (res_key_q == cand_key)) |
                        (acc_valid_q & (acc_key_q == cand_key)) |
                        (wr_valid_q  & (wr_key_q  == cand_key)));

  // A follower needs neither macro, a probe needs both
  assign ports_busy  = clear_active_q | wr_write_q | drain_read | drain_clear;
  assign issue       = cand_valid & ~clear_active_q & (cand_follow | ~ports_busy);
  assign issue_live  = issue & ~flush;
  assign probe_read  = issue & ~cand_follow;
  assign in_pop      = issue_live & cand_from_fifo;

  // Every candidate reads both macros whether or not it issues, so that
  // their enables and address depend on flops alone and not on the key
  // compares or the resolve stage. Only an issued read loads the result
  // registers, which makes the others harmless.
  assign probe_wanted = cand_from_replay | in_valid |
                        (prb_valid_q & ~prb_follow_q & (prb_index_q != 2'd3));

  // ==========================================================================
  // Macros
  // ==========================================================================

  always_comb begin
    key_ce       = 1'b0;
    key_we       = 1'b0;
    key_addr     = probe_slot;
    key_wr_data  = 32'd0;
    data_ce      = 1'b0;
    data_we      = 1'b0;
    data_addr    = probe_slot;
    data_wr_data = 384'd0;
    if (clear_active_q) begin
      key_ce    = 1'b1;
      key_we    = 1'b1;
      key_addr  = clear_slot_q;
      data_ce   = 1'b1;
      data_we   = 1'b1;
      data_addr = clear_slot_q;
    end else if (wr_write_q) begin
      key_ce       = wr_alloc_q;
      key_we       = wr_alloc_q;
      key_addr     = wr_slot_q;
      key_wr_data  = {2'b01, wr_key_q};
      data_ce      = 1'b1;
      data_we      = 1'b1;
      data_addr    = wr_slot_q;
      data_wr_data = {32'd0, wr_sum_q};
    end else if (drain_clear) begin
      key_ce    = 1'b1;
      key_we    = 1'b1;
      key_addr  = drain_slot;
      data_ce   = 1'b1;
      data_we   = 1'b1;
      data_addr = drain_slot;
    end else if (drain_read) begin
      key_ce    = 1'b1;
      key_addr  = drain_slot;
      data_ce   = 1'b1;
      data_addr = drain_slot;
    end else if (probe_wanted) begin
      key_ce  = 1'b1;
      data_ce = 1'b1;
    end
  end

  assign read_issued = ~clear_active_q & ~wr_write_q & ~drain_clear & (drain_read | probe_read);

  ndt_sram_256x32 u_key_ram (
    .clk     (clk),
    .ce      (key_ce),
    .we      (key_we),
    .addr    (key_addr),
    .wr_data (key_wr_data),
    .rd_data (key_rd_data)
  );

  for (genvar m = 0; m < 3; m++) begin : g_data
    ndt_sram_256x128 u_data_ram (
      .clk     (clk),
      .ce      (data_ce),
      .we      (data_we),
      .addr    (data_addr),
      .wr_data (data_wr_data[128*m +: 128]),
      .rd_data (data_rd_data[128*m +: 128])
    );
  end

  // ==========================================================================
  // Probe stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_valid_q <= 1'b0;
    end else begin
      prb_valid_q <= issue_live;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      prb_key_q       <= cand_key;
      prb_home_q      <= cand_home;
      prb_slot_q      <= probe_slot;
      prb_index_q     <= cand_index;
      prb_follow_q    <= cand_follow;
      prb_cont_q      <= cand_cont;
      prb_delta_q     <= cand_delta;
      prb_next_slot_q <= probe_slot + 8'd1;
    end
  end

  // ==========================================================================
  // Resolve stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q       <= 1'b0;
      read_done_q       <= 1'b0;
      probe_continues_q <= 1'b0;
    end else begin
      res_valid_q       <= prb_valid_q & ~squash_probe;
      read_done_q       <= read_issued;
      probe_continues_q <= res_other & prb_valid_q & prb_cont_q;
    end
  end

  always_ff @(posedge clk) begin
    if (prb_valid_q) begin
      res_key_q    <= prb_key_q;
      res_home_q   <= prb_home_q;
      res_slot_q   <= prb_slot_q;
      res_index_q  <= prb_index_q;
      res_follow_q <= prb_follow_q;
      res_cont_q   <= prb_cont_q;
      res_delta_q  <= prb_delta_q;
    end
  end

  // Macro outputs are registered before any compare
  always_ff @(posedge clk) begin
    if (read_done_q) begin
      res_key_word_q  <= key_rd_data;
      res_data_word_q <= data_rd_data;
    end
  end

  assign bin_key  = res_key_word_q;
  assign bin_data = res_data_word_q;

  // Points resolved in the last four cycles, youngest first. Their key and
  // data writes may be later than the macro reads now being resolved.
  assign table_valid[0] = acc_valid_q;
  assign table_drop[0]  = acc_drop_q;
  assign table_key[0]   = acc_key_q;
  assign table_slot[0]  = acc_slot_q;
  assign table_valid[1] = wr_valid_q;
  assign table_drop[1]  = wr_drop_q;
  assign table_key[1]   = wr_key_q;
  assign table_slot[1]  = wr_slot_q;
  for (genvar i = 0; i < 2; i++) begin : g_table
    assign table_valid[i+2] = hist_valid_q[i];
    assign table_drop[i+2]  = hist_drop_q[i];
    assign table_key[i+2]   = hist_key_q[i];
    assign table_slot[i+2]  = hist_slot_q[i];
  end

  // Follower lookup by key
  always_comb begin
    follow_found  = 1'b0;
    follow_source = 2'd0;
    for (int i = TABLE_SIZE - 1; i >= 0; i--) begin
      if (table_valid[i] && table_key[i] == res_key_q) begin
        follow_found  = 1'b1;
        follow_source = i[1:0];
      end
    end
  end

  // Reserved slot lookup
  always_comb begin
    reserved     = 1'b0;
    reserved_key = 30'd0;
    for (int i = TABLE_SIZE - 1; i >= 0; i--) begin
      if (table_valid[i] && !table_drop[i] && table_slot[i] == res_slot_q) begin
        reserved     = 1'b1;
        reserved_key = table_key[i];
      end
    end
  end

  // Probe outcome
  assign slot_valid = reserved | res_key_word_q[30];
  assign slot_key   = reserved ? reserved_key : res_key_word_q[29:0];
  assign key_match  = slot_valid & (slot_key == res_key_q);

  assign res_live   = res_valid_q & (~res_cont_q | probe_continues_q);
  assign res_probe  = res_live & ~res_follow_q;
  assign res_alloc  = res_probe & ~slot_valid;
  assign res_other  = res_probe & slot_valid & ~key_match & (res_index_q != 2'd3);
  assign res_full   = res_probe & slot_valid & ~key_match & (res_index_q == 2'd3);
  assign res_final  = res_live & ~res_other;

  assign res_drop       = res_follow_q ? (table_drop[follow_source] | ~follow_found) : res_full;
  assign res_final_slot = res_follow_q ? table_slot[follow_source] : res_slot_q;

  // A miss with no continuation behind it is retried at its next slot. The
  // point in the probe stage goes on unless it shares the key or the probe
  // window, because only then can the order of the two change a bin.
  assign flush           = res_other & ~(prb_valid_q & prb_cont_q);
  assign window_distance = prb_home_q - res_home_q;
  assign probe_interacts = (prb_key_q == res_key_q) | (window_distance <= 8'd3) | (window_distance >= 8'd253);
  assign squash_probe    = flush & prb_valid_q & probe_interacts;

  // Operand for the next stage
  assign use_prev = res_follow_q & follow_found & (follow_source == 2'd0);

  always_comb begin
    operand     = {SUM_BITS{1'b0}};
    operand_sat = 1'b0;
    if (res_follow_q) begin
      case (follow_source)
        2'd1: begin
          operand     = wr_sum_q;
          operand_sat = wr_sat_q;
        end
        2'd2: begin
          operand     = hist_sum_q[0];
          operand_sat = hist_sat_q[0];
        end
        2'd3: begin
          operand     = hist_sum_q[1];
          operand_sat = hist_sat_q[1];
        end
        default: begin
          operand     = {SUM_BITS{1'b0}};
          operand_sat = 1'b0;
        end
      endcase
    end else if (!res_alloc) begin
      operand     = res_data_word_q[SUM_BITS-1:0];
      operand_sat = &res_data_word_q[15:0];
    end
  end

  // ==========================================================================
  // Replay buffer
  // ==========================================================================

  // A flush also cancels the issue of its own cycle, which bounds the
  // buffer at two entries. A squashed probe-stage point goes behind the
  // retried one, and an older retry still waiting goes behind both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count_q <= 2'd0;
    end else if (flush) begin
      replay_count_q <= (squash_probe || replay_count_q != 2'd0) ? 2'd2 : 2'd1;
    end else if (issue_live && cand_from_replay) begin
      replay_count_q <= replay_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      replay_key_q[0]   <= res_key_q;
      replay_home_q[0]  <= res_home_q;
      replay_index_q[0] <= res_index_q + 2'd1;
      replay_delta_q[0] <= res_delta_q;
      replay_slot_q[0]  <= res_slot_q + 8'd1;
      if (squash_probe) begin
        replay_key_q[1]   <= prb_key_q;
        replay_home_q[1]  <= prb_home_q;
        replay_index_q[1] <= prb_index_q;
        replay_delta_q[1] <= prb_delta_q;
        replay_slot_q[1]  <= prb_slot_q;
      end else begin
        replay_key_q[1]   <= replay_key_q[0];
        replay_home_q[1]  <= replay_home_q[0];
        replay_index_q[1] <= replay_index_q[0];
        replay_delta_q[1] <= replay_delta_q[0];
        replay_slot_q[1]  <= replay_slot_q[0];
      end
    end else if (issue_live && cand_from_replay) begin
      replay_key_q[0]   <= replay_key_q[1];
      replay_home_q[0]  <= replay_home_q[1];
      replay_index_q[0] <= replay_index_q[1];
      replay_delta_q[0] <= replay_delta_q[1];
      replay_slot_q[0]  <= replay_slot_q[1];
    end
  end

  // ==========================================================================
  // Accumulate stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid_q <= 1'b0;
    end else begin
      acc_valid_q <= res_final;
    end
  end

  always_ff @(posedge clk) begin
    if (res_final) begin
      acc_drop_q        <= res_drop;
      acc_alloc_q       <= res_alloc;
      acc_key_q         <= res_key_q;
      acc_slot_q        <= res_final_slot;
      acc_use_prev_q    <= use_prev;
      acc_operand_q     <= operand;
      acc_operand_sat_q <= operand_sat;
      acc_delta_q       <= res_delta_q;
    end
  end

  // Bin data word
  //   [15:0]    count      [151:112] m_xx      [271:232] m_yy
  //   [47:16]   sum_x      [191:152] m_xy      [311:272] m_yz
  //   [79:48]   sum_y      [231:192] m_xz      [351:312] m_zz
  //   [111:80]  sum_z      [383:352] zero
  // The key word holds the key in [29:0] and the valid bit in [30].

  // Forwarding loop: the sum written last cycle feeds the next update of
  // the same bin, so only this mux and the adders sit between the flops.
  assign acc_op     = acc_use_prev_q ? wr_sum_q : acc_operand_q;
  assign acc_op_sat = acc_use_prev_q ? wr_sat_q : acc_operand_sat_q;

  assign acc_total[15:0] = acc_op[15:0] + 16'd1;

  for (genvar i = 0; i < 3; i++) begin : g_sum
    assign acc_total[16+32*i +: 32] = acc_op[16+32*i +: 32] + {21'd0, acc_delta_q[11*i +: 11]};
  end

  for (genvar j = 0; j < 6; j++) begin : g_moment
    assign acc_total[112+40*j +: 40] = acc_op[112+40*j +: 40] + {18'd0, acc_delta_q[33+22*j +: 22]};
  end

  assign acc_result     = acc_op_sat ? acc_op : acc_total;
  assign acc_result_sat = acc_op_sat | (acc_op[15:0] == 16'hFFFE);

  // ==========================================================================
  // Write stage and history
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q      <= 1'b0;
      wr_write_q      <= 1'b0;
      hist_valid_q[0] <= 1'b0;
      hist_valid_q[1] <= 1'b0;
    end else begin
      wr_valid_q      <= acc_valid_q;
      wr_write_q      <= acc_valid_q & ~acc_drop_q;
      hist_valid_q[0] <= wr_valid_q;
      hist_valid_q[1] <= hist_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid_q) begin
      wr_drop_q  <= acc_drop_q;
      wr_alloc_q <= acc_alloc_q;
      wr_key_q   <= acc_key_q;
      wr_slot_q  <= acc_slot_q;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid_q && !acc_drop_q) begin
      wr_sum_q <= acc_result;
      wr_sat_q <= acc_result_sat;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid_q) begin
      hist_drop_q[0] <= wr_drop_q;
      hist_key_q[0]  <= wr_key_q;
      hist_slot_q[0] <= wr_slot_q;
    end
    if (wr_write_q) begin
      hist_sum_q[0] <= wr_sum_q;
      hist_sat_q[0] <= wr_sat_q;
    end
    if (hist_valid_q[0]) begin
      hist_drop_q[1] <= hist_drop_q[0];
      hist_key_q[1]  <= hist_key_q[0];
      hist_slot_q[1] <= hist_slot_q[0];
    end
    if (hist_valid_q[0] && !hist_drop_q[0]) begin
      hist_sum_q[1] <= hist_sum_q[0];
      hist_sat_q[1] <= hist_sat_q[0];
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_drop_q <= 1'b0;
      sat_hit_q   <= 1'b0;
    end else begin
      full_drop_q <= acc_valid_q & acc_drop_q;
      sat_hit_q   <= acc_valid_q & ~acc_drop_q & acc_op_sat;
    end
  end

  assign full_drop = full_drop_q;
  assign sat_hit   = sat_hit_q;
  assign idle      = ~clear_active_q & ~prb_valid_q & ~res_valid_q & ~acc_valid_q & ~wr_valid_q &
                     (replay_count_q == 2'd0);

endmodule
