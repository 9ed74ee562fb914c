// Gain and phase tracker

module tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        test_enable,
  input  logic        start,
  input  logic [3:0]  step,
  input  logic        sample_valid,
  input  logic [31:0] rhat,
  input  logic [23:0] received,
  output logic        error_valid,
  output logic [31:0] error,
  output logic [31:0] gain
);

  import booth::*;

  // Take back the inverted sign bits of the Booth rows, and add the rounding term 2^13 - 1 for the error
  localparam logic [32:0] ERROR_CONSTANT = 33'd8191 - 33'd2863267840 - 33'd536870912;
  localparam logic [31:0] GAIN_CONSTANT  = 32'd0 - 32'd2 * (32'd65536 + 32'd262144 + 32'd1048576);

  function automatic logic [15:0] saturate_candidate(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111)
      return value[15:0];
    return value[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Shift right and saturate, with the overflow found from the top bits
  // beside the shifter rather than by a compare behind it
  function automatic logic [15:0] saturate_shifted(input logic [31:0] value, input logic [3:0] shift);
    logic [15:0] shifted;
    logic [15:0] same;

    shifted = 16'($signed(value) >>> shift);
    same[15] = value[30] == value[31];
    for (int k = 14; k >= 0; k--)
      same[k] = same[k + 1] & (value[k + 15] == value[31]);
    if (same[shift])
      return shifted;
    return value[31] ? 16'h8000 : 16'h7FFF;
  endfunction

  logic        gated_clk;
  logic        sample_loaded;
  logic        candidates_valid;
  logic [3:0]  step_shift;
  logic [15:0] gain_i;
  logic [15:0] gain_q;

  // Gate the clock on stall and idle
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall & (start | sample_valid | sample_loaded | candidates_valid | error_valid)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Track the sample through the loop
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_loaded    <= 1'b0;
      candidates_valid <= 1'b0;
      error_valid      <= 1'b0;
    end else begin
      sample_loaded    <= sample_valid;
      candidates_valid <= sample_loaded;
      error_valid      <= candidates_valid;
    end
  end

  // Encode the rebuilt sample ahead of the loop
  logic [7:0][2:0]   rebuilt_i_digits;
  logic [7:0][2:0]   rebuilt_q_digits;
  logic [2:0][2:0]   coarse_i_digits;
  logic [2:0][2:0]   coarse_q_digits;
  logic       [11:0] received_i;
  logic       [11:0] received_q;
  logic       [16:0] rhat_i_bits;
  logic       [16:0] rhat_q_bits;
  logic       [6:0]  coarse_i_bits;
  logic       [6:0]  coarse_q_bits;

  assign rhat_i_bits   = {rhat[15:0], 1'b0};
  assign rhat_q_bits   = {rhat[31:16], 1'b0};
  assign coarse_i_bits = {rhat[15:10], 1'b0};
  assign coarse_q_bits = {rhat[31:26], 1'b0};

  always_ff @(posedge gated_clk) begin
    if (sample_valid) begin
      for (int k = 0; k < 8; k++) begin
        rebuilt_i_digits[k] <= booth_digit(rhat_i_bits[2*k +: 3]);
        rebuilt_q_digits[k] <= booth_digit(rhat_q_bits[2*k +: 3]);
      end
      for (int k = 0; k < 3; k++) begin
        coarse_i_digits[k] <= booth_digit(coarse_i_bits[2*k +: 3]);
        coarse_q_digits[k] <= booth_digit(coarse_q_bits[2*k +: 3]);
      end
      received_i <= received[11:0];
      received_q <= received[23:12];
    end
  end

  // Form received * 2^18 - g * rhat in one tree in loop cycle one
  logic [17:0][32:0] error_i_rows;
  logic [17:0][32:0] error_q_rows;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      error_i_rows[k]     = 33'(booth_row(gain_i, negate_digit(rebuilt_i_digits[k]))) << (2 * k);
      error_i_rows[k + 8] = 33'(booth_row(gain_q, rebuilt_q_digits[k])) << (2 * k);
      error_q_rows[k]     = 33'(booth_row(gain_i, negate_digit(rebuilt_q_digits[k]))) << (2 * k);
      error_q_rows[k + 8] = 33'(booth_row(gain_q, negate_digit(rebuilt_i_digits[k]))) << (2 * k);
    end

    // Place each digit's increment below the next row
    for (int k = 1; k < 8; k++) begin
      error_i_rows[k][2*k-2]     = ~rebuilt_i_digits[k-1][2];
      error_i_rows[k + 8][2*k-2] = rebuilt_q_digits[k-1][2];
      error_q_rows[k][2*k-2]     = ~rebuilt_q_digits[k-1][2];
      error_q_rows[k + 8][2*k-2] = ~rebuilt_i_digits[k-1][2];
    end

    error_i_rows[16] = {3'b0, ~received_i[11], received_i[10:0], 18'b0};
    error_q_rows[16] = {3'b0, ~received_q[11], received_q[10:0], 18'b0};

    // Add the two last increments into the constant row as a half adder
    error_i_rows[17] = ERROR_CONSTANT;
    error_i_rows[17][15] = ~rebuilt_i_digits[7][2] & rebuilt_q_digits[7][2];
    error_i_rows[17][14] = ~rebuilt_i_digits[7][2] ^ rebuilt_q_digits[7][2];
    error_q_rows[17] = ERROR_CONSTANT;
    error_q_rows[17][15] = ~rebuilt_q_digits[7][2] & ~rebuilt_i_digits[7][2];
    error_q_rows[17][14] = ~rebuilt_q_digits[7][2] ^ ~rebuilt_i_digits[7][2];
  end

  logic [32:0] error_i_sum;
  logic [32:0] error_i_carry;
  logic [32:0] error_q_sum;
  logic [32:0] error_q_carry;

  tracker_compressor #(
    .ROWS  (18),
    .WIDTH (33)
  ) u_error_i_tree (
    .rows  (error_i_rows),
    .sum   (error_i_sum),
    .carry (error_i_carry)
  );

  tracker_compressor #(
    .ROWS  (18),
    .WIDTH (33)
  ) u_error_q_tree (
    .rows  (error_q_rows),
    .sum   (error_q_sum),
    .carry (error_q_carry)
  );

  // Register both rounding candidates before saturation, the upper one through the adder's carry-in
  logic [18:0]     down_i;
  logic [18:0]     down_q;
  logic [18:0]     up_i;
  logic [18:0]     up_q;
  logic [2:0][2:0] update_i_digits;
  logic [2:0][2:0] update_q_digits;

  always_ff @(posedge gated_clk) begin
    if (sample_loaded) begin
      down_i          <= 19'((error_i_sum + error_i_carry) >> 14);
      down_q          <= 19'((error_q_sum + error_q_carry) >> 14);
      up_i            <= 19'(({error_i_sum, 1'b1} + {error_i_carry, 1'b1}) >> 15);
      up_q            <= 19'(({error_q_sum, 1'b1} + {error_q_carry, 1'b1}) >> 15);
      update_i_digits <= coarse_i_digits;
      update_q_digits <= coarse_q_digits;
    end
  end

  // Round away from zero and saturate in loop cycle two. The overflow tests
  // look at the top bits alone, as a full compare is too slow for the loop.
  logic [15:0] error_i_next;
  logic [15:0] error_q_next;

  assign error_i_next = down_i[18] ? saturate_candidate(down_i) : saturate_candidate(up_i);
  assign error_q_next = down_q[18] ? saturate_candidate(down_q) : saturate_candidate(up_q);

  // Form g * 2^step + e * conj(q)
  logic [7:0][31:0] gain_i_rows;
  logic [7:0][31:0] gain_q_rows;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      gain_i_rows[k]     = 32'(booth_row(error_i_next, update_i_digits[k])) << (2 * k);
      gain_i_rows[k + 3] = 32'(booth_row(error_q_next, update_q_digits[k])) << (2 * k);
      gain_q_rows[k]     = 32'(booth_row(error_q_next, update_i_digits[k])) << (2 * k);
      gain_q_rows[k + 3] = 32'(booth_row(error_i_next, negate_digit(update_q_digits[k]))) << (2 * k);
    end

    for (int k = 1; k < 3; k++) begin
      gain_i_rows[k][2*k-2]     = update_i_digits[k-1][2];
      gain_i_rows[k + 3][2*k-2] = update_q_digits[k-1][2];
      gain_q_rows[k][2*k-2]     = update_i_digits[k-1][2];
      gain_q_rows[k + 3][2*k-2] = ~update_q_digits[k-1][2];
    end

    gain_i_rows[6] = 32'($signed(gain_i)) << step_shift;
    gain_q_rows[6] = 32'($signed(gain_q)) << step_shift;

    gain_i_rows[7] = GAIN_CONSTANT;
    gain_i_rows[7][5] = update_i_digits[2][2] & update_q_digits[2][2];
    gain_i_rows[7][4] = update_i_digits[2][2] ^ update_q_digits[2][2];
    gain_q_rows[7] = GAIN_CONSTANT;
    gain_q_rows[7][5] = update_i_digits[2][2] & ~update_q_digits[2][2];
    gain_q_rows[7][4] = update_i_digits[2][2] ^ ~update_q_digits[2][2];
  end

  logic [31:0] gain_i_sum;
  logic [31:0] gain_i_carry;
  logic [31:0] gain_q_sum;
  logic [31:0] gain_q_carry;

  tracker_compressor #(
    .ROWS  (8),
    .WIDTH (32)
  ) u_gain_i_tree (
    .rows  (gain_i_rows),
    .sum   (gain_i_sum),
    .carry (gain_i_carry)
  );

  tracker_compressor #(
    .ROWS  (8),
    .WIDTH (32)
  ) u_gain_q_tree (
    .rows  (gain_q_rows),
    .sum   (gain_q_sum),
    .carry (gain_q_carry)
  );

  logic [31:0] gain_i_total;
  logic [31:0] gain_q_total;
  logic [15:0] gain_i_next;
  logic [15:0] gain_q_next;

  assign gain_i_total = gain_i_sum + gain_i_carry;
  assign gain_q_total = gain_q_sum + gain_q_carry;
  assign gain_i_next = saturate_shifted(gain_i_total, step_shift);
  assign gain_q_next = saturate_shifted(gain_q_total, step_shift);

  // Update the gain and hand the error out
  always_ff @(posedge gated_clk) begin
    if (start) begin
      step_shift <= step;
      gain_i     <= 16'd16384;
      gain_q     <= 16'd0;
    end else if (candidates_valid) begin
      gain_i     <= gain_i_next;
      gain_q     <= gain_q_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (candidates_valid) begin
      error <= {error_q_next, error_i_next};
    end
  end

  assign gain = {gain_q, gain_i};

endmodule
