// ============================================================================
// ndt_drain.sv
// Frame-end bin scan, clear and drain beats
// ============================================================================

module ndt_drain
  import ndt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  output logic                 done,

  output logic [NUM_BANKS-1:0] bank_read,
  output logic [NUM_BANKS-1:0] bank_clear,
  output logic [7:0]           slot,
  input  logic [31:0]          bin_key  [NUM_BANKS],
  input  logic [383:0]         bin_data [NUM_BANKS],

  output logic                 beat_valid,
  output logic [63:0]          beat_data,
  output logic                 beat_last,
  input  logic                 credit_return
);

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_READ,
    DRAIN_WAIT,
    DRAIN_CHECK,
    DRAIN_SEND,
    DRAIN_END
  } drain_state_t;

  localparam logic [2:0] LAST_BANK = 3'(NUM_BANKS - 1);

  drain_state_t state_q;
  logic [7:0]   slot_q;
  logic [2:0]   bank_q;
  logic [2:0]   beat_q;
  logic [3:0]   credit_q;
  logic [2:0]   next_bank;

  logic [NUM_BANKS-1:0] read_q;
  logic [NUM_BANKS-1:0] clear_q;
  logic [NUM_BANKS-1:0] this_select;
  logic [NUM_BANKS-1:0] next_select;

  logic [30:0]  key_word;
  logic [351:0] data_word;
  logic [29:0]  image_key_q;
  logic [351:0] image_data_q;
  logic [383:0] image;
  logic [63:0]  image_beat;
  logic         eligible;
  logic         has_credit;
  logic         last_bin;

  // Selected bank
  always_comb begin
    key_word  = bin_key[0][30:0];
    data_word = bin_data[0][351:0];
    for (int b = 1; b < NUM_BANKS; b++) begin
      if (bank_q == b[2:0]) begin
        key_word  = bin_key[b][30:0];
        data_word = bin_data[b][351:0];
      end
    end
  end

  assign eligible = key_word[30] & (data_word[15:0] >= 16'(MIN_POINTS));
  assign last_bin = (slot_q == 8'd255) & (bank_q == LAST_BANK);

  // Bin image
  // The selected bin is registered in the check cycle, before the beats
  // leave, because the banks lie too far from the drain pins for the bank
  // and beat selects to share one cycle.
  always_ff @(posedge clk) begin
    if (state_q == DRAIN_CHECK) begin
      image_key_q  <= key_word[29:0];
      image_data_q <= data_word;
    end
  end

  assign image = {image_data_q, 2'b00, image_key_q};

  always_comb begin
    case (beat_q)
      3'd0:    image_beat = image[63:0];
      3'd1:    image_beat = image[127:64];
      3'd2:    image_beat = image[191:128];
      3'd3:    image_beat = image[255:192];
      3'd4:    image_beat = image[319:256];
      default: image_beat = image[383:320];
    endcase
  end

  // Drain credits
  assign has_credit = (credit_q != 4'd0);
  assign beat_valid = has_credit & ((state_q == DRAIN_SEND) | (state_q == DRAIN_END));
  assign beat_last  = (state_q == DRAIN_END);
  assign beat_data  = (state_q == DRAIN_END) ? 64'd0 : image_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 4'(DRN_CREDITS);
    end else if (credit_return && !beat_valid) begin
      credit_q <= credit_q + 4'd1;
    end else if (beat_valid && !credit_return) begin
      credit_q <= credit_q - 4'd1;
    end
  end

  // Bank access
  // The read and clear strobes reach every bank, so they come straight from
  // flops set one state ahead.
  assign next_bank = (bank_q == LAST_BANK) ? 3'd0 : bank_q + 3'd1;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_access
    assign this_select[b] = (bank_q == b[2:0]);
    assign next_select[b] = (next_bank == b[2:0]);
  end

  assign bank_read  = read_q;
  assign bank_clear = clear_q;
  assign slot       = slot_q;

  // Scan sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= DRAIN_IDLE;
      slot_q  <= 8'd0;
      bank_q  <= 3'd0;
      beat_q  <= 3'd0;
      read_q  <= '0;
      clear_q <= '0;
    end else begin
      read_q  <= '0;
      clear_q <= '0;
      case (state_q)
        DRAIN_IDLE: begin
          if (start) begin
            state_q <= DRAIN_READ;
            slot_q  <= 8'd0;
            bank_q  <= 3'd0;
            read_q  <= NUM_BANKS'(1);
          end
        end
        DRAIN_READ: begin
          state_q <= DRAIN_WAIT;
        end
        DRAIN_WAIT: begin
          state_q <= DRAIN_CHECK;
          clear_q <= this_select;
        end
        DRAIN_CHECK: begin
          beat_q <= 3'd0;
          if (eligible) begin
            state_q <= DRAIN_SEND;
          end else if (last_bin) begin
            state_q <= DRAIN_END;
          end else begin
            state_q <= DRAIN_READ;
            bank_q  <= next_bank;
            slot_q  <= (bank_q == LAST_BANK) ? slot_q + 8'd1 : slot_q;
            read_q  <= next_select;
          end
        end
        DRAIN_SEND: begin
          if (has_credit) begin
            beat_q <= beat_q + 3'd1;
            if (beat_q == 3'd5) begin
              if (last_bin) begin
                state_q <= DRAIN_END;
              end else begin
                state_q <= DRAIN_READ;
                bank_q  <= next_bank;
                slot_q  <= (bank_q == LAST_BANK) ? slot_q + 8'd1 : slot_q;
                read_q  <= next_select;
              end
            end
          end
        end
        DRAIN_END: begin
          if (has_credit) begin
            state_q <= DRAIN_IDLE;
          end
        end
        default: begin
          state_q <= DRAIN_IDLE;
        end
      endcase
    end
  end

  assign done = (state_q == DRAIN_END) & has_credit;

endmodule
