// Remodulator unit testbench

`timescale 1ns / 1ps

module remodulator_tb;

  localparam int MAX_SYMBOLS = 1 << 17;
  localparam int MAX_BURSTS  = 1 << 12;
  localparam int VARIANTS    = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         stall = 1'b0;
  logic         start = 1'b0;
  logic [127:0] taps = 128'd0;
  logic [2:0]   modulation = 3'd0;
  logic         symbol_valid = 1'b0;
  logic [31:0]  symbol_word = 32'd0;
  logic         rhat_valid [VARIANTS];
  logic [31:0]  rhat [VARIANTS];
  logic [23:0]  received [VARIANTS];

  // One instance for each number of multipliers
  for (genvar v = 0; v < VARIANTS; v++) begin : g_dut
    remodulator #(
      .MULTIPLIERS (v + 2)
    ) dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .stall        (stall),
      .test_enable  (1'b0),
      .start        (start),
      .taps         (taps),
      .modulation   (modulation),
      .symbol_valid (symbol_valid),
      .symbol_word  (symbol_word),
      .rhat_valid   (rhat_valid[v]),
      .rhat         (rhat[v]),
      .received     (received[v])
    );
  end

  always #5 clk = ~clk;

  logic [35:0]  stimulus [MAX_SYMBOLS];
  logic [55:0]  expected [MAX_SYMBOLS];
  logic [127:0] burst_taps [MAX_BURSTS];
  logic [31:0]  counts [2];

  string vectors;
  int    seed = 1;
  int    stall_percent = 30;
  int    stall_offset = -1;
  bit    stall_sweep = 1'b0;
  int    offset;
  int    stalled_cycles = 0;
  logic [15:0] stall_plan = 16'd0;
  bit    overlap = 1'b0;
  bit    scramble = 1'b0;
  bit    scrambled = 1'b0;
  logic [164:0] held;
  int    symbols;
  int    bursts;
  int    sent = 0;
  int    burst = 0;
  int    checked [VARIANTS] = '{0, 0, 0};
  int    passed = 0;
  int    failed = 0;
  int    wait_cycles = 0;
  bit    feeding = 1'b0;
  bit    last_was_symbol = 1'b0;

  function automatic bit all_checked();
    for (int v = 0; v < VARIANTS; v++)
      if (checked[v] != sent)
        return 1'b0;
    return 1'b1;
  endfunction

  // Load vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = ".";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("stall_offset=%d", stall_offset));
    stall_sweep = $test$plusargs("stall_sweep");
    overlap = $test$plusargs("overlap");
    scramble = $test$plusargs("scramble");
    void'($urandom(seed));
    $readmemh({vectors, "/counts.hex"}, counts);
    symbols = int'(counts[0]);
    bursts = int'(counts[1]);
    $readmemh({vectors, "/stimulus.hex"}, stimulus, 0, symbols - 1);
    $readmemh({vectors, "/expected.hex"}, expected, 0, symbols - 1);
    $readmemh({vectors, "/taps.hex"}, burst_taps, 0, bursts - 1);
    if (stall_sweep)
      $display("remodulator: %0d bursts, %0d symbols, seed %0d, one stall at 0 to 7 cycles after each symbol",
               bursts, symbols, seed);
    else if (stall_offset >= 0)
      $display("remodulator: %0d bursts, %0d symbols, seed %0d, one stall at cycle %0d after each symbol",
               bursts, symbols, seed, stall_offset);
    else
      $display("remodulator: %0d bursts, %0d symbols, seed %0d, stall %0d%%", bursts, symbols, seed, stall_percent);
    if (overlap)
      $display("remodulator: each burst starts while the last one drains");
    if (scramble)
      $display("remodulator: inputs scrambled in stalled cycles");
  end

  // Release reset
  initial begin
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // Drive and check in unstalled cycles
  always @(negedge clk) begin
    if (scrambled) begin
      {start, symbol_valid, symbol_word, modulation, taps} = held;
      scrambled = 1'b0;
    end

    if (rst_n && !stall) begin
      for (int v = 0; v < VARIANTS; v++) begin
        if (rhat_valid[v]) begin
          if ({received[v], rhat[v]} === expected[checked[v]]) begin
            passed++;
          end else begin
            failed++;
            if (failed <= 10)
              $display("  FAIL %0d multipliers, symbol %0d: got %06x %08x, expected %014x",
                       v + 2, checked[v], received[v], rhat[v], expected[checked[v]]);
          end
          checked[v]++;
        end
      end

      // Start a burst once the last one has left, or in overlap two cycles after its last symbol
      start = 1'b0;
      symbol_valid = 1'b0;
      if (sent < symbols && !feeding && (overlap ? !last_was_symbol : all_checked())) begin
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else begin
          start = 1'b1;
          taps = burst_taps[burst];
          modulation = stimulus[sent][34:32];
          feeding = 1'b1;
          last_was_symbol = 1'b0;
          burst++;
          if (burst % 50 == 0)
            $display("  burst %0d started", burst);
        end
      end

      // Send symbols at most every other cycle, in overlap often with the start
      if (feeding && !last_was_symbol && (!start || $urandom_range(overlap ? 1 : 3) == 0) && $urandom_range(3) != 0) begin
        symbol_valid = 1'b1;
        symbol_word = stimulus[sent][31:0];

        // Plan one stall cycle at a fixed offset from the cycle that offers the symbol
        offset = stall_sweep ? sent % 8 : stall_offset;
        if (offset >= 0)
          stall_plan[offset] = 1'b1;
        sent++;
        if (sent == symbols || stimulus[sent][35]) begin
          feeding = 1'b0;
          wait_cycles = overlap && $urandom_range(1) ? 0 : $urandom_range(3);
        end
      end
      last_was_symbol = symbol_valid;
    end

    // Stall by the plan or at random
    if (stall_sweep || stall_offset >= 0) begin
      stall = stall_plan[0];
      stall_plan = stall_plan >> 1;
    end else begin
      stall = ($urandom_range(99) < stall_percent);
    end
    if (stall && rst_n)
      stalled_cycles++;

    // Scramble the inputs that a stalled cycle must ignore, and give them back before the next cycle
    if (stall && scramble) begin
      held = {start, symbol_valid, symbol_word, modulation, taps};
      {start, symbol_valid} = 2'($urandom);
      symbol_word = $urandom;
      modulation = 3'($urandom);
      taps = {$urandom, $urandom, $urandom, $urandom};
      scrambled = 1'b1;
    end
  end

  // Finish
  initial begin
    wait (rst_n);
    while (!(sent == symbols && all_checked()))
      @(posedge clk);
    repeat (4) @(posedge clk);
    $display("remodulator: %0d checks passed, %0d failed, %0d cycles stalled", passed, failed, stalled_cycles);
    if (failed == 0 && passed == VARIANTS * symbols)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd50 * 64'd1000000);
    $display("remodulator: time-out after %0d of %0d symbols", sent, symbols);
    $display("TEST FAIL");
    $finish;
  end

endmodule
