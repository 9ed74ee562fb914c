// Impulse detector

module impulse_detector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stall,
  input  logic             test_enable,

  input  logic             start,
  input  logic [31:0]      floor_value,
  input  logic             floor_valid,
  input  logic [15:0]      multiple,
  output logic             ready,

  input  logic             sample_valid,
  input  logic [31:0]      error,
  output logic             busy,

  output logic [31:0]      error_energy,
  output logic [8:0]       run_count,
  output logic [9:0]       flagged_count,
  output logic [7:0][8:0]  run_start,
  output logic [7:0][9:0]  run_length
);

  logic               gated_clk;
  logic               multiplying;
  logic [3:0]         multiply_step;
  logic [31:0]        multiplicand;
  logic [31:0]        product_high;
  logic [15:0]        product_low;
  logic [32:0]        partial_sum;
  logic               threshold_valid;
  logic [31:0]        threshold;
  logic signed [15:0] square_input;
  logic signed [7:0]  input_high;
  logic [7:0]         input_low;
  logic [14:0]        square_high;
  logic signed [16:0] square_cross;
  logic [15:0]        square_low;
  logic [14:0]        part_high;
  logic signed [16:0] part_cross;
  logic [15:0]        part_low;
  logic [31:0]        part_sum;
  logic signed [15:0] held_quadrature;
  logic [31:0]        square_in_phase;
  logic               in_phase_done;
  logic               quadrature_done;
  logic [31:0]        power;
  logic               power_valid;
  logic               flagged;
  logic [32:0]        energy_sum;
  logic [8:0]         sample_index;
  logic               in_run;
  logic [9:0]         current_length;
  logic [2:0]         open_run;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (~stall),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Form F times IMP_MULT one multiplier bit a cycle
  assign partial_sum = {1'b0, product_high} + (product_low[0] ? {1'b0, multiplicand} : 33'd0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
      multiply_step <= 4'd0;
    end else if (start) begin
      multiplying <= 1'b1;
      multiply_step <= 4'd0;
    end else if (multiplying) begin
      multiply_step <= multiply_step + 4'd1;
      multiplying <= multiply_step != 4'd15;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      multiplicand <= floor_value;
      threshold_valid <= floor_valid;
      product_high <= 32'd0;
      product_low <= multiple;
    end else if (multiplying) begin
      product_high <= partial_sum[32:1];
      product_low <= {partial_sum[0], product_low[15:1]};
    end
  end

  assign ready = ~multiplying;

  // Saturate (F * IMP_MULT) >> 8 to 32 bits
  assign threshold = product_high[31:24] != 8'd0 ? 32'hFFFF_FFFF : {product_high[23:0], product_low[15:8]};

  // Square I then Q on one set of multipliers, since samples come every
  // other cycle. Each square is split into 8-bit halves so that the products
  // and their sum take a cycle each. The local in_phase_done picks the input,
  // as sample_valid arrives late with a wide fanout.
  assign square_input = in_phase_done ? held_quadrature : error[15:0];
  assign input_high = square_input[15:8];
  assign input_low = square_input[7:0];
  assign square_cross = input_high * $signed({1'b0, input_low});

  // Square each half with every cross product added once at double weight
  // A multiplier forms each cross product twice. The high half is signed,
  // so its sign bit s adds s * 2^14 - s * 2^8 * input_high[6:0]; the square
  // is at most 2^14, and the sum is exact in 15 bits.
  always_comb begin
    square_high = {input_high[7], 14'd0} - ({8'd0, input_high[6:0] & {7{input_high[7]}}} << 8);
    square_low = 16'd0;
    for (int i = 0; i < 8; i++) begin
      square_low = square_low + ({15'd0, input_low[i]} << (2 * i));
      for (int j = i + 1; j < 8; j++)
        square_low = square_low + ({15'd0, input_low[i] & input_low[j]} << (i + j + 1));
    end
    for (int i = 0; i < 7; i++) begin
      square_high = square_high + ({14'd0, input_high[i]} << (2 * i));
      for (int j = i + 1; j < 7; j++)
        square_high = square_high + ({14'd0, input_high[i] & input_high[j]} << (i + j + 1));
    end
  end

  assign part_sum = {1'b0, part_high, 16'd0} + {{6{part_cross[16]}}, part_cross, 9'd0} + {16'd0, part_low};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_done <= 1'b0;
      quadrature_done <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      in_phase_done <= sample_valid;
      quadrature_done <= in_phase_done;
      power_valid <= quadrature_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sample_valid) begin
      held_quadrature <= error[31:16];
    end
    if (sample_valid || in_phase_done) begin
      part_high <= square_high;
      part_cross <= square_cross;
      part_low <= square_low;
    end
    if (in_phase_done) begin
      square_in_phase <= part_sum;
    end
    if (quadrature_done) begin
      power <= square_in_phase + part_sum;
    end
  end

  assign busy = in_phase_done | quadrature_done | power_valid;

  // Flag, count runs and sum the error energy
  assign flagged = threshold_valid && power > threshold;
  assign energy_sum = {1'b0, error_energy} + {9'd0, power[31:8]};
  assign open_run = run_count[2:0] - 3'd1;

  always_ff @(posedge gated_clk) begin
    if (start) begin
      error_energy <= 32'd0;
      run_count <= 9'd0;
      flagged_count <= 10'd0;
      sample_index <= 9'd0;
      in_run <= 1'b0;
      current_length <= 10'd0;
      run_start <= '0;
      run_length <= '0;
    end else if (power_valid) begin
      error_energy <= energy_sum[32] ? 32'hFFFF_FFFF : energy_sum[31:0];
      sample_index <= sample_index + 9'd1;
      in_run <= flagged;
      if (flagged) begin
        flagged_count <= flagged_count + 10'd1;
      end
      if (flagged && !in_run) begin
        run_count <= run_count + 9'd1;
        current_length <= 10'd1;
        if (run_count < 9'd8) begin
          run_start[run_count[2:0]] <= sample_index;
          run_length[run_count[2:0]] <= 10'd1;
        end
      end
      if (flagged && in_run) begin
        current_length <= current_length + 10'd1;
        if (run_count <= 9'd8) begin
          run_length[open_run] <= current_length + 10'd1;
        end
      end
    end
  end

endmodule
