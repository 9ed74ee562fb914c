// Carry-save adder tree

module tracker_compressor #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS    = ROWS / 3;
  localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

  if (ROWS == 2) begin : g_last
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // Reduce each group of three rows to two
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3 * group];
      assign b = rows[3 * group + 1];
      assign c = rows[3 * group + 2];
      assign next_rows[2 * group]     = a ^ b ^ c;
      assign next_rows[2 * group + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    // Pass the rows left over
    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign next_rows[row - GROUPS] = rows[row];
    end

    tracker_compressor #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
