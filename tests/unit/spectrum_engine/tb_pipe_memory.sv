// Pipeline SRAM port model for unit tests

module tb_pipe_memory #(
  parameter int ADDRESS_BITS = 9,
  parameter int PORTS = 1
) (
  input  logic                    clk,
  input  logic                    stall,
  input  logic                    a_enable,
  input  logic                    a_write,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic [31:0]             a_write_data,
  output logic [31:0]             a_read_data,
  input  logic                    b_enable,
  input  logic                    b_write,
  input  logic [ADDRESS_BITS-1:0] b_address,
  input  logic [31:0]             b_write_data,
  output logic [31:0]             b_read_data
);

  logic [31:0] memory [2 ** ADDRESS_BITS];
  logic [31:0] a_macro;
  logic [31:0] a_captured;
  logic [31:0] b_macro;
  logic [31:0] b_captured;

  // fill with noise, as after power-up
  initial begin
    for (int n = 0; n < 2 ** ADDRESS_BITS; n++) begin
      memory[n] = $urandom;
    end
  end

  // act only in unstalled cycles, data two unstalled cycles after the request
  // Reads that were not requested return noise, so a misaligned capture fails.
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (PORTS == 1 && b_enable) begin
        $error("tb_pipe_memory: port B used on a single-port store");
      end
      if (a_enable && b_enable && a_address == b_address && (a_write || b_write)) begin
        $error("tb_pipe_memory: both ports on address %0d with a write", a_address);
      end
      if (a_enable && a_write) begin
        memory[a_address] <= a_write_data;
      end
      if (b_enable && b_write) begin
        memory[b_address] <= b_write_data;
      end
      a_macro <= a_enable && !a_write ? memory[a_address] : $urandom;
      b_macro <= b_enable && !b_write ? memory[b_address] : $urandom;
      a_captured <= a_macro;
      b_captured <= b_macro;
    end
  end

  assign a_read_data = a_captured;
  assign b_read_data = b_captured;

endmodule
