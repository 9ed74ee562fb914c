// Forced pipeline stall

module stall_forcing #(
  parameter int PERCENT = 30
) (
  input logic       clk,
  input logic       rst_n,
  input logic       stall,
  input logic       record_pending,
  input logic       record_room,
  input logic       pipeline_empty,
  input logic [1:0] bank_full,
  input logic       error_valid,
  input logic       error_write_enable,
  input logic       held_valid,
  input logic       error_read_enable,
  input logic       burst_read_enable,
  input logic       burst_power_a_enable,
  input logic       burst_power_b_enable,
  input logic       finish,
  input logic       readback_request
);

  string path = $sformatf("%m");
  int unsigned percent = PERCENT;
  int unsigned seed = 1;
  logic [31:0] random_state;
  logic forcing = 1'b0;
  logic own_stall;
  int errors_owed = 0;
  longint unsigned cycle = 0;
  longint unsigned forced = 0;
  longint unsigned stalled = 0;
  longint unsigned stalled_held = 0;
  longint unsigned stalled_error_read = 0;
  longint unsigned stalled_burst_read = 0;
  longint unsigned stalled_burst_power = 0;
  longint unsigned stalled_push = 0;
  longint unsigned stalled_release = 0;
  longint unsigned stalled_readback = 0;
  longint unsigned error_writes = 0;
  longint unsigned violations = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Seed the pattern
  initial begin
    void'($value$plusargs("stall_seed=%d", seed));
    void'($value$plusargs("stall_percent=%d", percent));
    random_state = 32'h2545F491 ^ seed;
    $display("[0] %s: pipeline stall forced in %0d%% of cycles, seed %0d", path, percent, seed);
  end

  // Pick each cycle's forced stall
  // Release at the clock edge and force 1 ns after it. A released stall keeps its forced value until the stall
  // register writes it at that edge, and a stall that rises after the edge, as a register output does, races no flop.
  always @(posedge clk) begin
    bit pick;
    check_stall();
    random_state = xorshift(random_state);
    pick = rst_n && random_state % 100 < percent;
    if (forcing && !pick) begin
      release bokaro_ina.stall;
      forcing = 1'b0;
    end
    if (pick) begin
      forced++;
      if (!forcing) begin
        #1ns;
        if (rst_n) begin
          force bokaro_ina.stall = 1'b1;
          forcing = 1'b1;
        end
      end
    end
  end

  // Release in a core reset
  always @(negedge rst_n) begin
    if (forcing) begin
      release bokaro_ina.stall;
      forcing = 1'b0;
    end
  end

  // Follow the stall register of the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) own_stall <= 1'b0;
    else own_stall <= (record_pending & ~record_room) | (pipeline_empty & ~|bank_full);
  end

  // Check that the stall is forced or raised by the design
  function automatic void check_stall();
    if (rst_n && stall !== (forcing | own_stall)) begin
      violations++;
      $display("ERROR: %s: stall is %b, forced %b and raised by the design %b (cycle %0d, %0t)", path, stall, forcing,
               own_stall, cycle, $time);
    end
  endfunction

  // Check the error writes
  // Each error of an unstalled cycle owes one write, made in that cycle or held to the next unstalled one.
  always @(posedge clk) begin
    if (!rst_n) begin
      errors_owed = 0;
    end else begin
      if (!stall) begin
        if (errors_owed > 0 && !error_write_enable) begin
          violations++;
          $display("ERROR: %s: held error write lost (cycle %0d, %0t)", path, cycle, $time);
        end
        errors_owed = errors_owed + int'(error_valid) - int'(error_write_enable);
        if (errors_owed > 1 || errors_owed < 0) begin
          violations++;
          $display("ERROR: %s: %0d error writes owed (cycle %0d, %0t)", path, errors_owed, cycle, $time);
          errors_owed = 0;
        end
        if (error_write_enable) error_writes++;
      end
    end
  end

  // Count where the stall lands
  always @(posedge clk) begin
    if (rst_n && stall) begin
      stalled++;
      if (held_valid) stalled_held++;
      if (error_read_enable) stalled_error_read++;
      if (burst_read_enable) stalled_burst_read++;
      if (burst_power_a_enable || burst_power_b_enable) stalled_burst_power++;
      if (record_pending && record_room) stalled_push++;
      if (finish) stalled_release++;
      if (readback_request) stalled_readback++;
    end
    cycle++;
  end

  // Report
  final begin
    $display("STALLS %s: %0d cycles, %0d forced, %0d stalled, %0d with a held write, %0d with an error store read, %0d with a burst bank read, %0d with a burst power access, %0d with a record push, %0d with a bank release, %0d with a read-back",
             path, cycle, forced, stalled, stalled_held, stalled_error_read, stalled_burst_read, stalled_burst_power,
             stalled_push, stalled_release, stalled_readback);
    if (error_writes > 0 && (stalled == 0 || stalled_held == 0)) begin
      violations++;
      $display("ERROR: %s: %0d error writes, %0d stalled cycles, %0d of them with a held write", path, error_writes,
               stalled, stalled_held);
    end
    $display("STALLS %s: %0d error writes, %0d violations", path, error_writes, violations);
  end

endmodule

// Attach to the design
bind bokaro_ina stall_forcing u_stall_forcing (
  .clk                 (clk),
  .rst_n               (core_rst_n),
  .stall               (stall),
  .record_pending      (record_pending),
  .record_room         (record_room),
  .pipeline_empty      (pipeline_empty),
  .bank_full           (bank_full),
  .error_valid         (error_valid),
  .error_write_enable  (error_write_enable),
  .held_valid          (u_pipeline_control.held_valid),
  .error_read_enable   (error_read_enable),
  .burst_read_enable   (burst_read_enable),
  .burst_power_a_enable(burst_power_a_enable),
  .burst_power_b_enable(burst_power_b_enable),
  .finish              (u_pipeline_control.finish),
  .readback_request    (readback_chan_power_request | readback_chan_state_request | readback_burst_power_request)
);
