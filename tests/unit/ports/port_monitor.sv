// SRAM port monitors

module two_port_monitor (
  input logic       clk,
  input logic       a_enable,
  input logic       a_write,
  input logic [7:0] a_address,
  input logic       a_readback,
  input logic       b_enable,
  input logic       b_write,
  input logic [7:0] b_address,
  input logic       b_readback
);

  string path = $sformatf("%m");
  longint unsigned cycle = 0;
  longint unsigned a_write_b_read = 0;
  longint unsigned b_write_a_read = 0;
  longint unsigned readback_beside_write = 0;
  longint unsigned violations = 0;

  logic a_reads;
  logic b_reads;
  logic a_writes;
  logic b_writes;

  // Decode the macro pins as the wrapper drives them
  assign a_reads = a_enable & ~a_write;
  assign b_reads = b_enable & ~b_write;
  assign a_writes = a_enable & a_write;
  assign b_writes = b_enable & b_write;

  // Count opposite-port pairs and flag a shared word
  always @(posedge clk) begin
    if ((a_writes && b_readback) || (b_writes && a_readback)) readback_beside_write++;
    if (a_writes && b_reads) begin
      a_write_b_read++;
      if (a_address == b_address) begin
        violations++;
        $display("ERROR: %s: port B reads word %0d that port A writes (cycle %0d, %0t)", path, b_address, cycle, $time);
      end
    end
    if (b_writes && a_reads) begin
      b_write_a_read++;
      if (a_address == b_address) begin
        violations++;
        $display("ERROR: %s: port A reads word %0d that port B writes (cycle %0d, %0t)", path, a_address, cycle, $time);
      end
    end
    cycle++;
  end

  // Report
  final begin
    $display("PORTS two-port %s: %0d cycles, %0d with A writing and B reading, %0d with B writing and A reading, %0d of them a read-back, %0d violations",
             path, cycle, a_write_b_read, b_write_a_read, readback_beside_write, violations);
  end

endmodule

module error_bank_monitor (
  input logic clk,
  input logic stall,
  input logic bank0_write,
  input logic bank0_read,
  input logic bank1_write,
  input logic bank1_read
);

  string path = $sformatf("%m");
  longint unsigned cycle = 0;
  longint unsigned writes [2] = '{0, 0};
  longint unsigned reads [2] = '{0, 0};
  longint unsigned crossed = 0;
  longint unsigned violations = 0;

  logic [1:0] write;
  logic [1:0] read;

  // Take the requests that act, those of unstalled cycles
  assign write = {bank1_write, bank0_write} & {2{~stall}};
  assign read = {bank1_read, bank0_read} & {2{~stall}};

  // Count each bank's accesses and flag a write that meets a read
  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write[bank]) writes[bank]++;
      if (read[bank]) reads[bank]++;
      if (write[bank] && read[bank]) begin
        violations++;
        $display("ERROR: %s: error bank %0d written and read in one unstalled cycle, read lost (cycle %0d, %0t)",
                 path, bank, cycle, $time);
      end
    end
    if ((write[0] && read[1]) || (write[1] && read[0])) crossed++;
    cycle++;
  end

  // Report
  final begin
    $display("PORTS error banks %s: %0d cycles, bank 0 written %0d and read %0d, bank 1 written %0d and read %0d, %0d with one bank written and the other read, %0d violations",
             path, cycle, writes[0], reads[0], writes[1], reads[1], crossed, violations);
  end

endmodule

// Attach to the design
bind sram_2p two_port_monitor u_two_port_monitor (
  .clk       (clk),
  .a_enable  (a_macro_enable),
  .a_write   (a_macro_write),
  .a_address (a_macro_address),
  .a_readback(a_readback),
  .b_enable  (b_macro_enable),
  .b_write   (b_macro_write),
  .b_address (b_macro_address),
  .b_readback(b_readback)
);

bind bokaro_ina error_bank_monitor u_error_bank_monitor (
  .clk        (clk),
  .stall      (stall),
  .bank0_write(error_bank0_write),
  .bank0_read (error_bank0_read),
  .bank1_write(error_bank1_write),
  .bank1_read (error_bank1_read)
);
