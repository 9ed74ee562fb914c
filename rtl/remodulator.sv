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

  localparam logic [32:0] PRODUCT_CONSTANT = 33'd0 - 33'd2 * 33'd1431633920;

  // Take the taps that do not fit the first multiply cycle in the second
  localparam int TAP2_PHASE = 2 / MULTIPLIERS;
  localparam int TAP3_PHASE = 3 / MULTIPLIERS;

  // Map a level index to its scaled value
  function automatic logic [14:0] level(input logic [2:0] code, input logic [3:0] index);
    case (code)
      3'd0:    return ($signed({13'd0, index[0],   1'b0}) - 15'sd1)  * 15'sd5793;
      3'd1:    return ($signed({12'd0, index[1:0], 1'b0}) - 15'sd3)  * 15'sd2591;
      3'd2:    return ($signed({11'd0, index[2:0], 1'b0}) - 15'sd7)  * 15'sd1264;
      default: return ($signed({10'd0, index[3:0], 1'b0}) - 15'sd15) * 15'sd628;
    endcase
  endfunction

  function automatic logic [7:0][2:0] booth_digits(input logic [14:0] value);
    logic [16:0] bits;

    bits = {value[14], value, 1'b0};
    for (int k = 0; k < 8; k++)
      booth_digits[k] = booth_digit(bits[2*k +: 3]);
  endfunction

  // Rows of one part of a complex product, a * x + b * y, with the inverted sign bits taken back
  // by the constant row. The rows add up to the exact product modulo 2^33.
  function automatic logic [16:0][32:0] product_rows(input logic [15:0] a, input logic [7:0][2:0] x,
                                                     input logic [15:0] b, input logic [7:0][2:0] y);
    logic [16:0][32:0] rows;

    for (int k = 0; k < 8; k++) begin
      rows[k]     = 33'(booth_row(a, x[k])) << (2 * k);
      rows[k + 8] = 33'(booth_row(b, y[k])) << (2 * k);
    end

    // Place each digit's increment below the next row
    for (int k = 1; k < 8; k++) begin
      rows[k][2*k-2]     = x[k-1][2];
      rows[k + 8][2*k-2] = y[k-1][2];
    end

    // Add the two last increments into the constant row as a half adder
    rows[16] = PRODUCT_CONSTANT;
    rows[16][15] = x[7][2] & y[7][2];
    rows[16][14] = x[7][2] ^ y[7][2];
    return rows;
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if ($signed(value) > 19'sd32767)
      return 16'h7FFF;
    if ($signed(value) < -19'sd32768)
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
      rhat_valid    <= 1'b0;
    end else begin
      start_pending <= (start_pending | start) & ~symbol_valid;
      loaded        <= symbol_valid;
      second        <= loaded;
      rhat_valid    <= second;
    end
  end

  // Load the Booth-encoded symbol that every tap multiplier takes
  logic [7:0][2:0] symbol_i;
  logic [7:0][2:0] symbol_q;
  logic     [23:0] symbol_received;
  logic            symbol_first;

  always_ff @(posedge gated_clk) begin
    if (symbol_valid) begin
      symbol_i        <= booth_digits(level(modulation, symbol_word[27:24]));
      symbol_q        <= booth_digits(level(modulation, symbol_word[31:28]));
      symbol_received <= symbol_word[23:0];
      symbol_first    <= start_pending | start;
    end
  end

  // Share the multipliers over the two cycles of a symbol, with each tap
  // loaded one cycle ahead of its multiply
  logic [32:0] product_i_sum   [MULTIPLIERS];
  logic [32:0] product_i_carry [MULTIPLIERS];
  logic [32:0] product_q_sum   [MULTIPLIERS];
  logic [32:0] product_q_carry [MULTIPLIERS];

  for (genvar j = 0; j < MULTIPLIERS; j++) begin : g_multiplier
    logic [31:0]       tap;
    logic [16:0][32:0] i_rows;
    logic [16:0][32:0] q_rows;
    logic [32:0]       i_sum;
    logic [32:0]       i_carry;
    logic [32:0]       q_sum;
    logic [32:0]       q_carry;

    if (MULTIPLIERS + j < 4) begin : g_shared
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

    assign i_rows = product_rows(tap[15:0], symbol_i, tap[31:16], negate_digits(symbol_q));
    assign q_rows = product_rows(tap[15:0], symbol_q, tap[31:16], symbol_i);

    // Reduce to carry-save form, added up in the accumulate cycle
    tracker_compressor #(
      .ROWS  (17),
      .WIDTH (33)
    ) u_i_tree (
      .rows  (i_rows),
      .sum   (i_sum),
      .carry (i_carry)
    );

    tracker_compressor #(
      .ROWS  (17),
      .WIDTH (33)
    ) u_q_tree (
      .rows  (q_rows),
      .sum   (q_sum),
      .carry (q_carry)
    );

    always_ff @(posedge gated_clk) begin
      product_i_sum[j]   <= i_sum;
      product_i_carry[j] <= i_carry;
      product_q_sum[j]   <= q_sum;
      product_q_carry[j] <= q_carry;
    end
  end

  // Keep the late phase's first flag once the next symbol loads
  logic first_late;

  if (MULTIPLIERS < 4) begin : g_late
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n)
        third <= 1'b0;
      else
        third <= second;
    end

    always_ff @(posedge gated_clk) begin
      if (second)
        first_late <= symbol_first;
    end
  end else begin : g_early
    assign third      = 1'b0;
    assign first_late = 1'b0;
  end

  logic [1:0] accumulate;
  logic [1:0] accumulate_first;

  assign accumulate       = {third, second};
  assign accumulate_first = {first_late, symbol_first};

  // Accumulate the transposed filter, from zero under a burst's first symbol
  logic signed [31:0] state1_i;
  logic signed [31:0] state1_q;
  logic signed [31:0] state2_i;
  logic signed [31:0] state2_q;
  logic signed [30:0] state3_i;
  logic signed [30:0] state3_q;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  assign sum_i = product_i_sum[0] + product_i_carry[0] + (symbol_first ? 33'sd0 : 33'(state1_i)) + 33'sd8192;
  assign sum_q = product_q_sum[0] + product_q_carry[0] + (symbol_first ? 33'sd0 : 33'(state1_q)) + 33'sd8192;

  always_ff @(posedge gated_clk) begin
    if (accumulate[0]) begin
      rhat     <= {saturate(19'(sum_q >>> 14)), saturate(19'(sum_i >>> 14))};
      received <= symbol_received;
      state1_i <= 32'(product_i_sum[1] + product_i_carry[1]) + (symbol_first ? 32'sd0 : state2_i);
      state1_q <= 32'(product_q_sum[1] + product_q_carry[1]) + (symbol_first ? 32'sd0 : state2_q);
    end
    if (accumulate[TAP2_PHASE]) begin
      state2_i <= 32'(product_i_sum[2 % MULTIPLIERS] + product_i_carry[2 % MULTIPLIERS])
                + (accumulate_first[TAP2_PHASE] ? 32'sd0 : 32'(state3_i));
      state2_q <= 32'(product_q_sum[2 % MULTIPLIERS] + product_q_carry[2 % MULTIPLIERS])
                + (accumulate_first[TAP2_PHASE] ? 32'sd0 : 32'(state3_q));
    end
    if (accumulate[TAP3_PHASE]) begin
      state3_i <= 31'(product_i_sum[3 % MULTIPLIERS] + product_i_carry[3 % MULTIPLIERS]);
      state3_q <= 31'(product_q_sum[3 % MULTIPLIERS] + product_q_carry[3 % MULTIPLIERS]);
    end
  end

endmodule
