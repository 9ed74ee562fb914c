// Delay-feedback butterfly

module fft_butterfly #(
  parameter int DELAY = 1
) (
  input  logic        clk,
  input  logic        combine,
  input  logic        rotate,
  input  logic [31:0] in_sample,
  output logic [31:0] out_sample
);

  logic [31:0] delay_line [DELAY];
  logic [31:0] stored;

  assign stored = delay_line[DELAY-1];

  // Multiply the incoming sample by -j on request
  logic [15:0] incoming_i;
  logic [15:0] incoming_q;

  assign incoming_i = rotate ? in_sample[31:16] : in_sample[15:0];
  assign incoming_q = rotate ? in_sample[15:0] : in_sample[31:16];

  // Form sums at 17 bits and halve them
  logic [15:0] plus_i;
  logic [15:0] plus_q;
  logic [15:0] minus_i;
  logic [15:0] minus_q;
  logic [31:0] sum;
  logic [31:0] difference;

  assign plus_i  = 16'(({stored[15], stored[15:0]} + {incoming_i[15], incoming_i}) >> 1);
  assign minus_i = 16'(({stored[15], stored[15:0]} - {incoming_i[15], incoming_i}) >> 1);
  assign plus_q  = 16'(({stored[31], stored[31:16]} + {incoming_q[15], incoming_q}) >> 1);
  assign minus_q = 16'(({stored[31], stored[31:16]} - {incoming_q[15], incoming_q}) >> 1);

  assign sum        = {rotate ? minus_q : plus_q, plus_i};
  assign difference = {rotate ? plus_q : minus_q, minus_i};

  // Store the first half, then send sums and store differences
  always_ff @(posedge clk) begin
    delay_line[0] <= combine ? difference : in_sample;
    for (int i = 1; i < DELAY; i++)
      delay_line[i] <= delay_line[i-1];
    out_sample <= combine ? sum : stored;
  end

endmodule
