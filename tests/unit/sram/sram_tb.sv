// SRAM wrapper unit testbench

`timescale 1ns / 1ps

module sram_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall = 1'b0;

  int seed = 1;
  int stall_percent = 30;
  int busy_percent = 60;
  int collide_percent = 0;
  int cycles = 20000;
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  bit running = 1'b0;

  task automatic compare(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen === wanted) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) $display("  FAIL cycle %0d %s: got %08x, expected %08x", cycle, what, seen, wanted);
    end
  endtask

  // Single-port wrapper
  logic        pipe_enable = 1'b0;
  logic        pipe_write = 1'b0;
  logic [8:0]  pipe_address = '0;
  logic [31:0] pipe_write_data = '0;
  logic [31:0] pipe_read_data;
  logic        direct_enable = 1'b0;
  logic [8:0]  direct_address = '0;
  logic [31:0] direct_write_data = '0;
  logic        readback_request = 1'b0;
  logic [8:0]  readback_address = '0;
  logic        readback_done;
  logic [31:0] readback_data;

  sram_1p #(
    .ADDRESS_BITS(9),
    .MACRO       ("512x32")
  ) u_single (
    .clk              (clk),
    .rst_n            (rst_n),
    .stall            (stall),
    .pipe_enable      (pipe_enable),
    .pipe_write       (pipe_write),
    .pipe_address     (pipe_address),
    .pipe_write_data  (pipe_write_data),
    .pipe_read_data   (pipe_read_data),
    .direct_enable    (direct_enable),
    .direct_write     (1'b1),
    .direct_address   (direct_address),
    .direct_write_data(direct_write_data),
    .readback_request (readback_request),
    .readback_address (readback_address),
    .readback_done    (readback_done),
    .readback_data    (readback_data)
  );

  // Two-port wrapper
  logic        a_enable = 1'b0;
  logic        a_write = 1'b0;
  logic [7:0]  a_address = '0;
  logic [31:0] a_write_data = '0;
  logic [31:0] a_read_data;
  logic        b_enable = 1'b0;
  logic        b_write = 1'b0;
  logic [7:0]  b_address = '0;
  logic [31:0] b_write_data = '0;
  logic [31:0] b_read_data;
  logic        dual_request = 1'b0;
  logic [7:0]  dual_address = '0;
  logic        dual_done;
  logic [31:0] dual_data;

  sram_2p u_dual (
    .clk              (clk),
    .rst_n            (rst_n),
    .stall            (stall),
    .a_pipe_enable    (a_enable),
    .a_pipe_write     (a_write),
    .a_pipe_address   (a_address),
    .a_pipe_write_data(a_write_data),
    .a_pipe_read_data (a_read_data),
    .b_pipe_enable    (b_enable),
    .b_pipe_write     (b_write),
    .b_pipe_address   (b_address),
    .b_pipe_write_data(b_write_data),
    .b_pipe_read_data (b_read_data),
    .readback_request (dual_request),
    .readback_address (dual_address),
    .readback_done    (dual_done),
    .readback_data    (dual_data)
  );

  always #5 clk = ~clk;

  // Reference contents. The pipeline and direct port write the lower half,
  // read-back reads the upper half, which is filled once at the start.
  logic [31:0] single_memory [512];
  logic [31:0] dual_memory [256];

  // Reads in flight: expected word and unstalled cycles seen
  logic [31:0] single_expected [$];
  int          single_age [$];
  logic [31:0] a_expected [$];
  int          a_age [$];
  logic [31:0] b_expected [$];
  int          b_age [$];
  int          single_wait = 0;
  int          dual_wait = 0;
  int          readbacks = 0;
  int          a_meetings = 0;
  int          b_meetings = 0;
  int          collisions = 0;

  // Age the reads of one port and check the one that is due
  task automatic age_reads(input string port, input logic [31:0] data, ref logic [31:0] expected [$], ref int age [$]);
    foreach (age[i]) age[i]++;
    if (age.size() > 0 && age[0] == 2) begin
      compare({port, " read"}, data, expected[0]);
      void'(expected.pop_front());
      void'(age.pop_front());
    end
  endtask

  always @(posedge clk) begin
    logic write;
    logic [7:0] collide_address;

    cycle <= cycle + 1;

    // Account for the cycle that ends at this edge
    if (rst_n && !stall) begin
      age_reads("single", pipe_read_data, single_expected, single_age);
      age_reads("port A", a_read_data, a_expected, a_age);
      age_reads("port B", b_read_data, b_expected, b_age);
      if (pipe_enable && pipe_write) single_memory[pipe_address] = pipe_write_data;
      if (pipe_enable && !pipe_write) begin
        single_expected.push_back(single_memory[pipe_address]);
        single_age.push_back(0);
      end
      if (a_enable && !a_write) begin
        a_expected.push_back(dual_memory[a_address]);
        a_age.push_back(0);
      end
      if (b_enable && !b_write) begin
        b_expected.push_back(dual_memory[b_address]);
        b_age.push_back(0);
      end
      if (a_enable && a_write) dual_memory[a_address] = a_write_data;
      if (b_enable && b_write) dual_memory[b_address] = b_write_data;
    end
    if (direct_enable) single_memory[direct_address] = direct_write_data;

    // Count read-back requests that meet a write of their word on the other port
    if (rst_n && dual_request && !dual_done && !stall) begin
      if (!a_enable && b_enable && b_write && b_address == dual_address) a_meetings++;
      if (a_enable && a_write && a_address == dual_address && !b_enable) b_meetings++;
    end

    // Check the read-backs
    if (readback_done) begin
      compare("single read-back", readback_data, single_memory[readback_address]);
      readbacks++;
    end
    if (dual_done) begin
      compare("dual read-back", dual_data, dual_memory[dual_address]);
      readbacks++;
    end
    single_wait <= readback_request && !readback_done ? single_wait + 1 : 0;
    dual_wait <= dual_request && !dual_done ? dual_wait + 1 : 0;
    if (single_wait > 200 || dual_wait > 200) begin
      failed++;
      $display("  FAIL cycle %0d: read-back waits", cycle);
    end

    // Drive the next cycle
    if (!running) begin
      // Fill both memories with the pipeline running free
      stall <= 1'b0;
      direct_enable <= cycle >= 8 && cycle < 520;
      direct_address <= 9'(cycle - 8);
      direct_write_data <= $urandom;
      a_enable <= cycle >= 8 && cycle < 264;
      a_write <= 1'b1;
      a_address <= 8'(cycle - 8);
      a_write_data <= $urandom;
      if (cycle == 530) begin
        running <= 1'b1;
      end
    end else begin
      stall <= $urandom_range(99) < stall_percent;

      // Single port: pipeline or direct, never both, and writes to the lower half
      pipe_enable <= 1'b0;
      direct_enable <= 1'b0;
      if ($urandom_range(99) < busy_percent) begin
        write = $urandom_range(1);
        pipe_enable <= 1'b1;
        pipe_write <= write;
        pipe_address <= {~write & 1'($urandom_range(1)), 8'($urandom_range(255))};
        pipe_write_data <= $urandom;
      end else if ($urandom_range(3) == 0) begin
        direct_enable <= 1'b1;
        direct_address <= 9'($urandom_range(255));
        direct_write_data <= $urandom;
      end

      // Two ports: port A writes and reads even words and port B odd ones,
      // both read the upper half too, so no word is written and read at once
      write = $urandom_range(1);
      a_enable <= $urandom_range(99) < busy_percent;
      a_write <= write;
      a_address <= {~write & 1'($urandom_range(1)), 6'($urandom_range(63)), 1'b0};
      a_write_data <= $urandom;
      write = $urandom_range(1);
      b_enable <= $urandom_range(99) < busy_percent;
      b_write <= write;
      b_address <= {~write & 1'($urandom_range(1)), 6'($urandom_range(63)), 1'b1};
      b_write_data <= $urandom;

      // Read back the upper halves, one request at a time
      if (readback_done) begin
        readback_request <= 1'b0;
      end else if (!readback_request && $urandom_range(7) == 0) begin
        readback_request <= 1'b1;
        readback_address <= 9'(256 + $urandom_range(255));
      end
      if (dual_done) begin
        dual_request <= 1'b0;
      end else if (!dual_request && $urandom_range(7) == 0) begin
        dual_request <= 1'b1;
        dual_address <= 8'(128 + $urandom_range(127));

        // Write the requested word on one port in the request's first cycle, the other port idle
        if ($urandom_range(99) < collide_percent) begin
          collide_address = 8'(128 + $urandom_range(127));
          dual_address <= collide_address;
          stall <= 1'b0;
          if ($urandom_range(1) == 0) begin
            a_enable <= 1'b0;
            b_enable <= 1'b1;
            b_write <= 1'b1;
            b_address <= collide_address;
          end else begin
            a_enable <= 1'b1;
            a_write <= 1'b1;
            a_address <= collide_address;
            b_enable <= 1'b0;
          end
        end
      end
    end
  end

  // Macro port monitor
  // The macro has no conflict handling, so a read of a word that the other port writes in the same cycle is undefined,
  // although the kit's model returns the old word.
  always @(posedge clk) begin
    if (u_dual.u_macro.A_MEN && u_dual.u_macro.B_MEN && u_dual.u_macro.A_ADDR == u_dual.u_macro.B_ADDR &&
        u_dual.u_macro.A_WEN != u_dual.u_macro.B_WEN) begin
      collisions++;
      failed++;
      if (collisions <= 10)
        $display("  FAIL cycle %0d: port %s reads word %0d that port %s writes", cycle, u_dual.u_macro.A_WEN ? "B" : "A",
                 u_dual.u_macro.A_ADDR, u_dual.u_macro.A_WEN ? "A" : "B");
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("busy=%d", busy_percent));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("collide=%d", collide_percent));
    void'($urandom(seed));
    $display("seed %0d, stall %0d%%, busy %0d%%, collide %0d%%, %0d cycles", seed, stall_percent, busy_percent,
             collide_percent, cycles);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (cycle == cycles);
    $display("%0d read-backs, %0d checks passed, %0d failed", readbacks, passed, failed);
    $display("read-backs meeting a write of their word: %0d on port A, %0d on port B; %0d port collisions", a_meetings,
             b_meetings, collisions);

    // Fail a collision run whose read-backs never met a write on either port
    if (collide_percent > 0 && (a_meetings == 0 || b_meetings == 0)) begin
      failed++;
      $display("  FAIL no read-back met a write of its word on each port");
    end
    if (failed == 0 && passed > cycles / 2) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
