// Pipeline stall

module stall_control (
  input  logic clk,
  input  logic rst_n,
  input  logic record_pending,
  input  logic record_room,
  input  logic pipeline_empty,
  input  logic burst_waiting,
  output logic stall
);

  logic result_backs_up;
  logic no_burst_ready;

  assign result_backs_up = record_pending & ~record_room;
  assign no_burst_ready = pipeline_empty & ~burst_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= result_backs_up | no_burst_ready;
    end
  end

endmodule
