// Twiddle multiplier

module fft_twiddle (
  input  logic        clk,
  input  logic [5:0]  angle,
  input  logic [31:0] in_sample,
  output logic [31:0] out_sample
);

  import booth::*;

  localparam logic [30:0] PRODUCT_CONSTANT = 31'd8192 - 31'd2 * 31'd1431633920;

  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;

    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++)
      booth_digits[k] = booth_digit(bits[2*k +: 3]);
  endfunction

  // Rows of one part of a complex product, a * x + b * y + 2^13, with the inverted sign bits taken
  // back by the constant row
  function automatic logic [16:0][30:0] product_rows(input logic [15:0] a, input logic [7:0][2:0] x,
                                                     input logic [15:0] b, input logic [7:0][2:0] y);
    logic [16:0][30:0] rows;

    for (int k = 0; k < 8; k++) begin
      rows[k]     = 31'(booth_row(a, x[k])) << (2 * k);
      rows[k + 8] = 31'(booth_row(b, y[k])) << (2 * k);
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

  // Quarter cosine table
  function automatic logic [15:0] quarter(input logic [4:0] index);
    case (index)
      5'd0:    return 16'd16384;
      5'd1:    return 16'd16305;
      5'd2:    return 16'd16069;
      5'd3:    return 16'd15679;
      5'd4:    return 16'd15137;
      5'd5:    return 16'd14449;
      5'd6:    return 16'd13623;
      5'd7:    return 16'd12665;
      5'd8:    return 16'd11585;
      5'd9:    return 16'd10394;
      5'd10:   return 16'd9102;
      5'd11:   return 16'd7723;
      5'd12:   return 16'd6270;
      5'd13:   return 16'd4756;
      5'd14:   return 16'd3196;
      5'd15:   return 16'd1606;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] cosine(input logic [5:0] p);
    if (p <= 6'd16)
      return quarter(5'(p));
    if (p <= 6'd32)
      return 16'd0 - quarter(5'(6'd32 - p));
    if (p <= 6'd48)
      return 16'd0 - quarter(5'(p - 6'd32));
    return quarter(5'(6'd0 - p));
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15])
      return value[16] ? 16'h8000 : 16'h7FFF;
    return value[15:0];
  endfunction

  // Look up W(p) = (c(p), -c(p - 16)) a cycle ahead
  logic [7:0][2:0] real_digits;
  logic [7:0][2:0] imaginary_digits;

  always_ff @(posedge clk) begin
    real_digits      <= booth_digits(cosine(angle));
    imaginary_digits <= booth_digits(16'd0 - cosine(angle - 6'd16));
  end

  // Reduce the product to carry-save form
  logic [16:0][30:0] i_rows;
  logic [16:0][30:0] q_rows;
  logic [30:0]       i_sum;
  logic [30:0]       i_carry;
  logic [30:0]       q_sum;
  logic [30:0]       q_carry;
  logic [30:0]       product_i_sum;
  logic [30:0]       product_i_carry;
  logic [30:0]       product_q_sum;
  logic [30:0]       product_q_carry;

  assign i_rows = product_rows(in_sample[15:0], real_digits, in_sample[31:16], negate_digits(imaginary_digits));
  assign q_rows = product_rows(in_sample[15:0], imaginary_digits, in_sample[31:16], real_digits);

  tracker_compressor #(
    .ROWS  (17),
    .WIDTH (31)
  ) u_i_tree (
    .rows  (i_rows),
    .sum   (i_sum),
    .carry (i_carry)
  );

  tracker_compressor #(
    .ROWS  (17),
    .WIDTH (31)
  ) u_q_tree (
    .rows  (q_rows),
    .sum   (q_sum),
    .carry (q_carry)
  );

  always_ff @(posedge clk) begin
    product_i_sum   <= i_sum;
    product_i_carry <= i_carry;
    product_q_sum   <= q_sum;
    product_q_carry <= q_carry;
  end

  // Round the product a cycle later and keep it ahead of saturation
  logic [16:0] rounded_i;
  logic [16:0] rounded_q;

  always_ff @(posedge clk) begin
    rounded_i <= 17'((product_i_sum + product_i_carry) >> 14);
    rounded_q <= 17'((product_q_sum + product_q_carry) >> 14);
  end

  assign out_sample = {saturate(rounded_q), saturate(rounded_i)};

endmodule
