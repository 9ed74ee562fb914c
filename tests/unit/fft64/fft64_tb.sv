// FFT unit testbench

`timescale 1ns / 1ps

module fft64_tb;

  localparam int MAX_FRAMES = 1 << 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall = 1'b0;
  logic [5:0]  phase;
  logic        in_valid = 1'b0;
  logic        in_tag = 1'b0;
  logic [31:0] in_sample = 32'd0;
  logic        out_valid;
  logic        out_tag;
  logic [5:0]  out_bin;
  logic [31:0] out_sample;

  fft64 dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .stall       (stall),
    .test_enable (1'b0),
    .phase       (phase),
    .in_valid    (in_valid),
    .in_tag      (in_tag),
    .in_sample   (in_sample),
    .out_valid   (out_valid),
    .out_tag     (out_tag),
    .out_bin     (out_bin),
    .out_sample  (out_sample)
  );

  always #5 clk = ~clk;

  logic [31:0] samples [64 * MAX_FRAMES];
  logic [31:0] expected [64 * MAX_FRAMES];
  logic        tags [MAX_FRAMES];
  logic [31:0] counts [1];

  string vectors;
  int    seed = 1;
  int    stall_percent = 30;
  int    gap_percent = 30;
  int    frames;
  int    sent = 0;
  int    received = 0;
  int    position = 0;
  int    passed = 0;
  int    failed = 0;
  int    cycle = 0;
  int    first_in_cycle = -1;
  int    latency = -1;
  bit    sending = 1'b0;

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    for (int b = 0; b < 6; b++)
      bit_reverse[b] = value[5 - b];
  endfunction

  // Load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = ".";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($urandom(seed));
    $readmemh({vectors, "/counts.hex"}, counts);
    frames = int'(counts[0]);
    $readmemh({vectors, "/samples.hex"}, samples, 0, 64 * frames - 1);
    $readmemh({vectors, "/expected.hex"}, expected, 0, 64 * frames - 1);
    $readmemh({vectors, "/tags.hex"}, tags, 0, frames - 1);
    $display("fft64: %0d frames, seed %0d, stall %0d%%, gaps %0d%%", frames, seed, stall_percent, gap_percent);
  end

  // Release reset
  initial begin
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // Drive and check in unstalled cycles
  always @(negedge clk) begin
    if (rst_n && !stall) begin
      cycle++;
      if (out_valid) begin
        if (latency < 0)
          latency = cycle - first_in_cycle;
        if (out_tag === tags[received] && out_bin === bit_reverse(6'(position))
            && out_sample === expected[64 * received + position]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10)
            $display("  FAIL frame %0d output %0d: tag %0d bin %0d sample %08x, expected tag %0d bin %0d sample %08x",
                     received, position, out_tag, out_bin, out_sample, tags[received],
                     bit_reverse(6'(position)), expected[64 * received + position]);
        end
        position++;
        if (position == 64) begin
          position = 0;
          received++;
          if (received % 100 == 0)
            $display("  %0d frames checked", received);
        end
      end

      // Start frames at phase 0, with gaps of whole frames
      if (phase == 6'd0)
        sending = sent < frames && $urandom_range(99) >= gap_percent;
      in_valid = sending;
      if (sending) begin
        in_tag = tags[sent];
        in_sample = samples[64 * sent + int'(phase)];
        if (first_in_cycle < 0)
          first_in_cycle = cycle;
        if (phase == 6'd63)
          sent++;
      end else begin
        in_tag = 1'($urandom);
        in_sample = $urandom;
      end
    end
    stall = ($urandom_range(99) < stall_percent);
  end

  // Finish
  initial begin
    wait (rst_n);
    while (received < frames)
      @(posedge clk);
    repeat (200) @(posedge clk);
    $display("fft64: latency %0d cycles from a frame's first sample to its first output", latency);
    $display("fft64: %0d checks passed, %0d failed", passed, failed);
    if (failed == 0 && passed == 64 * frames)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd50 * 64'd1000000);
    $display("fft64: time-out after %0d of %0d frames", received, frames);
    $display("TEST FAIL");
    $finish;
  end

endmodule
