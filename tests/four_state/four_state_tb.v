// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  parameter real PERIOD_NS = 8.51;
  parameter integer CORE_RESET_CYCLES = 4;
  parameter integer AXIL_RESET_CYCLES = 4;
  parameter integer RUN_CYCLES = 400;

  reg clk = 1'b0;
  reg s_axil_aclk = 1'b0;
  reg rst_n = 1'b0;
  reg s_axil_aresetn = 1'b0;

  wire s_burst_tready;
  wire [63:0] m_rec_tdata;
  wire m_rec_tvalid;
  wire m_rec_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire irq;
  wire [7:0] scan_out;

  // Hold every other input at its idle level
  bokaro_ina dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_burst_tdata  (32'd0),
    .s_burst_tvalid (1'b0),
    .s_burst_tlast  (1'b0),
    .s_burst_tready (s_burst_tready),
    .m_rec_tdata    (m_rec_tdata),
    .m_rec_tvalid   (m_rec_tvalid),
    .m_rec_tlast    (m_rec_tlast),
    .m_rec_tready   (1'b1),
    .s_axil_awaddr  (13'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (13'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Generate both clocks, rising edges aligned
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    s_axil_aclk = ~s_axil_aclk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  // Count the rising edges of each clock since its reset pin fell
  integer core_edges = 0;
  integer axil_edges = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_edges = core_edges + 1;
  end

  always @(posedge s_axil_aclk) begin
    axil_edges = axil_edges + 1;
  end

  // Release each reset after its minimum length
  initial begin
    $display("[0] both resets low, core for %0d clk cycles, AXI4-Lite for %0d s_axil_aclk cycles", CORE_RESET_CYCLES,
             AXIL_RESET_CYCLES);
    wait (core_edges == CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%0d] rst_n released", cycle);
  end

  initial begin
    wait (axil_edges == AXIL_RESET_CYCLES);
    @(negedge clk);
    s_axil_aresetn = 1'b1;
    $display("[%0d] s_axil_aresetn released", cycle);
  end

  // Check the control outputs in the middle of every cycle once each reset has acted
  integer errors = 0;
  integer core_checks = 0;
  integer axil_checks = 0;
  integer scan_checks = 0;

  task check_bit;
    input value;
    input [8*16-1:0] name;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 20) $display("ERROR: %0s is %b at cycle %0d", name, value, cycle);
      end
    end
  endtask

  // The scan chains hold registers of both resets: chain 3 ends on an IRQ event register, which is clocked by clk
  // and cleared by the AXI4-Lite reset alone (doc/interface.rst, Resets). scan_out is therefore checked once both
  // resets have acted.
  always @(negedge clk) begin
    if (core_edges >= 2) begin
      check_bit(s_burst_tready, "s_burst_tready");
      check_bit(m_rec_tvalid, "m_rec_tvalid");
      check_bit(m_rec_tlast, "m_rec_tlast");
      if (axil_edges >= 2) begin
        for (integer k = 0; k < 8; k = k + 1) check_bit(scan_out[k], "scan_out");
        scan_checks = scan_checks + 1;
      end
      core_checks = core_checks + 1;
    end
    if (axil_edges >= 2) begin
      check_bit(s_axil_awready, "s_axil_awready");
      check_bit(s_axil_wready, "s_axil_wready");
      check_bit(s_axil_bvalid, "s_axil_bvalid");
      check_bit(s_axil_arready, "s_axil_arready");
      check_bit(s_axil_rvalid, "s_axil_rvalid");
      check_bit(irq, "irq");
      axil_checks = axil_checks + 1;
    end
  end

  // Report progress and judge the run
  initial begin
    wait (core_edges == 2);
    $display("[%0d] core reset acted, checking s_burst_tready, m_rec_tvalid and m_rec_tlast", cycle);
    wait (axil_edges == 2);
    $display("[%0d] AXI4-Lite reset acted, checking its ready and valid outputs, irq and scan_out", cycle);
    wait (cycle == RUN_CYCLES / 2);
    $display("[%0d] %0d errors so far", cycle, errors);
    wait (cycle == RUN_CYCLES);
    @(negedge clk);
    #1;
    $display("[%0d] %0d core, %0d AXI4-Lite and %0d scan cycles checked, %0d errors", cycle, core_checks, axil_checks,
             scan_checks, errors);
    if (errors == 0 && core_checks >= RUN_CYCLES - 2 && axil_checks >= RUN_CYCLES - 4 && scan_checks >= RUN_CYCLES - 4)
      $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
