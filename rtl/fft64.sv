// 64-point streaming FFT

module fft64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        test_enable,
  output logic [5:0]  phase,
  input  logic        in_valid,
  input  logic        in_tag,
  input  logic [31:0] in_sample,
  output logic        out_valid,
  output logic        out_tag,
  output logic [5:0]  out_bin,
  output logic [31:0] out_sample
);

  // Cycles from a frame's first sample to each stage's first sample, modulo 64
  localparam logic [5:0] STAGE2_START  = 6'(33);
  localparam logic [5:0] TWIDDLE1_LOAD = 6'(49);
  localparam logic [5:0] STAGE3_START  = 6'(52);
  localparam logic [5:0] STAGE4_START  = 6'(61);
  localparam logic [5:0] TWIDDLE2_LOAD = 6'(1);
  localparam logic [5:0] STAGE5_START  = 6'(68);
  localparam logic [5:0] STAGE6_START  = 6'(71);
  localparam logic [5:0] OUTPUT_START  = 6'(73);

  logic control_clk;
  logic data_clk;
  logic entering_valid;
  logic entering_tag;
  logic previous_valid;
  logic previous_tag;

  // Gate the control on stall, and the data path also while no frame is inside
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  clock_gate u_data_clock_gate (
    .clk         (clk),
    .enable      (~stall & (in_valid | entering_valid | previous_valid | out_valid)),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  // Count the phase, and keep the valid bits and tags of the frames inside
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= 6'd0;
      entering_valid <= 1'b0;
      entering_tag   <= 1'b0;
      previous_valid <= 1'b0;
      previous_tag   <= 1'b0;
      out_valid      <= 1'b0;
      out_tag        <= 1'b0;
    end else begin
      phase <= phase + 6'd1;
      if (phase == 6'd0) begin
        entering_valid <= in_valid;
        entering_tag   <= in_tag;
        previous_valid <= entering_valid;
        previous_tag   <= entering_tag;
      end
      if (phase == OUTPUT_START - 6'd1) begin
        out_valid <= previous_valid;
        out_tag   <= previous_tag;
      end
    end
  end

  // Position of a stage's sample within its frame
  function automatic logic [5:0] position(input logic [5:0] now, input logic [5:0] start);
    return now - start;
  endfunction

  function automatic logic position_bit(input logic [5:0] now, input logic [5:0] start, input logic [2:0] bit_number);
    logic [5:0] index;

    index = now - start;
    return index[bit_number];
  endfunction

  // Find the twiddle angles n * k, with k the bit-reversed quarter
  logic [5:0] twiddle1_index;
  logic [5:0] twiddle1_angle;
  logic [3:0] twiddle2_index;
  logic [5:0] twiddle2_angle;
  logic [5:0] output_index;

  assign twiddle1_index = position(phase, TWIDDLE1_LOAD);
  assign twiddle1_angle = 6'(twiddle1_index[3:0]) * 6'({twiddle1_index[4], twiddle1_index[5]});
  assign twiddle2_index = 4'(position(phase, TWIDDLE2_LOAD));
  assign twiddle2_angle = {4'(twiddle2_index[1:0]) * 4'({twiddle2_index[2], twiddle2_index[3]}), 2'b00};
  assign output_index   = position(phase, OUTPUT_START);

  logic [31:0] stage1_sample;
  logic [31:0] stage2_sample;
  logic [31:0] twiddle1_sample;
  logic [31:0] stage3_sample;
  logic [31:0] stage4_sample;
  logic [31:0] twiddle2_sample;
  logic [31:0] stage5_sample;

  // 64-point stage
  fft_butterfly #(
    .DELAY (32)
  ) u_stage1 (
    .clk        (data_clk),
    .combine    (phase[5]),
    .rotate     (1'b0),
    .in_sample  (in_sample),
    .out_sample (stage1_sample)
  );

  fft_butterfly #(
    .DELAY (16)
  ) u_stage2 (
    .clk        (data_clk),
    .combine    (position_bit(phase, STAGE2_START, 3'd4)),
    .rotate     (position_bit(phase, STAGE2_START, 3'd5)),
    .in_sample  (stage1_sample),
    .out_sample (stage2_sample)
  );

  fft_twiddle u_twiddle1 (
    .clk        (data_clk),
    .angle      (twiddle1_angle),
    .in_sample  (stage2_sample),
    .out_sample (twiddle1_sample)
  );

  // 16-point stage
  fft_butterfly #(
    .DELAY (8)
  ) u_stage3 (
    .clk        (data_clk),
    .combine    (position_bit(phase, STAGE3_START, 3'd3)),
    .rotate     (1'b0),
    .in_sample  (twiddle1_sample),
    .out_sample (stage3_sample)
  );

  fft_butterfly #(
    .DELAY (4)
  ) u_stage4 (
    .clk        (data_clk),
    .combine    (position_bit(phase, STAGE4_START, 3'd2)),
    .rotate     (position_bit(phase, STAGE4_START, 3'd3)),
    .in_sample  (stage3_sample),
    .out_sample (stage4_sample)
  );

  fft_twiddle u_twiddle2 (
    .clk        (data_clk),
    .angle      (twiddle2_angle),
    .in_sample  (stage4_sample),
    .out_sample (twiddle2_sample)
  );

  // 4-point stage
  fft_butterfly #(
    .DELAY (2)
  ) u_stage5 (
    .clk        (data_clk),
    .combine    (position_bit(phase, STAGE5_START, 3'd1)),
    .rotate     (1'b0),
    .in_sample  (twiddle2_sample),
    .out_sample (stage5_sample)
  );

  fft_butterfly #(
    .DELAY (1)
  ) u_stage6 (
    .clk        (data_clk),
    .combine    (position_bit(phase, STAGE6_START, 3'd0)),
    .rotate     (position_bit(phase, STAGE6_START, 3'd1)),
    .in_sample  (stage5_sample),
    .out_sample (out_sample)
  );

  // Reverse the output position into the bin number
  for (genvar b = 0; b < 6; b++) begin : g_bin
    assign out_bin[b] = output_index[5 - b];
  end

endmodule
