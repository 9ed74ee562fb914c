// Symbol remodulator

module remodulator #(
  parameter int MULTIPLIERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         test_enable,
  input  logic         start,
  input  logic [127:0] taps,
  input  logic [2:0]   modulation,
  input  logic         symbol_valid,
  input  logic [31:0]  symbol_word,
  output logic         rhat_valid,
  output logic [31:0]  rhat,
  output logic [23:0]  received
);

  import booth::*;

  // The six Booth rows of a tap product part carry inverted sign bits, which this constant takes back
  localparam logic [22:0] PRODUCT_CONSTANT = 23'(-2 * 65536 * (1 + 4 + 16));

  // The seven rows of the scaling product carry inverted sign bits too. The rounding constant 2^13 is added to the
  // scaled sum, which gives S x acc + 2^13 exactly.
  localparam logic [35:0] SCALE_CONSTANT = 36'(64'd8192 - (64'd5461 << 23));

  // Keep the width of each partial sum of the transposed form
  function automatic int state_width(input int tap);
    return tap < 2 ? 23 : 24 - tap;
  endfunction

  // Map a level index to its odd level
  // A level is 2k - (M - 1) with M even, so its lowest bit is always one and only the upper four bits are kept.
  function automatic logic [3:0] level(input logic [2:0] code, input logic [3:0] index);
    logic [4:0] value;

    case (code)
      3'd0:    value = 5'({index[0],   1'b0}) - 5'd1;
      3'd1:    value = 5'({index[1:0], 1'b0}) - 5'd3;
      3'd2:    value = 5'({index[2:0], 1'b0}) - 5'd7;
      default: value = 5'({index[3:0], 1'b0}) - 5'd15;
    endcase
    return value[4:1];
  endfunction

  function automatic logic [2:0][2:0] level_digits(input logic [3:0] upper);
    logic [6:0] bits;

    bits = {upper[3], upper, 2'b10};
    for (int k = 0; k < 3; k++)
      level_digits[k] = booth_digit(bits[2*k +: 3]);
  endfunction

  function automatic logic [2:0][2:0] negate_level(input logic [2:0][2:0] digits);
    for (int k = 0; k < 3; k++)
      negate_level[k] = negate_digit(digits[k]);
  endfunction

  // Rows of one part of a tap product plus a partial sum, a * x + b * y + addend, modulo 2^23
  function automatic logic [7:0][22:0] product_rows(input logic [15:0] a, input logic [2:0][2:0] x,
                                                    input logic [15:0] b, input logic [2:0][2:0] y,
                                                    input logic [22:0] addend);
    logic [7:0][22:0] rows;

    for (int k = 0; k < 3; k++) begin
      rows[k]     = 23'(booth_row(a, x[k])) << (2 * k);
      rows[k + 3] = 23'(booth_row(b, y[k])) << (2 * k);
    end

    // Place each digit's increment below the next row
    for (int k = 1; k < 3; k++) begin
      rows[k][2*k-2]     = x[k-1][2];
      rows[k + 3][2*k-2] = y[k-1][2];
    end

    // Add the two last increments into the constant row as a half adder
    rows[6] = PRODUCT_CONSTANT;
    rows[6][5] = x[2][2] & y[2][2];
    rows[6][4] = x[2][2] ^ y[2][2];
    rows[7] = addend;
    return rows;
  endfunction

  // Booth digits of the burst's scale
  function automatic logic [6:0][2:0] scale_digits(input logic [1:0] code);
    logic [13:0] scale;
    logic [14:0] bits;

    case (code)
      2'd0:    scale = 14'd5793;
      2'd1:    scale = 14'd2591;
      2'd2:    scale = 14'd1264;
      default: scale = 14'd628;
    endcase
    bits = {scale, 1'b0};
    for (int k = 0; k < 7; k++)
      scale_digits[k] = booth_digit(bits[2*k +: 3]);
  endfunction

  function automatic logic [23:0] scale_row(input logic [22:0] value, input logic [2:0] digit);
    logic [23:0] magnitude;
    logic [23:0] product;

    magnitude = digit[0] ? {value[22], value} : digit[1] ? {value, 1'b0} : 24'd0;
    product = magnitude ^ {24{digit[2]}};
    return {~product[23], product[22:0]};
  endfunction

  // Rows of S x value + 2^13, modulo 2^36
  function automatic logic [7:0][35:0] scale_rows(input logic [22:0] value, input logic [6:0][2:0] digits);
    logic [7:0][35:0] rows;

    for (int k = 0; k < 7; k++)
      rows[k] = 36'(scale_row(value, digits[k])) << (2 * k);
    for (int k = 1; k < 7; k++)
      rows[k][2*k-2] = digits[k-1][2];

    // The last increment falls on bit 12 of the constant row, which is clear
    rows[7] = SCALE_CONSTANT;
    rows[7][12] = digits[6][2];
    return rows;
  endfunction

  function automatic logic [15:0] saturate(input logic [21:0] value);
    if ($signed(value) > 22'sd32767)
      return 16'h7FFF;
    if ($signed(value) < -22'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  logic gated_clk;
  logic start_pending;
  logic loaded;
  logic second;
  logic third;

  // Gate the clock on stall and idle
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall & (start | symbol_valid | loaded | second | third | rhat_valid)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Track the symbol through the pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      loaded        <= 1'b0;
      second        <= 1'b0;
      third         <= 1'b0;
      rhat_valid    <= 1'b0;
    end else begin
      start_pending <= (start_pending | start) & ~symbol_valid;
      loaded        <= symbol_valid;
      second        <= loaded;
      third         <= second;
      rhat_valid    <= third;
    end
  end

  // Load the decided levels that every tap unit takes
  logic [3:0]  level_i;
  logic [3:0]  level_q;
  logic [1:0]  symbol_code;
  logic [23:0] symbol_received;
  logic        symbol_first;

  always_ff @(posedge gated_clk) begin
    if (symbol_valid) begin
      level_i         <= level(modulation, symbol_word[27:24]);
      level_q         <= level(modulation, symbol_word[31:28]);
      symbol_code     <= modulation[2] ? 2'd3 : modulation[1:0];
      symbol_received <= symbol_word[23:0];
      symbol_first    <= start_pending | start;
    end
  end

  logic [2:0][2:0] digits_i;
  logic [2:0][2:0] digits_q;

  assign digits_i = level_digits(level_i);
  assign digits_q = level_digits(level_q);

  // Partial sums of the transposed form, state[0] being the whole sum
  logic [22:0] state_i [4];
  logic [22:0] state_q [4];
  logic [22:0] mac_i [MULTIPLIERS];
  logic [22:0] mac_q [MULTIPLIERS];

  // Share the tap units over the two cycles of a symbol
  // Each unit takes tap j in the cycle after the load and tap j + MULTIPLIERS in the next, and adds the partial sum
  // of the tap after it, so every partial sum is read before it is written.
  for (genvar j = 0; j < MULTIPLIERS; j++) begin : g_multiplier
    localparam bit SHARED = MULTIPLIERS + j < 4;

    logic [31:0]      tap;
    logic [22:0]      addend_i;
    logic [22:0]      addend_q;
    logic [7:0][22:0] i_rows;
    logic [7:0][22:0] q_rows;
    logic [22:0]      i_sum;
    logic [22:0]      i_carry;
    logic [22:0]      q_sum;
    logic [22:0]      q_carry;

    if (SHARED) begin : g_shared
      always_ff @(posedge gated_clk) begin
        if (symbol_valid)
          tap <= taps[32 * j +: 32];
        else if (loaded)
          tap <= taps[32 * (MULTIPLIERS + j) +: 32];
      end
    end else begin : g_single
      always_ff @(posedge gated_clk) begin
        if (symbol_valid)
          tap <= taps[32 * j +: 32];
      end
    end

    // Select the partial sum to add, none under a burst's first symbol
    always_comb begin
      addend_i = 23'd0;
      addend_q = 23'd0;
      if (!symbol_first) begin
        if (SHARED && second && MULTIPLIERS + j < 3) begin
          addend_i = state_i[(MULTIPLIERS + j + 1) % 4];
          addend_q = state_q[(MULTIPLIERS + j + 1) % 4];
        end else if (!(SHARED && second) && j < 3) begin
          addend_i = state_i[(j + 1) % 4];
          addend_q = state_q[(j + 1) % 4];
        end
      end
    end

    assign i_rows = product_rows(tap[15:0], digits_i, tap[31:16], negate_level(digits_q), addend_i);
    assign q_rows = product_rows(tap[15:0], digits_q, tap[31:16], digits_i, addend_q);

    tracker_compressor #(
      .ROWS  (8),
      .WIDTH (23)
    ) u_i_tree (
      .rows  (i_rows),
      .sum   (i_sum),
      .carry (i_carry)
    );

    tracker_compressor #(
      .ROWS  (8),
      .WIDTH (23)
    ) u_q_tree (
      .rows  (q_rows),
      .sum   (q_sum),
      .carry (q_carry)
    );

    assign mac_i[j] = i_sum + i_carry;
    assign mac_q[j] = q_sum + q_carry;
  end

  // Write each partial sum in its tap's cycle
  // Every partial sum fits its width, so the sign extension of the kept bits gives it back exactly.
  for (genvar m = 0; m < 4; m++) begin : g_state
    localparam int UNIT  = m % MULTIPLIERS;
    localparam int WIDTH = state_width(m);

    logic [WIDTH-1:0] kept_i;
    logic [WIDTH-1:0] kept_q;

    always_ff @(posedge gated_clk) begin
      if (m < MULTIPLIERS ? loaded : second) begin
        kept_i <= mac_i[UNIT][WIDTH-1:0];
        kept_q <= mac_q[UNIT][WIDTH-1:0];
      end
    end

    assign state_i[m] = 23'($signed(kept_i));
    assign state_q[m] = 23'($signed(kept_q));
  end

  // Carry the modulation with the sum
  // The next burst's first symbol may load while this one's Q part is still to be scaled.
  logic [1:0] scale_code;

  always_ff @(posedge gated_clk) begin
    if (loaded)
      scale_code <= symbol_code;
  end

  // Scale the sum by S, I in the second cycle and Q in the third, and round
  logic [22:0]      scale_value;
  logic [7:0][35:0] scale_product_rows;
  logic [35:0]      scale_sum;
  logic [35:0]      scale_carry;
  logic [35:0]      scaled;

  assign scale_value = third ? state_q[0] : state_i[0];
  assign scale_product_rows = scale_rows(scale_value, scale_digits(scale_code));

  tracker_compressor #(
    .ROWS  (8),
    .WIDTH (36)
  ) u_scale_tree (
    .rows  (scale_product_rows),
    .sum   (scale_sum),
    .carry (scale_carry)
  );

  assign scaled = scale_sum + scale_carry;

  always_ff @(posedge gated_clk) begin
    if (second) begin
      rhat[15:0] <= saturate(scaled[35:14]);
      received   <= symbol_received;
    end
    if (third)
      rhat[31:16] <= saturate(scaled[35:14]);
  end

endmodule
