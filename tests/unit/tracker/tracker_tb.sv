// Tracker unit testbench

`timescale 1ns / 1ps

module tracker_tb;

  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_BURSTS  = 1 << 12;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall = 1'b0;
  logic        start = 1'b0;
  logic [3:0]  step = 4'd0;
  logic        sample_valid = 1'b0;
  logic [31:0] rhat = 32'd0;
  logic [23:0] received = 24'd0;
  logic        error_valid;
  logic [31:0] error;
  logic [31:0] gain;

  tracker dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .test_enable  (1'b0),
    .start        (start),
    .step         (step),
    .sample_valid (sample_valid),
    .rhat         (rhat),
    .received     (received),
    .error_valid  (error_valid),
    .error        (error),
    .gain         (gain)
  );

  always #5 clk = ~clk;

  logic [63:0] stimulus [MAX_SAMPLES];
  logic [31:0] expected_error [MAX_SAMPLES];
  logic [31:0] expected_gain [MAX_BURSTS];
  logic [31:0] counts [2];

  string vectors;
  int    seed = 1;
  int    stall_percent = 30;
  int    samples;
  int    bursts;
  int    sent = 0;
  int    checked = 0;
  int    finished_bursts = 0;
  int    passed = 0;
  int    failed = 0;
  int    wait_cycles = 0;
  bit    feeding = 1'b0;
  bit    last_was_sample = 1'b0;

  task automatic compare(input string what, input int index, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen === wanted) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("  FAIL %s %0d: got %08x, expected %08x", what, index, seen, wanted);
    end
  endtask

  // Load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = ".";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($urandom(seed));
    $readmemh({vectors, "/counts.hex"}, counts);
    samples = int'(counts[0]);
    bursts = int'(counts[1]);
    $readmemh({vectors, "/stimulus.hex"}, stimulus, 0, samples - 1);
    $readmemh({vectors, "/errors.hex"}, expected_error, 0, samples - 1);
    $readmemh({vectors, "/gains.hex"}, expected_gain, 0, bursts - 1);
    $display("tracker: %0d bursts, %0d samples, seed %0d, stall %0d%%", bursts, samples, seed, stall_percent);
  end

  // Release reset
  initial begin
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // Drive and check in unstalled cycles
  always @(negedge clk) begin
    if (rst_n && !stall) begin
      if (error_valid) begin
        compare("error", checked, error, expected_error[checked]);
        checked++;
        if (checked == samples || stimulus[checked][60]) begin
          compare("gain", finished_bursts, gain, expected_gain[finished_bursts]);
          finished_bursts++;
          if (finished_bursts % 50 == 0)
            $display("  %0d bursts checked", finished_bursts);
        end
      end

      start = 1'b0;
      sample_valid = 1'b0;
      if (sent < samples && !feeding && checked == sent) begin
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else begin
          start = 1'b1;
          step = stimulus[sent][59:56];
          feeding = 1'b1;
          last_was_sample = 1'b0;
        end
      end
      if (feeding && !last_was_sample && (!start || $urandom_range(3) == 0) && $urandom_range(3) != 0) begin
        sample_valid = 1'b1;
        rhat = stimulus[sent][31:0];
        received = stimulus[sent][55:32];
        sent++;
        if (sent == samples || stimulus[sent][60]) begin
          feeding = 1'b0;
          wait_cycles = $urandom_range(3);
        end
      end
      last_was_sample = sample_valid;
    end
    stall = ($urandom_range(99) < stall_percent);
  end

  // Finish
  initial begin
    wait (rst_n);
    while (finished_bursts < bursts)
      @(posedge clk);
    repeat (4) @(posedge clk);
    $display("tracker: %0d checks passed, %0d failed", passed, failed);
    if (failed == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd50 * 64'd1000000);
    $display("tracker: time-out after %0d of %0d samples", checked, samples);
    $display("TEST FAIL");
    $finish;
  end

endmodule
