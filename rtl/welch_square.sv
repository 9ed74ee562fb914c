// Unsigned 16-bit sum of squares

module welch_square (
  input  logic [15:0] first,
  input  logic [15:0] second,
  output logic [31:0] sum_of_squares
);

  logic [31:0] sum;

  // add each cross product once at double weight
  // A plain multiplier forms every cross product twice, so this tree is half
  // the size of value * value. Both squares go into one tree, so that a single
  // carry-propagate adder closes the sum. Each input is the magnitude of a
  // 16-bit value, at most 2^15, so bit 15 is set only alone and its cross
  // products are left out.
  always_comb begin
    sum = 32'd0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + ({31'd0, first[i]} << (2 * i)) + ({31'd0, second[i]} << (2 * i));
      for (int j = 0; j < 15; j++) begin
        if (j > i) begin
          sum = sum + ({31'd0, first[i] & first[j]} << (i + j + 1))
                    + ({31'd0, second[i] & second[j]} << (i + j + 1));
        end
      end
    end
  end

  assign sum_of_squares = sum;

endmodule
