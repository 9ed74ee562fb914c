// Radix-4 Booth helpers

package booth;

  // Radix-4 Booth digit as {negative, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    case (bits)
      3'b001, 3'b010: return 3'b001;
      3'b011:         return 3'b010;
      3'b100:         return 3'b110;
      3'b101, 3'b110: return 3'b101;
      default:        return 3'b000;
    endcase
  endfunction

  // Partial product with its sign bit inverted
  function automatic logic [16:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit);
    logic [16:0] magnitude;
    logic [16:0] product;

    magnitude = digit[0] ? {multiplicand[15], multiplicand} : digit[1] ? {multiplicand, 1'b0} : 17'd0;
    product = magnitude ^ {17{digit[2]}};
    return {~product[16], product[15:0]};
  endfunction

  // Negate one digit
  function automatic logic [2:0] negate_digit(input logic [2:0] digit);
    return {~digit[2], digit[1:0]};
  endfunction

  // Negate eight digits
  function automatic logic [7:0][2:0] negate_digits(input logic [7:0][2:0] digits);
    for (int k = 0; k < 8; k++)
      negate_digits[k] = {~digits[k][2], digits[k][1:0]};
  endfunction

endpackage
