// Welch power accumulation

module welch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        test_enable,

  // stage control
  input  logic        start,
  input  logic [1:0]  slot,
  input  logic [9:0]  length,
  input  logic [9:0]  base,
  output logic        busy,
  output logic        done,

  // frame schedule
  output logic        frame_request,
  input  logic        frame_grant,

  // error store read
  output logic        error_read_enable,
  output logic        error_read_bank,
  output logic [8:0]  error_read_address,
  output logic        error_data_bank,
  input  logic [31:0] error_read_data,
  output logic [8:0]  consumed,

  // windowed samples
  output logic        sample_valid,
  output logic [31:0] sample,

  // transform output
  input  logic        fft_valid,
  input  logic        fft_tag,
  input  logic [5:0]  fft_bin,
  input  logic [31:0] fft_sample,

  // burst power requests
  output logic        power_read_request,
  output logic [7:0]  power_read_address,
  input  logic [31:0] power_read_data,
  output logic        power_write_request,
  output logic [7:0]  power_write_address,
  output logic [31:0] power_write_data
);

  import booth::*;

  // Take back the inverted sign bits of the Booth rows
  localparam logic [30:0] WINDOW_CONSTANT = 31'd0 - 31'd1431633920;

  // Rows of value * weight
  function automatic logic [8:0][30:0] window_rows(input logic [15:0] value, input logic [7:0][2:0] digits);
    logic [8:0][30:0] rows;

    for (int k = 0; k < 8; k++)
      rows[k] = 31'(booth_row(value, digits[k])) << (2 * k);

    // Place each digit's increment below the next row
    for (int k = 1; k < 8; k++)
      rows[k][2*k-2] = digits[k-1][2];

    rows[8] = WINDOW_CONSTANT;
    rows[8][14] = digits[7][2];
    return rows;
  endfunction

  logic        gated_clk;
  logic        active;
  logic [1:0]  page;
  logic [3:0]  segment_total;
  logic [9:0]  first_position;
  logic [3:0]  issue_segment;
  logic [9:0]  read_position;
  logic        wait_bank;
  logic        issuing;
  logic [5:0]  issue_index;
  logic [5:0]  read_index;
  logic        read_valid;
  logic [5:0]  wait_index;
  logic [5:0]  data_index;
  logic        data_valid;
  logic        window_valid;
  logic [31:0] error_data;
  logic [14:0] weight;
  logic [16:0] weight_bits;
  logic [7:0][2:0] weight_digits;
  logic [8:0][30:0] window_i_rows;
  logic [8:0][30:0] window_q_rows;
  logic [30:0] window_i_sum;
  logic [30:0] window_i_carry;
  logic [30:0] window_q_sum;
  logic [30:0] window_q_carry;
  logic [30:0] windowed_i;
  logic [30:0] windowed_q;
  logic        beat;
  logic [5:0]  beat_count;
  logic [3:0]  output_segment;
  logic        accumulate;
  logic        last_beat;
  logic        magnitude_valid;
  logic [5:0]  magnitude_bin;
  logic        magnitude_accumulate;
  logic        magnitude_last;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic        square_valid;
  logic [5:0]  square_bin;
  logic        square_accumulate;
  logic        square_last;
  logic [31:0] square_total;
  logic [31:0] square_sum;
  logic        power_valid;
  logic [5:0]  power_bin;
  logic        power_accumulate;
  logic        power_last;
  logic [31:0] power;
  logic [32:0] power_sum;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall & (start | busy)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  assign busy = active | done;

  // burst control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      active <= length[9:6] != 4'd0;
      done <= length[9:6] == 4'd0;
    end else if (power_valid & power_last) begin
      active <= 1'b0;
      done <= 1'b1;
    end else begin
      done <= 1'b0;
    end
  end

  // latch the burst
  always_ff @(posedge gated_clk) begin
    if (start) begin
      page <= slot;
      segment_total <= 4'(length[9:5] - 5'd1);
      first_position <= base;
    end
  end

  // Count the words that no later segment reads
  assign consumed = {issue_segment, 5'd0};

  // issue one segment a frame
  assign frame_request = active & ~issuing & (issue_segment != segment_total);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_index <= 6'd0;
      issue_segment <= 4'd0;
    end else begin
      if (start) begin
        issue_segment <= 4'd0;
      end
      if (frame_grant) begin
        issuing <= 1'b1;
      end
      if (frame_grant | issuing) begin
        issue_index <= issue_index + 6'd1;
        if (issue_index == 6'd63) begin
          issuing <= 1'b0;
          issue_segment <= issue_segment + 4'd1;
        end
      end
    end
  end

  // read the error bank
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_read_enable <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      window_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      error_read_enable <= frame_grant | issuing;
      read_valid <= error_read_enable;
      data_valid <= read_valid;
      window_valid <= data_valid;
      sample_valid <= window_valid;
    end
  end

  // Read the error store, whose banks hold the even and the odd words
  assign read_position = first_position + {1'b0, issue_segment, 5'd0} + {4'd0, issue_index};

  always_ff @(posedge gated_clk) begin
    error_read_bank <= read_position[0];
    error_read_address <= read_position[9:1];
    read_index <= issue_index;
    wait_index <= read_index;
    data_index <= wait_index;
    wait_bank <= error_read_bank;
    error_data_bank <= wait_bank;
    for (int k = 0; k < 8; k++)
      weight_digits[k] <= booth_digit(weight_bits[2*k +: 3]);
    error_data <= error_read_data;
  end

  welch_window u_window (
    .index  (data_index),
    .weight (weight)
  );

  // Encode the weight a cycle ahead of the multiply
  assign weight_bits = {1'b0, weight, 1'b0};

  // apply the window
  assign window_i_rows = window_rows(error_data[15:0], weight_digits);
  assign window_q_rows = window_rows(error_data[31:16], weight_digits);

  tracker_compressor #(
    .ROWS  (9),
    .WIDTH (31)
  ) u_window_i_tree (
    .rows  (window_i_rows),
    .sum   (window_i_sum),
    .carry (window_i_carry)
  );

  tracker_compressor #(
    .ROWS  (9),
    .WIDTH (31)
  ) u_window_q_tree (
    .rows  (window_q_rows),
    .sum   (window_q_sum),
    .carry (window_q_carry)
  );

  assign windowed_i = window_i_sum + window_i_carry;
  assign windowed_q = window_q_sum + window_q_carry;

  always_ff @(posedge gated_clk) begin
    sample <= {windowed_q[30:15], windowed_i[30:15]};
  end

  // count forward output beats
  assign beat = fft_valid & ~fft_tag & active;
  assign accumulate = output_segment != 4'd0;
  assign last_beat = (output_segment == segment_total - 4'd1) & (beat_count == 6'd63);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 6'd0;
      output_segment <= 4'd0;
    end else if (start) begin
      beat_count <= 6'd0;
      output_segment <= 4'd0;
    end else if (beat) begin
      beat_count <= beat_count + 6'd1;
      if (beat_count == 6'd63) begin
        output_segment <= output_segment + 4'd1;
      end
    end
  end

  // read the previous sum of the bin
  assign power_read_request = beat & accumulate;
  assign power_read_address = {page, fft_bin};

  // square and add
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      magnitude_valid <= beat;
      square_valid <= magnitude_valid;
      power_valid <= square_valid;
    end
  end

  // sum both squares in one tree, and hold the sum a cycle
  // One carry-propagate adder closes both squares, where each square and their
  // sum had one. The sum is at most 2 x 32768^2 = 2^31, so it fits 32 bits.
  welch_square u_square (
    .first          (magnitude_i),
    .second         (magnitude_q),
    .sum_of_squares (square_total)
  );

  always_ff @(posedge gated_clk) begin
    magnitude_i <= fft_sample[15] ? 16'd0 - fft_sample[15:0] : fft_sample[15:0];
    magnitude_q <= fft_sample[31] ? 16'd0 - fft_sample[31:16] : fft_sample[31:16];
    magnitude_bin <= fft_bin;
    magnitude_accumulate <= accumulate;
    magnitude_last <= last_beat;
    square_sum <= square_total;
    square_bin <= magnitude_bin;
    square_accumulate <= magnitude_accumulate;
    square_last <= magnitude_last;
    power <= square_sum;
    power_bin <= square_bin;
    power_accumulate <= square_accumulate;
    power_last <= square_last;
  end

  // accumulate with saturation
  assign power_sum = {1'b0, power_read_data} + {1'b0, power};
  assign power_write_request = power_valid;
  assign power_write_address = {page, power_bin};
  assign power_write_data = !power_accumulate ? power : power_sum[32] ? 32'hFFFF_FFFF : power_sum[31:0];

endmodule
