// Burst loader

module loader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,

  input  logic [31:0]       s_burst_tdata,
  input  logic              s_burst_tvalid,
  input  logic              s_burst_tlast,
  output logic              s_burst_tready,

  output logic [1:0]        bank_write,
  output logic [8:0]        bank_address,
  output logic [31:0]       bank_write_data,

  output logic [1:0]        bank_full,
  input  logic [1:0]        bank_release,
  output logic [1:0][2:0]   bank_channel,
  output logic [1:0][1:0]   bank_modulation,
  output logic [1:0][9:0]   bank_length,
  output logic [1:0][127:0] bank_taps,

  output logic              burst_accepted,
  output logic              burst_dropped
);

  typedef enum logic [1:0] {
    HEADER,
    TAPS,
    SYMBOLS,
    DISCARD
  } load_state_t;

  load_state_t state;
  load_state_t state_next;
  logic        bank_select;
  logic [1:0]  tap_index;
  logic [8:0]  symbol_index;
  logic [8:0]  last_index;
  logic        in_burst;
  logic        header_ready;
  logic        beat;
  logic        length_good;
  logic        header_good;
  logic        accept;
  logic        drop;
  logic [1:0]  bank_full_next;

  // Hold tready low through reset and raise it in the first cycle after,
  // when both banks are free
  assign beat = s_burst_tvalid & s_burst_tready;
  assign s_burst_tready = rst_n & (in_burst | (header_ready & enable));

  // Check header word 0
  // Test the length range 1 to 512 as two flat reductions. The plain compare
  // becomes a serial chain behind the late burst port.
  assign length_good = s_burst_tdata[25] ? s_burst_tdata[24:16] == 9'd0 : s_burst_tdata[24:16] != 9'd0;
  assign header_good = s_burst_tdata[31:28] == 4'hB
                     && s_burst_tdata[27:26] == 2'b00
                     && length_good
                     && s_burst_tdata[15:10] == 6'd0
                     && s_burst_tdata[7:3] == 5'd0;

  // Follow the framing
  always_comb begin
    state_next = state;
    accept = 1'b0;
    drop = 1'b0;
    if (beat) begin
      case (state)
        HEADER: begin
          if (s_burst_tlast) begin
            drop = 1'b1;
          end else if (header_good) begin
            state_next = TAPS;
          end else begin
            drop = 1'b1;
            state_next = DISCARD;
          end
        end
        TAPS: begin
          if (s_burst_tlast) begin
            drop = 1'b1;
            state_next = HEADER;
          end else if (tap_index == 2'd3) begin
            state_next = SYMBOLS;
          end
        end
        SYMBOLS: begin
          if (s_burst_tlast) begin
            accept = symbol_index == last_index;
            drop = symbol_index != last_index;
            state_next = HEADER;
          end else if (symbol_index == last_index) begin
            drop = 1'b1;
            state_next = DISCARD;
          end
        end
        DISCARD: begin
          if (s_burst_tlast) begin
            state_next = HEADER;
          end
        end
      endcase
    end
  end

  always_comb begin
    bank_full_next = bank_full & ~bank_release;
    if (accept) begin
      bank_full_next[bank_select] = 1'b1;
    end
  end

  // Keep the state and the bank flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      bank_select <= 1'b0;
      bank_full <= 2'b00;
      in_burst <= 1'b0;
      header_ready <= 1'b1;
      tap_index <= 2'd0;
      symbol_index <= 9'd0;
      bank_write <= 2'b00;
      burst_accepted <= 1'b0;
      burst_dropped <= 1'b0;
    end else begin
      state <= state_next;
      bank_full <= bank_full_next;
      if (accept) begin
        bank_select <= ~bank_select;
      end
      in_burst <= state_next != HEADER;
      header_ready <= state_next == HEADER && !bank_full_next[accept ? ~bank_select : bank_select];
      if (state != TAPS) begin
        tap_index <= 2'd0;
      end else if (beat) begin
        tap_index <= tap_index + 2'd1;
      end
      if (state != SYMBOLS) begin
        symbol_index <= 9'd0;
      end else if (beat) begin
        symbol_index <= symbol_index + 9'd1;
      end
      bank_write <= 2'b00;
      if (beat && state == SYMBOLS) begin
        bank_write[bank_select] <= 1'b1;
      end
      burst_accepted <= accept;
      burst_dropped <= drop;
    end
  end

  // Register the symbol write
  always_ff @(posedge clk) begin
    if (beat) begin
      bank_address <= symbol_index;
      bank_write_data <= s_burst_tdata;
    end
  end

  // Fill the header register set of the bank
  always_ff @(posedge clk) begin
    if (beat && state == HEADER) begin
      last_index <= s_burst_tdata[24:16] - 9'd1;
      bank_channel[bank_select] <= s_burst_tdata[2:0];
      bank_modulation[bank_select] <= s_burst_tdata[9:8];
      bank_length[bank_select] <= s_burst_tdata[25:16];
    end

    // Write each tap slot at a constant offset. Yosys writes a variable part-select here
    // as a select with a negative base, which Verilator simulates wrongly.
    for (int k = 0; k < 4; k++) begin
      if (beat && state == TAPS && tap_index == 2'(k)) begin
        bank_taps[bank_select][32*k +: 32] <= s_burst_tdata;
      end
    end
  end

endmodule
