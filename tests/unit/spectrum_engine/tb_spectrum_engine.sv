// Spectrum engine unit test

module tb_spectrum_engine;

  localparam int MAX_BURSTS = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         stall = 1'b0;
  logic         stage2_start = 1'b0;
  logic [1:0]   stage2_slot = 2'd0;
  logic [9:0]   stage2_length = 10'd0;
  logic [9:0]   stage2_base = 10'd0;
  logic         stage2_busy;
  logic         stage2_done;
  logic         stage3_start = 1'b0;
  logic [1:0]   stage3_slot = 2'd0;
  logic [9:0]   stage3_length = 10'd0;
  logic [2:0]   stage3_channel = 3'd0;
  logic         stage3_busy;
  logic         stage3_done;
  logic         stage3_fitted;
  logic         stage3_model_valid;
  logic [31:0]  stage3_model_floor;
  logic [255:0] stage3_coefficients;
  logic [7:0]   fit_valid;
  logic [7:0]   spectrum_valid;
  logic         error_read_enable;
  logic         error_read_bank;
  logic [8:0]   error_read_address;
  logic [31:0]  error_read_data;
  logic         burst_power_a_enable;
  logic         burst_power_a_write;
  logic [7:0]   burst_power_a_address;
  logic [31:0]  burst_power_a_write_data;
  logic [31:0]  burst_power_a_read_data;
  logic         burst_power_b_enable;
  logic         burst_power_b_write;
  logic [7:0]   burst_power_b_address;
  logic [31:0]  burst_power_b_write_data;
  logic [31:0]  burst_power_b_read_data;
  logic         chan_power_enable;
  logic         chan_power_write;
  logic [8:0]   chan_power_address;
  logic [31:0]  chan_power_write_data;
  logic [31:0]  chan_power_read_data;
  logic         chan_state_enable;
  logic         chan_state_write;
  logic [7:0]   chan_state_address;
  logic [31:0]  chan_state_write_data;
  logic [31:0]  chan_state_read_data;
  logic [31:0]  unused_read_data [3];

  // vectors
  logic [31:0]  vector_count [1];
  logic [31:0]  info [MAX_BURSTS];
  logic [31:0]  errors [MAX_BURSTS * 512];
  logic [31:0]  expected_power [MAX_BURSTS * 64];
  logic [31:0]  expected_stage3 [MAX_BURSTS * 16];
  logic [31:0]  expected_chan_power [512];
  logic [31:0]  expected_chan_state [256];

  string        vectors;
  logic         trace;
  int           stall_percent;
  int           stage1_cycles;
  int           bursts;
  int           failures;
  int           checks;
  longint       cycle;
  longint       unstalled_cycles;

  spectrum_engine dut (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .stall                    (stall),
    .test_enable              (1'b0),
    .stage2_start             (stage2_start),
    .stage2_slot              (stage2_slot),
    .stage2_length            (stage2_length),
    .stage2_base              (stage2_base),
    .stage2_busy              (stage2_busy),
    .stage2_done              (stage2_done),
    .stage3_start             (stage3_start),
    .stage3_slot              (stage3_slot),
    .stage3_length            (stage3_length),
    .stage3_channel           (stage3_channel),
    .stage3_busy              (stage3_busy),
    .stage3_done              (stage3_done),
    .stage3_fitted            (stage3_fitted),
    .stage3_model_valid       (stage3_model_valid),
    .stage3_model_floor       (stage3_model_floor),
    .stage3_coefficients      (stage3_coefficients),
    .fit_valid                (fit_valid),
    .spectrum_valid           (spectrum_valid),
    .error_read_enable        (error_read_enable),
    .error_read_bank          (error_read_bank),
    .error_read_address       (error_read_address),
    .error_data_bank          (),
    .error_consumed           (),
    .error_read_data          (error_read_data),
    .burst_power_a_enable     (burst_power_a_enable),
    .burst_power_a_write      (burst_power_a_write),
    .burst_power_a_address    (burst_power_a_address),
    .burst_power_a_write_data (burst_power_a_write_data),
    .burst_power_a_read_data  (burst_power_a_read_data),
    .burst_power_b_enable     (burst_power_b_enable),
    .burst_power_b_write      (burst_power_b_write),
    .burst_power_b_address    (burst_power_b_address),
    .burst_power_b_write_data (burst_power_b_write_data),
    .burst_power_b_read_data  (burst_power_b_read_data),
    .chan_power_enable        (chan_power_enable),
    .chan_power_write         (chan_power_write),
    .chan_power_address       (chan_power_address),
    .chan_power_write_data    (chan_power_write_data),
    .chan_power_read_data     (chan_power_read_data),
    .chan_state_enable        (chan_state_enable),
    .chan_state_write         (chan_state_write),
    .chan_state_address       (chan_state_address),
    .chan_state_write_data    (chan_state_write_data),
    .chan_state_read_data     (chan_state_read_data)
  );

  // stores
  tb_pipe_memory #(.ADDRESS_BITS(10), .PORTS(1)) u_error_banks (
    .clk (clk), .stall (stall),
    .a_enable (error_read_enable), .a_write (1'b0), .a_address ({error_read_bank, error_read_address}),
    .a_write_data (32'd0), .a_read_data (error_read_data),
    .b_enable (1'b0), .b_write (1'b0), .b_address (10'd0), .b_write_data (32'd0), .b_read_data (unused_read_data[0])
  );

  tb_pipe_memory #(.ADDRESS_BITS(8), .PORTS(2)) u_burst_power (
    .clk (clk), .stall (stall),
    .a_enable (burst_power_a_enable), .a_write (burst_power_a_write), .a_address (burst_power_a_address),
    .a_write_data (burst_power_a_write_data), .a_read_data (burst_power_a_read_data),
    .b_enable (burst_power_b_enable), .b_write (burst_power_b_write), .b_address (burst_power_b_address),
    .b_write_data (burst_power_b_write_data), .b_read_data (burst_power_b_read_data)
  );

  tb_pipe_memory #(.ADDRESS_BITS(9), .PORTS(1)) u_chan_power (
    .clk (clk), .stall (stall),
    .a_enable (chan_power_enable), .a_write (chan_power_write), .a_address (chan_power_address),
    .a_write_data (chan_power_write_data), .a_read_data (chan_power_read_data),
    .b_enable (1'b0), .b_write (1'b0), .b_address (9'd0), .b_write_data (32'd0), .b_read_data (unused_read_data[1])
  );

  tb_pipe_memory #(.ADDRESS_BITS(8), .PORTS(1)) u_chan_state (
    .clk (clk), .stall (stall),
    .a_enable (chan_state_enable), .a_write (chan_state_write), .a_address (chan_state_address),
    .a_write_data (chan_state_write_data), .a_read_data (chan_state_read_data),
    .b_enable (1'b0), .b_write (1'b0), .b_address (8'd0), .b_write_data (32'd0), .b_read_data (unused_read_data[2])
  );

  always #4.255 clk = ~clk;

  // check one word
  function automatic void expect_word(string what, int index, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      if (failures <= 20) begin
        $display("MISMATCH %s [%0d]: got %08x, expected %08x", what, index, seen, wanted);
      end
    end
  endfunction

  // load the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    if (!$value$plusargs("stall_percent=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("stage1_cycles=%d", stage1_cycles)) begin
      stage1_cycles = 0;
    end
    trace = $test$plusargs("trace");
    $readmemh({vectors, "/count.hex"}, vector_count);
    bursts = int'(vector_count[0]);
    if (bursts < 1 || bursts > MAX_BURSTS) begin
      $fatal(1, "bad burst count %0d", bursts);
    end
    $readmemh({vectors, "/info.hex"}, info, 0, bursts - 1);
    $readmemh({vectors, "/errors.hex"}, errors, 0, bursts * 512 - 1);
    $readmemh({vectors, "/power.hex"}, expected_power, 0, bursts * 64 - 1);
    $readmemh({vectors, "/stage3.hex"}, expected_stage3, 0, bursts * 16 - 1);
    $readmemh({vectors, "/chan_power.hex"}, expected_chan_power);
    $readmemh({vectors, "/chan_state.hex"}, expected_chan_state);
    $display("tb: %0d bursts from %s, stall %0d%%", bursts, vectors, stall_percent);
  end

  // reset, then random stalls
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!stall) begin
      unstalled_cycles <= unstalled_cycles + 1;
    end
    stall <= rst_n && ($urandom_range(99) < stall_percent);
  end

  initial begin
    cycle = 0;
    unstalled_cycles = 0;
  end

  // pipeline control, in unstalled cycles
  int     stage1_next = 0;
  int     stage1_count = 0;
  int     stage1_remaining = 0;
  logic   stage1_active = 1'b0;
  int     stage1_done_count = 0;
  int     stage2_next = 0;
  logic   stage2_active = 1'b0;
  longint stage2_started;
  int     stage2_done_count = 0;
  int     stage3_next = 0;
  logic   stage3_active = 1'b0;
  longint stage3_started;
  int     stage3_done_count = 0;
  longint stage2_total = 0;
  longint stage2_worst = 0;
  longint stage3_total = 0;
  longint stage3_worst = 0;
  longint stage3_fit_total = 0;
  int     stage3_fits = 0;
  longint previous_done = 0;
  longint finish_cycle = 0;
  longint interval_total = 0;
  int     interval_count = 0;

  function automatic int burst_length(int b);
    return int'(info[b][9:0]);
  endfunction

  logic [9:0] position;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      stage2_start <= 1'b0;
      stage3_start <= 1'b0;

      // stage 1: fill the error bank once its slot and bank are free
      if (stage1_active) begin
        stage1_remaining <= stage1_remaining - 1;
        if (stage1_remaining == 1) begin
          stage1_active <= 1'b0;
          stage1_done_count <= stage1_done_count + 1;
        end
      end else if (stage1_next < bursts && stage1_next - 4 < stage3_done_count && stage1_next - 2 < stage2_done_count) begin
        // Place each burst at ring position 512 b, with even words in bank 0
        for (int n = 0; n < burst_length(stage1_next); n++) begin
          position = 10'({stage1_next[0], 9'(n)});
          u_error_banks.memory[{position[0], position[9:1]}] = errors[stage1_next * 512 + n];
        end
        stage1_active <= 1'b1;
        stage1_remaining <= stage1_cycles > 0 ? stage1_cycles : 2 * burst_length(stage1_next) + 16;
        stage1_next <= stage1_next + 1;
      end

      // stage 2
      if (stage2_done) begin
        if (!stage2_active) begin
          failures++;
          $display("ERROR stage2_done without a burst");
        end
        stage2_active <= 1'b0;
        stage2_done_count <= stage2_done_count + 1;
        stage2_total += unstalled_cycles - stage2_started;
        if (unstalled_cycles - stage2_started > stage2_worst) begin
          stage2_worst = unstalled_cycles - stage2_started;
        end
      end else if (!stage2_active && stage2_next < stage1_done_count) begin
        stage2_start <= 1'b1;
        stage2_slot <= 2'(stage2_next);
        stage2_length <= 10'(burst_length(stage2_next));
        stage2_base <= {stage2_next[0], 9'd0};
        stage2_active <= 1'b1;
        stage2_started <= unstalled_cycles;
        stage2_next <= stage2_next + 1;
      end

      // stage 3
      if (stage3_done) begin
        int b;
        b = stage3_next - 1;
        if (!stage3_active) begin
          failures++;
          $display("ERROR stage3_done without a burst");
        end
        expect_word("fitted", b, 32'(stage3_fitted), 32'(expected_stage3[b * 16][0]));
        expect_word("model_valid", b, 32'(stage3_model_valid), 32'(expected_stage3[b * 16][1]));
        expect_word("fit_valid", b, 32'(fit_valid), 32'(expected_stage3[b * 16][15:8]));
        expect_word("spectrum_valid", b, 32'(spectrum_valid), 32'(expected_stage3[b * 16][23:16]));
        expect_word("model_floor", b, stage3_model_floor, expected_stage3[b * 16 + 1]);
        for (int j = 0; j < 8; j++) begin
          expect_word("coefficient", b * 8 + j, stage3_coefficients[32 * j +: 32], expected_stage3[b * 16 + 2 + j]);
        end
        stage3_active <= 1'b0;
        stage3_done_count <= stage3_done_count + 1;
        stage3_total += unstalled_cycles - stage3_started;
        if (unstalled_cycles - stage3_started > stage3_worst) begin
          stage3_worst = unstalled_cycles - stage3_started;
        end
        if (stage3_fitted) begin
          stage3_fits++;
          stage3_fit_total += unstalled_cycles - stage3_started;
        end
        if (b >= 8) begin
          interval_total += unstalled_cycles - previous_done;
          interval_count++;
        end
        previous_done = unstalled_cycles;
        if (b + 1 == bursts) begin
          finish_cycle = unstalled_cycles;
        end
        if (b % 8 == 7 || b + 1 == bursts) begin
          $display("tb: %0d bursts through stage 3 at cycle %0d", b + 1, unstalled_cycles);
        end
      end else if (!stage3_active && stage3_next < stage2_done_count) begin
        if (burst_length(stage3_next) >= 64) begin
          for (int k = 0; k < 64; k++) begin
            expect_word("burst_power", stage3_next * 64 + k,
                        u_burst_power.memory[{2'(stage3_next), 6'(k)}], expected_power[stage3_next * 64 + k]);
          end
        end
        stage3_start <= 1'b1;
        stage3_slot <= 2'(stage3_next);
        stage3_length <= 10'(burst_length(stage3_next));
        stage3_channel <= 3'(info[stage3_next][18:16]);
        stage3_active <= 1'b1;
        stage3_started <= unstalled_cycles;
        stage3_next <= stage3_next + 1;
      end
    end
  end

  // trace stage events
  always @(posedge clk) begin
    if (trace && !stall) begin
      if (stage2_start) $display("%0d: stage 2 start burst %0d", unstalled_cycles, stage2_next - 1);
      if (stage2_done) $display("%0d: stage 2 done", unstalled_cycles);
      if (stage3_start) $display("%0d: stage 3 start burst %0d", unstalled_cycles, stage3_next - 1);
      if (stage3_done) $display("%0d: stage 3 done", unstalled_cycles);
      if (dut.welch_frame_grant) $display("%0d: Welch frame", unstalled_cycles);
      if (dut.fold_frame_grant) $display("%0d: inverse frame", unstalled_cycles);
      if (dut.solve_start) $display("%0d: recursion start", unstalled_cycles);
      if (dut.solve_done) $display("%0d: recursion done", unstalled_cycles);
    end
  end

  // count fold reads held back by Welch, and inverse frames
  longint fold_deferred = 0;
  longint inverse_frames = 0;

  always @(posedge clk) begin
    if (rst_n && !stall) begin
      if (dut.u_fold.state == dut.u_fold.FOLD && !dut.u_fold.issue_bin[6] && !dut.u_fold.issue_blocked
          && dut.welch_read_request) begin
        fold_deferred++;
      end
      if (dut.fold_frame_grant) begin
        inverse_frames++;
      end
    end
  end

  // finish with the stores
  initial begin
    wait (rst_n);
    wait (bursts > 0 && stage3_done_count == bursts);
    repeat (4) @(posedge clk);
    for (int c = 0; c < 8; c++) begin
      if (spectrum_valid[c]) begin
        for (int k = 0; k < 64; k++) begin
          expect_word("chan_power", c * 64 + k, u_chan_power.memory[c * 64 + k], expected_chan_power[c * 64 + k]);
        end
      end
      if (fit_valid[c]) begin
        for (int w = 0; w < 18; w++) begin
          expect_word("chan_state", c * 32 + w, u_chan_state.memory[c * 32 + w], expected_chan_state[c * 32 + w]);
        end
      end
    end
    $display("tb: last burst done at unstalled cycle %0d, %0d cycles in all", finish_cycle, cycle);
    $display("tb: inverse frames %0d, fold reads held back by Welch for %0d cycles", inverse_frames, fold_deferred);
    $display("tb: stage 2 cycles per burst mean %0d worst %0d", stage2_total / bursts, stage2_worst);
    $display("tb: stage 3 cycles per burst mean %0d worst %0d", stage3_total / bursts, stage3_worst);
    if (stage3_fits > 0) begin
      $display("tb: stage 3 cycles per fitting burst mean %0d over %0d fits", stage3_fit_total / stage3_fits, stage3_fits);
    end
    if (interval_count > 0) begin
      $display("tb: stage 3 done interval mean %0d over the last %0d bursts", interval_total / interval_count, interval_count);
    end
    if (failures == 0) begin
      $display("TEST PASS %0d checks", checks);
    end else begin
      $display("TEST FAIL %0d of %0d checks", failures, checks);
    end
    $finish;
  end

  // watchdog
  initial begin
    longint last_progress;
    int last_count;
    wait (rst_n);
    last_progress = 0;
    last_count = 0;
    forever begin
      @(posedge clk);
      if (stage3_done_count != last_count) begin
        last_count = stage3_done_count;
        last_progress = cycle;
      end else if (cycle - last_progress > 20000) begin
        $display("TEST FAIL watchdog, %0d of %0d bursts done", stage3_done_count, bursts);
        $finish;
      end
    end
  end

endmodule
