// Spectrum engine

module spectrum_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         test_enable,

  // stage 2
  input  logic         stage2_start,
  input  logic [1:0]   stage2_slot,
  input  logic [9:0]   stage2_length,
  input  logic [9:0]   stage2_base,
  output logic         stage2_busy,
  output logic         stage2_done,

  // stage 3
  input  logic         stage3_start,
  input  logic [1:0]   stage3_slot,
  input  logic [9:0]   stage3_length,
  input  logic [2:0]   stage3_channel,
  output logic         stage3_busy,
  output logic         stage3_done,
  output logic         stage3_fitted,
  output logic         stage3_model_valid,
  output logic [31:0]  stage3_model_floor,
  output logic [255:0] stage3_coefficients,
  output logic [7:0]   fit_valid,
  output logic [7:0]   spectrum_valid,

  // error banks
  output logic         error_read_enable,
  output logic         error_read_bank,
  output logic [8:0]   error_read_address,
  output logic         error_data_bank,
  input  logic [31:0]  error_read_data,
  output logic [8:0]   error_consumed,

  // burst power buffer
  output logic         burst_power_a_enable,
  output logic         burst_power_a_write,
  output logic [7:0]   burst_power_a_address,
  output logic [31:0]  burst_power_a_write_data,
  input  logic [31:0]  burst_power_a_read_data,
  output logic         burst_power_b_enable,
  output logic         burst_power_b_write,
  output logic [7:0]   burst_power_b_address,
  output logic [31:0]  burst_power_b_write_data,
  input  logic [31:0]  burst_power_b_read_data,

  // channel power and channel state
  output logic         chan_power_enable,
  output logic         chan_power_write,
  output logic [8:0]   chan_power_address,
  output logic [31:0]  chan_power_write_data,
  input  logic [31:0]  chan_power_read_data,
  output logic         chan_state_enable,
  output logic         chan_state_write,
  output logic [7:0]   chan_state_address,
  output logic [31:0]  chan_state_write_data,
  input  logic [31:0]  chan_state_read_data
);

  logic         gated_clk;
  logic [5:0]   fft_phase;
  logic         fft_in_valid;
  logic         fft_in_tag;
  logic [31:0]  fft_in_sample;
  logic         fft_out_valid;
  logic         fft_out_tag;
  logic [5:0]   fft_out_bin;
  logic [31:0]  fft_out_sample;
  logic         frame_slot;
  logic         welch_frame_request;
  logic         welch_frame_grant;
  logic         welch_sample_valid;
  logic [31:0]  welch_sample;
  logic         welch_read_request;
  logic [7:0]   welch_read_address;
  logic         welch_write_request;
  logic [7:0]   welch_write_address;
  logic [31:0]  welch_write_data;
  logic         fold_frame_request;
  logic         fold_frame_grant;
  logic         fold_sample_valid;
  logic [15:0]  fold_sample;
  logic         fold_read_request;
  logic [7:0]   fold_read_address;
  logic         solve_start;
  logic [287:0] lags;
  logic signed [5:0] scale;
  logic [4:0]   segments;
  logic         solve_done;
  logic [255:0] solved_coefficients;
  logic [255:0] solved_reflections;
  logic [31:0]  solved_floor;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // grant frames five cycles ahead of phase 0
  // Both units present a sample five cycles after the cycle that loads its
  // read request, so a frame granted at phase 59 starts exactly at phase 0.
  assign frame_slot = fft_phase == 6'd59;
  assign fold_frame_grant = frame_slot & fold_frame_request;
  assign welch_frame_grant = frame_slot & welch_frame_request & ~fold_frame_request;

  // feed the transform
  assign fft_in_valid = welch_sample_valid | fold_sample_valid;
  assign fft_in_tag = fold_sample_valid;
  assign fft_in_sample = fold_sample_valid ? {16'd0, fold_sample} : welch_sample;

  fft64 u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .test_enable (test_enable),
    .phase       (fft_phase),
    .in_valid    (fft_in_valid),
    .in_tag      (fft_in_tag),
    .in_sample   (fft_in_sample),
    .out_valid   (fft_out_valid),
    .out_tag     (fft_out_tag),
    .out_bin     (fft_out_bin),
    .out_sample  (fft_out_sample)
  );

  welch u_welch (
    .clk                 (clk),
    .rst_n               (rst_n),
    .stall               (stall),
    .test_enable         (test_enable),
    .start               (stage2_start),
    .slot                (stage2_slot),
    .length              (stage2_length),
    .base                (stage2_base),
    .busy                (stage2_busy),
    .done                (stage2_done),
    .frame_request       (welch_frame_request),
    .frame_grant         (welch_frame_grant),
    .error_read_enable   (error_read_enable),
    .error_read_bank     (error_read_bank),
    .error_read_address  (error_read_address),
    .error_data_bank     (error_data_bank),
    .error_read_data     (error_read_data),
    .consumed            (error_consumed),
    .sample_valid        (welch_sample_valid),
    .sample              (welch_sample),
    .fft_valid           (fft_out_valid),
    .fft_tag             (fft_out_tag),
    .fft_bin             (fft_out_bin),
    .fft_sample          (fft_out_sample),
    .power_read_request  (welch_read_request),
    .power_read_address  (welch_read_address),
    .power_read_data     (burst_power_a_read_data),
    .power_write_request (welch_write_request),
    .power_write_address (welch_write_address),
    .power_write_data    (welch_write_data)
  );

  fold u_fold (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stall                 (stall),
    .test_enable           (test_enable),
    .start                 (stage3_start),
    .slot                  (stage3_slot),
    .length                (stage3_length),
    .channel               (stage3_channel),
    .busy                  (stage3_busy),
    .done                  (stage3_done),
    .fitted                (stage3_fitted),
    .model_valid           (stage3_model_valid),
    .model_floor           (stage3_model_floor),
    .coefficients          (stage3_coefficients),
    .fit_valid             (fit_valid),
    .spectrum_valid        (spectrum_valid),
    .power_read_free       (~welch_read_request),
    .power_read_request    (fold_read_request),
    .power_read_address    (fold_read_address),
    .power_read_data       (burst_power_a_read_data),
    .chan_power_enable     (chan_power_enable),
    .chan_power_write      (chan_power_write),
    .chan_power_address    (chan_power_address),
    .chan_power_write_data (chan_power_write_data),
    .chan_power_read_data  (chan_power_read_data),
    .chan_state_enable     (chan_state_enable),
    .chan_state_write      (chan_state_write),
    .chan_state_address    (chan_state_address),
    .chan_state_write_data (chan_state_write_data),
    .chan_state_read_data  (chan_state_read_data),
    .frame_request         (fold_frame_request),
    .frame_grant           (fold_frame_grant),
    .sample_valid          (fold_sample_valid),
    .sample                (fold_sample),
    .fft_valid             (fft_out_valid),
    .fft_tag               (fft_out_tag),
    .fft_bin               (fft_out_bin),
    .fft_sample            (fft_out_sample),
    .solve_start           (solve_start),
    .lags                  (lags),
    .scale                 (scale),
    .segments              (segments),
    .solve_done            (solve_done),
    .solved_coefficients   (solved_coefficients),
    .solved_reflections    (solved_reflections),
    .solved_floor          (solved_floor)
  );

  levinson u_levinson (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .test_enable  (test_enable),
    .start        (solve_start),
    .lags         (lags),
    .scale        (scale),
    .segments     (segments),
    .busy         (),
    .done         (solve_done),
    .coefficients (solved_coefficients),
    .reflections  (solved_reflections),
    .floor_value  (solved_floor)
  );

  // read port A for Welch first, then the fold, and write port B
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_power_a_enable <= 1'b0;
      burst_power_b_enable <= 1'b0;
    end else begin
      burst_power_a_enable <= welch_read_request | fold_read_request;
      burst_power_b_enable <= welch_write_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    burst_power_a_address <= welch_read_request ? welch_read_address : fold_read_address;
    burst_power_b_address <= welch_write_address;
    burst_power_b_write_data <= welch_write_data;
  end

  assign burst_power_a_write = 1'b0;
  assign burst_power_a_write_data = 32'd0;
  assign burst_power_b_write = 1'b1;

endmodule
