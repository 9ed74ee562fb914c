// Register block unit bench

module registers_tb;

  localparam real HALF_PERIOD = 8.51 / 2.0;
  localparam logic [12:0] IRQ_STATUS_ADDRESS = 13'h028;
  localparam int AXI_TIMEOUT = 100;
  localparam string EVENT_NAMES [3] = '{"record sent", "burst dropped", "fit made"};

  logic clk = 1'b0;
  logic s_axil_aclk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic rst_n;
  logic s_axil_aresetn = 1'b0;

  logic [12:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [12:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic irq;

  logic enable;
  logic [3:0] track_step;
  logic [15:0] impulse_multiple;
  logic [2:0] core_event = 3'd0;
  logic chan_power_request;
  logic [8:0] chan_power_address;
  logic chan_state_request;
  logic [7:0] chan_state_address;
  logic burst_power_request;
  logic [7:0] burst_power_address;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_pin_n),
    .test_mode   (1'b0),
    .reset_out_n (rst_n)
  );

  registers dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .s_axil_aclk         (s_axil_aclk),
    .s_axil_aresetn      (s_axil_aresetn),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (4'hF),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq),
    .enable              (enable),
    .track_step          (track_step),
    .impulse_multiple    (impulse_multiple),
    .stage1_busy         (1'b0),
    .stage2_busy         (1'b0),
    .stage3_busy         (1'b0),
    .burst_waiting       (1'b0),
    .stall               (1'b0),
    .record_beats        (5'd0),
    .fit_valid           (8'd0),
    .spectrum_valid      (8'd0),
    .burst_accepted      (1'b0),
    .burst_dropped       (core_event[1]),
    .record_sent         (core_event[0]),
    .fit_made            (core_event[2]),
    .chan_power_request  (chan_power_request),
    .chan_power_address  (chan_power_address),
    .chan_power_done     (1'b0),
    .chan_power_data     (32'd0),
    .chan_state_request  (chan_state_request),
    .chan_state_address  (chan_state_address),
    .chan_state_done     (1'b0),
    .chan_state_data     (32'd0),
    .burst_power_request (burst_power_request),
    .burst_power_address (burst_power_address),
    .burst_power_done    (1'b0),
    .burst_power_data    (32'd0)
  );

  int unsigned error_count = 0;
  int unsigned cases_checked = 0;

  // Rising edges of s_axil_aclk on every other clk rising edge
  initial begin
    forever begin
      #(HALF_PERIOD);
      clk = 1'b0;
      #(HALF_PERIOD);
      clk = 1'b1;
      s_axil_aclk = ~s_axil_aclk;
    end
  end

  initial begin
    #200000;
    $display("ERROR: watchdog");
    $display("TEST FAIL");
    $finish;
  end

  function automatic void error(input string text);
    $display("ERROR: %s (%0t)", text, $time);
    error_count++;
  endfunction

  // AXI4-Lite master
  // Drive and sample at the clk falling edge after each s_axil_aclk rising edge, clear of both clocks' edges.
  task automatic axi_point();
    @(negedge clk iff s_axil_aclk);
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data);
    int waited;
    axi_point();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    while (!(s_axil_awready && s_axil_wready) && waited < AXI_TIMEOUT) begin
      axi_point();
      waited++;
    end

    // Hold valid over the edge that takes it, then wait for the response
    axi_point();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (!s_axil_bvalid && waited < AXI_TIMEOUT) begin
      axi_point();
      waited++;
    end
    axi_point();
    s_axil_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) error($sformatf("write to %03h timed out", address));
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data);
    int waited;
    axi_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    while (!s_axil_arready && waited < AXI_TIMEOUT) begin
      axi_point();
      waited++;
    end
    axi_point();
    s_axil_arvalid = 1'b0;
    while (!s_axil_rvalid && waited < AXI_TIMEOUT) begin
      axi_point();
      waited++;
    end
    data = s_axil_rdata;
    axi_point();
    s_axil_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      error($sformatf("read of %03h timed out", address));
      data = 'x;
    end
  endtask

  // One event a cycle or two before the effect edge E of a core reset
  // The pin falls two clk edges before E, and the synchronizer drops rst_n just after E.
  task automatic event_before_reset(input int which, input int lead, input bit on_aclk_edge);
    logic [31:0] status;
    int edges_to_reset;

    axi_write(IRQ_STATUS_ADDRESS, 32'h7);
    axi_read(IRQ_STATUS_ADDRESS, status);
    if (status !== 32'd0) error($sformatf("IRQ_STATUS %08h at the start of a case, expected 0", status));

    // Count clk edges from an s_axil_aclk edge to place E on one or between two
    edges_to_reset = on_aclk_edge ? 6 : 7;
    @(posedge s_axil_aclk);
    for (int edge_index = 1; edge_index <= edges_to_reset; edge_index++) begin
      @(negedge clk);
      core_event = edge_index == edges_to_reset - lead + 1 ? 3'(1 << which) : 3'd0;
      if (edge_index == edges_to_reset - 1) rst_pin_n = 1'b0;
      @(posedge clk);
      if (edge_index == edges_to_reset && (s_axil_aclk == on_aclk_edge) !== 1'b1)
        error("effect edge at the wrong s_axil_aclk phase");
    end
    @(negedge clk);
    core_event = 3'd0;
    if (rst_n !== 1'b0) error("rst_n not low after the effect edge");

    // Hold the core reset, then release it
    repeat (6) @(negedge clk);
    rst_pin_n = 1'b1;
    repeat (6) @(negedge clk);

    axi_read(IRQ_STATUS_ADDRESS, status);
    cases_checked++;
    $display("%s %0d cycle%s before E, E %s: IRQ_STATUS %03b", EVENT_NAMES[which], lead, lead == 1 ? "" : "s",
             on_aclk_edge ? "on an s_axil_aclk edge" : "between s_axil_aclk edges", status[2:0]);
    if (status !== 32'(1 << which))
      error($sformatf("%s lost: IRQ_STATUS %08h, expected %08h", EVENT_NAMES[which], status, 32'(1 << which)));
  endtask

  initial begin
    logic [31:0] status;

    // Leave both resets
    repeat (8) @(negedge clk);
    rst_pin_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (8) @(negedge clk);

    // Event far from any reset
    $display("events away from a reset");
    axi_write(IRQ_STATUS_ADDRESS, 32'h7);
    for (int which = 0; which < 3; which++) begin
      @(negedge clk);
      core_event = 3'(1 << which);
      @(negedge clk);
      core_event = 3'd0;
    end
    repeat (6) @(negedge clk);
    axi_read(IRQ_STATUS_ADDRESS, status);
    if (status !== 32'h7) error($sformatf("IRQ_STATUS %08h after three events, expected 7", status));

    // Events in the last two cycles before the core reset, at both phases
    $display("events one and two cycles before a core reset takes effect");
    for (int phase = 0; phase < 2; phase++)
      for (int which = 0; which < 3; which++)
        for (int lead = 1; lead <= 2; lead++)
          event_before_reset(which, lead, phase == 0);

    $display("%0d cases checked, %0d errors", cases_checked, error_count);
    if (cases_checked != 12) error("not every case ran");
    if (error_count == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
