// ============================================================================
// ndt_collect.sv
// Drain receivers, partition arbiter and bin assembly
// ============================================================================

module ndt_collect
  import ndt_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       shift,

  input  logic [3:0]       drn_valid,
  input  logic [3:0][63:0] drn_data,
  input  logic [3:0]       drn_last,
  output logic [3:0]       drn_credit,

  output logic             fin_valid,
  input  logic             fin_ready,
  output logic             fin_end,
  output logic [29:0]      fin_key,
  output logic [15:0]      fin_count,
  output logic [31:0]      fin_sum_x,
  output logic [31:0]      fin_sum_y,
  output logic [31:0]      fin_sum_z,
  output logic [39:0]      fin_m_xx,
  output logic [39:0]      fin_m_xy,
  output logic [39:0]      fin_m_xz,
  output logic [39:0]      fin_m_yy,
  output logic [39:0]      fin_m_yz,
  output logic [39:0]      fin_m_zz,
  output logic [3:0]       fin_shift,

  output logic             drained
);

  localparam int PTR_WIDTH = $clog2(DRN_CREDITS);

  logic [3:0]                in_valid;
  logic [3:0][64:0]          in_beat;

  logic [64:0]               fifo_data [4][DRN_CREDITS];
  logic [3:0][PTR_WIDTH-1:0] write_ptr;
  logic [3:0][PTR_WIDTH-1:0] read_ptr;
  logic [3:0][PTR_WIDTH:0]   fill;
  logic [3:0][64:0]          head;
  logic [3:0]                pop;

  logic [1:0]                turn;
  logic [2:0]                beat;
  logic [319:0]              partial;
  logic [64:0]               current;
  logic                      current_valid;
  logic                      current_end;
  logic                      completes;
  logic                      slot_free;
  logic                      take;
  logic [383:0]              bin;
  logic                      unused_pad;

  // Boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 4'b0000;
    end else begin
      in_valid <= drn_valid;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_boundary
    always_ff @(posedge clk) begin
      if (drn_valid[p]) begin
        in_beat[p] <= {drn_last[p], drn_data[p]};
      end
    end
  end

  // Receive FIFOs, one credit per entry
  for (genvar p = 0; p < 4; p++) begin : g_fifo
    always_ff @(posedge clk) begin
      if (in_valid[p]) begin
        fifo_data[p][write_ptr[p]] <= in_beat[p];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[p]  <= '0;
        read_ptr[p]   <= '0;
        fill[p]       <= '0;
        drn_credit[p] <= 1'b0;
      end else begin
        if (in_valid[p]) begin
          write_ptr[p] <= write_ptr[p] + 1'b1;
        end
        if (pop[p]) begin
          read_ptr[p] <= read_ptr[p] + 1'b1;
        end
        fill[p]       <= fill[p] + (PTR_WIDTH+1)'(in_valid[p]) - (PTR_WIDTH+1)'(pop[p]);
        drn_credit[p] <= pop[p];
      end
    end

    assign head[p] = fifo_data[p][read_ptr[p]];
  end

  // Partition in turn
  assign current       = head[turn];
  assign current_valid = (fill[turn] != '0);
  assign current_end   = current[64];
  assign completes     = (beat == 3'd5) | (current_end & (turn == 2'd3));
  assign slot_free     = ~fin_valid;
  assign take          = current_valid & (~completes | slot_free);

  always_comb begin
    pop = 4'b0000;
    pop[turn] = take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn    <= 2'd0;
      beat    <= 3'd0;
      drained <= 1'b0;
    end else begin
      drained <= 1'b0;
      if (take) begin
        if (current_end) begin
          turn    <= turn + 2'd1;
          beat    <= 3'd0;
          drained <= (turn == 2'd3);
        end else if (beat == 3'd5) begin
          beat <= 3'd0;
        end else begin
          beat <= beat + 3'd1;
        end
      end
    end
  end

  // Bin assembly
  always_ff @(posedge clk) begin
    if (take & ~current_end & (beat != 3'd5)) begin
      partial <= {current[63:0], partial[319:64]};
    end
  end

  assign bin        = {current[63:0], partial};
  assign unused_pad = ^bin[31:30];

  // Hand-off to the finalize unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
    end else if (take & completes) begin
      fin_valid <= 1'b1;
    end else if (fin_ready) begin
      fin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take & completes) begin
      fin_end   <= current_end;
      fin_shift <= shift;
      if (current_end) begin
        fin_key   <= '0;
        fin_count <= '0;
        fin_sum_x <= '0;
        fin_sum_y <= '0;
        fin_sum_z <= '0;
        fin_m_xx  <= '0;
        fin_m_xy  <= '0;
        fin_m_xz  <= '0;
        fin_m_yy  <= '0;
        fin_m_yz  <= '0;
        fin_m_zz  <= '0;
      end else begin
        fin_key   <= bin[29:0];
        fin_count <= bin[47:32];
        fin_sum_x <= bin[79:48];
        fin_sum_y <= bin[111:80];
        fin_sum_z <= bin[143:112];
        fin_m_xx  <= bin[183:144];
        fin_m_xy  <= bin[223:184];
        fin_m_xz  <= bin[263:224];
        fin_m_yy  <= bin[303:264];
        fin_m_yz  <= bin[343:304];
        fin_m_zz  <= bin[383:344];
      end
    end
  end

endmodule
