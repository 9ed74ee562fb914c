// Scan shift bench

`timescale 1ns/10ps

module scan_shift_tb;

  parameter real PERIOD_NS = 40.0;
  parameter integer CHAINS = 8;
  parameter integer MAX_CYCLES = 65536;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  integer length [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg [31:0] state [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer failed;
  reg [8*16:1] option;
  integer value;

  // Clock both ports in phase, with test mode and scan enable on and the resets off
  bokaro_ina dut (
    .clk            (clock),
    .rst_n          (1'b1),
    .s_axil_aclk    (clock),
    .s_axil_aresetn (1'b1),
    .s_burst_tdata  (32'd0),
    .s_burst_tvalid (1'b0),
    .s_burst_tlast  (1'b0),
    .s_burst_tready (),
    .m_rec_tdata    (),
    .m_rec_tvalid   (),
    .m_rec_tlast    (),
    .m_rec_tready   (1'b0),
    .s_axil_awaddr  (13'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (13'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the shift clock
  always begin
    #(PERIOD_NS / 2.0);
    clock = 1'b1;
    #(PERIOD_NS / 2.0);
    clock = 1'b0;
  end

  // Step a 32-bit xorshift generator
  function [31:0] next_state(input [31:0] value);
    reg [31:0] mixed;
    begin
      mixed = value ^ (value << 13);
      mixed = mixed ^ (mixed >> 17);
      next_state = mixed ^ (mixed << 5);
    end
  endfunction

  initial begin
    // Read the traced chain lengths
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(option, "length%0d=%%d", chain);
      if (!$value$plusargs(option, value) || value < 1) begin
        $display("SCAN-SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h01000193);
      errors[chain] = 0;
      checked[chain] = 0;
    end

    // Shift twice the longest chain, then once more to bring the last bits out
    cycles = 3 * longest;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("Shifting %0d cycles of %0.1f ns on %0d chains, longest %0d", cycles, PERIOD_NS, CHAINS, longest);

    // Drive each bit at the falling edge and compare the outputs 10 ns before the next rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][31];
      end
      sent[cycle] = scan_in;
      #(PERIOD_NS / 4.0);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== sent[cycle - length[chain]][chain]) begin
            if (errors[chain] < 5)
              $display("Chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                sent[cycle - length[chain]][chain]);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("Cycle %0d of %0d at %0d ns", cycle + 1, cycles, $time);
        $fflush;
      end
    end

    // Report each chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("Chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain], checked[chain],
        errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 2 * length[chain])
        failed = 1;
    end
    if (failed)
      $display("SCAN-SHIFT FAIL");
    else
      $display("SCAN-SHIFT PASS");
    $finish;
  end

endmodule
