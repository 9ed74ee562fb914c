// Single-port SRAM wrapper

module sram_1p #(
  parameter ADDRESS_BITS = 9,
  parameter MACRO = "512x32"
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    stall,

  input  logic                    pipe_enable,
  input  logic                    pipe_write,
  input  logic [ADDRESS_BITS-1:0] pipe_address,
  input  logic [31:0]             pipe_write_data,
  output logic [31:0]             pipe_read_data,

  input  logic                    direct_enable,
  input  logic                    direct_write,
  input  logic [ADDRESS_BITS-1:0] direct_address,
  input  logic [31:0]             direct_write_data,

  input  logic                    readback_request,
  input  logic [ADDRESS_BITS-1:0] readback_address,
  output logic                    readback_done,
  output logic [31:0]             readback_data
);

  logic                    pipe_access;
  logic                    pipe_read;
  logic                    readback_access;
  logic                    readback_read;
  logic                    macro_enable;
  logic                    macro_write;
  logic                    macro_read;
  logic [ADDRESS_BITS-1:0] macro_address;
  logic [31:0]             macro_write_data;
  logic [31:0]             macro_read_data;
  logic                    capture_pending;
  logic                    capture_select;
  logic [31:0]             capture_0;
  logic [31:0]             capture_1;
  logic                    read_stage_1;
  logic                    read_stage_2;
  logic                    present_select;

  // Arbitrate the macro cycle
  assign pipe_access = pipe_enable & ~stall;
  assign pipe_read = pipe_access & ~pipe_write;
  assign readback_access = readback_request & ~readback_read & ~readback_done & ~direct_enable & ~pipe_access;

  assign macro_enable = direct_enable | pipe_access | readback_access;
  assign macro_write = direct_enable ? direct_write : pipe_access & pipe_write;
  assign macro_read = macro_enable & ~macro_write;
  assign macro_address = direct_enable ? direct_address : pipe_access ? pipe_address : readback_address;
  assign macro_write_data = direct_enable ? direct_write_data : pipe_write_data;

  // Capture DOUT the cycle after every pipeline read, stalled or not, into
  // alternate registers. A read in the last cycle before a stall leaves two
  // words in flight, and read-back may reuse DOUT during the stall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_select <= 1'b0;
    end else begin
      capture_pending <= pipe_read;
      if (capture_pending) begin
        capture_select <= ~capture_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_pending && !capture_select) begin
      capture_0 <= macro_read_data;
    end
    if (capture_pending && capture_select) begin
      capture_1 <= macro_read_data;
    end
  end

  // Present each word in the second unstalled cycle after its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_1 <= 1'b0;
      read_stage_2 <= 1'b0;
      present_select <= 1'b0;
    end else if (!stall) begin
      read_stage_1 <= pipe_read;
      read_stage_2 <= read_stage_1;
      if (read_stage_2) begin
        present_select <= ~present_select;
      end
    end
  end

  assign pipe_read_data = present_select ? capture_1 : capture_0;

  // Read back in a free macro cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_read <= 1'b0;
      readback_done <= 1'b0;
    end else begin
      readback_read <= readback_access;
      readback_done <= readback_read;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_read) begin
      readback_data <= macro_read_data;
    end
  end

  // Macro
  generate
    if (MACRO == "256x32") begin : macro_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_enable),
        .A_WEN      (macro_write),
        .A_REN      (macro_read),
        .A_ADDR     (macro_address),
        .A_DIN      (macro_write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_read_data),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN ({32{1'b0}}),
        .A_BIST_BM  ({32{1'b0}})
      );
    end else begin : macro_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (macro_enable),
        .A_WEN      (macro_write),
        .A_REN      (macro_read),
        .A_ADDR     (macro_address),
        .A_DIN      (macro_write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_read_data),
        .A_BM       ({32{1'b1}}),
        .A_BIST_CLK (1'b0),
        .A_BIST_EN  (1'b0),
        .A_BIST_MEN (1'b0),
        .A_BIST_WEN (1'b0),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR({ADDRESS_BITS{1'b0}}),
        .A_BIST_DIN ({32{1'b0}}),
        .A_BIST_BM  ({32{1'b0}})
      );
    end
  endgenerate

endmodule
