// Unsigned 16-bit squarer

module welch_square (
  input  logic [15:0] value,
  output logic [30:0] square
);

  logic [31:0] sum;

  // add each cross product once at double weight
  // A plain multiplier forms every cross product twice, so this tree is half
  // the size of value * value.
  always_comb begin
    sum = 32'd0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + ({31'd0, value[i]} << (2 * i));
      for (int j = 0; j < 16; j++) begin
        if (j > i) begin
          sum = sum + ({31'd0, value[i] & value[j]} << (i + j + 1));
        end
      end
    end
  end

  assign square = sum[30:0];

endmodule
