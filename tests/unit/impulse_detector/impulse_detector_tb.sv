// Impulse detector unit testbench

`timescale 1ns / 1ps

module impulse_detector_tb;

  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_BURSTS  = 1 << 12;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             stall = 1'b0;
  logic             start = 1'b0;
  logic [31:0]      floor_value = '0;
  logic             floor_valid = 1'b0;
  logic [15:0]      multiple = '0;
  logic             ready;
  logic             sample_valid = 1'b0;
  logic [31:0]      error = '0;
  logic             busy;
  logic [31:0]      error_energy;
  logic [8:0]       run_count;
  logic [9:0]       flagged_count;
  logic [7:0][8:0]  run_start;
  logic [7:0][9:0]  run_length;

  impulse_detector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .stall        (stall),
    .test_enable  (1'b0),
    .start        (start),
    .floor_value  (floor_value),
    .floor_valid  (floor_valid),
    .multiple     (multiple),
    .ready        (ready),
    .sample_valid (sample_valid),
    .error        (error),
    .busy         (busy),
    .error_energy (error_energy),
    .run_count    (run_count),
    .flagged_count(flagged_count),
    .run_start    (run_start),
    .run_length   (run_length)
  );

  always #5 clk = ~clk;

  logic [58:0]  settings [MAX_BURSTS];
  logic [31:0]  samples [MAX_SAMPLES];
  logic [215:0] results [MAX_BURSTS];
  logic [31:0]  counts [2];

  string vectors;
  int    seed = 1;
  int    stall_percent = 30;
  int    bursts;
  int    burst = 0;
  int    sample = 0;
  int    remaining = 0;
  int    phase = 0;
  int    passed = 0;
  int    failed = 0;
  bit    done = 1'b0;

  task automatic compare(input string what, input logic [215:0] seen, input logic [215:0] wanted);
    if (seen === wanted) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("  FAIL burst %0d %s: got %h, expected %h", burst, what, seen, wanted);
    end
  endtask

  // Load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($urandom(seed));
    $readmemh({vectors, "/counts.hex"}, counts);
    bursts = int'(counts[0]);
    $readmemh({vectors, "/settings.hex"}, settings, 0, bursts - 1);
    $readmemh({vectors, "/samples.hex"}, samples, 0, int'(counts[1]) - 1);
    $readmemh({vectors, "/results.hex"}, results, 0, bursts - 1);
    $display("%0d bursts, %0d samples, stall %0d%%", bursts, counts[1], stall_percent);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
  end

  // Drive one burst at a time: start, wait for the threshold, one sample
  // every other unstalled cycle, then wait for the results
  always @(posedge clk) begin
    stall <= $urandom_range(99) < stall_percent;
    if (rst_n && !done && !stall) begin
      case (phase)
        0: begin
          start <= 1'b1;
          floor_value <= settings[burst][31:0];
          multiple <= settings[burst][47:32];
          floor_valid <= settings[burst][48];
          remaining <= int'(settings[burst][58:49]);
          phase <= 1;
        end
        1: begin
          start <= 1'b0;
          phase <= 2;
        end
        2: begin
          if (ready) phase <= 3;
        end
        3: begin
          sample_valid <= 1'b1;
          error <= samples[sample];
          sample <= sample + 1;
          remaining <= remaining - 1;
          phase <= 4;
        end
        4: begin
          sample_valid <= 1'b0;
          phase <= remaining == 0 ? 5 : 3;
        end
        5: begin
          if (!busy) phase <= 6;
        end
        default: begin
          compare("error energy", 216'(error_energy), 216'(results[burst][31:0]));
          compare("run count", 216'(run_count), 216'(results[burst][40:32]));
          compare("flagged count", 216'(flagged_count), 216'(results[burst][57:48]));
          compare("run starts", 216'(run_start), 216'(results[burst][135:64]));
          compare("run lengths", 216'(run_length), 216'(results[burst][215:136]));
          burst <= burst + 1;
          phase <= 0;
          if (burst + 1 == bursts) done <= 1'b1;
        end
      endcase
    end
  end

  initial begin
    wait (done);
    $display("%0d checks passed, %0d failed", passed, failed);
    if (failed == 0 && passed == 5 * bursts) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100ms;
    $display("watchdog: burst %0d of %0d", burst, bursts);
    $display("TEST FAIL");
    $finish;
  end

endmodule
