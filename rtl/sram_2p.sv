// Two-port SRAM wrapper

module sram_2p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,

  input  logic        a_pipe_enable,
  input  logic        a_pipe_write,
  input  logic [7:0]  a_pipe_address,
  input  logic [31:0] a_pipe_write_data,
  output logic [31:0] a_pipe_read_data,

  input  logic        b_pipe_enable,
  input  logic        b_pipe_write,
  input  logic [7:0]  b_pipe_address,
  input  logic [31:0] b_pipe_write_data,
  output logic [31:0] b_pipe_read_data,

  input  logic        readback_request,
  input  logic [7:0]  readback_address,
  output logic        readback_done,
  output logic [31:0] readback_data
);

  logic        a_access;
  logic        b_access;
  logic        a_read;
  logic        b_read;
  logic        readback_idle;
  logic        a_readback;
  logic        b_readback;
  logic        a_writes_readback_word;
  logic        b_writes_readback_word;
  logic        a_macro_enable;
  logic        b_macro_enable;
  logic        a_macro_write;
  logic        b_macro_write;
  logic [7:0]  a_macro_address;
  logic [7:0]  b_macro_address;
  logic [31:0] a_macro_read_data;
  logic [31:0] b_macro_read_data;
  logic        a_capture_pending;
  logic        b_capture_pending;
  logic        a_capture_select;
  logic        b_capture_select;
  logic [31:0] a_capture_0;
  logic [31:0] a_capture_1;
  logic [31:0] b_capture_0;
  logic [31:0] b_capture_1;
  logic        a_read_stage_1;
  logic        a_read_stage_2;
  logic        b_read_stage_1;
  logic        b_read_stage_2;
  logic        a_present_select;
  logic        b_present_select;
  logic        a_readback_read;
  logic        b_readback_read;
  logic        readback_port_b;
  logic [31:0] a_readback_data;
  logic [31:0] b_readback_data;

  // Arbitrate each port, read-back on port A first
  assign a_access = a_pipe_enable & ~stall;
  assign b_access = b_pipe_enable & ~stall;
  assign a_read = a_access & ~a_pipe_write;
  assign b_read = b_access & ~b_pipe_write;
  assign readback_idle = ~a_readback_read & ~b_readback_read & ~readback_done;

  // Hold the read-back off while the other port writes its word
  // The macro has no conflict handling, so a read of the word that the other port writes in the same cycle is undefined.
  assign a_writes_readback_word = a_access & a_pipe_write & (a_pipe_address == readback_address);
  assign b_writes_readback_word = b_access & b_pipe_write & (b_pipe_address == readback_address);
  assign a_readback = readback_request & readback_idle & ~a_access & ~b_writes_readback_word;
  assign b_readback = readback_request & readback_idle & a_access & ~b_access & ~a_writes_readback_word;

  assign a_macro_enable = a_access | a_readback;
  assign b_macro_enable = b_access | b_readback;
  assign a_macro_write = a_access & a_pipe_write;
  assign b_macro_write = b_access & b_pipe_write;
  assign a_macro_address = a_access ? a_pipe_address : readback_address;
  assign b_macro_address = b_access ? b_pipe_address : readback_address;

  // Capture DOUT the cycle after every pipeline read into alternate registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_capture_pending <= 1'b0;
      b_capture_pending <= 1'b0;
      a_capture_select <= 1'b0;
      b_capture_select <= 1'b0;
    end else begin
      a_capture_pending <= a_read;
      b_capture_pending <= b_read;
      if (a_capture_pending) begin
        a_capture_select <= ~a_capture_select;
      end
      if (b_capture_pending) begin
        b_capture_select <= ~b_capture_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_capture_pending && !a_capture_select) begin
      a_capture_0 <= a_macro_read_data;
    end
    if (a_capture_pending && a_capture_select) begin
      a_capture_1 <= a_macro_read_data;
    end
    if (b_capture_pending && !b_capture_select) begin
      b_capture_0 <= b_macro_read_data;
    end
    if (b_capture_pending && b_capture_select) begin
      b_capture_1 <= b_macro_read_data;
    end
  end

  // Present each word in the second unstalled cycle after its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_stage_1 <= 1'b0;
      a_read_stage_2 <= 1'b0;
      b_read_stage_1 <= 1'b0;
      b_read_stage_2 <= 1'b0;
      a_present_select <= 1'b0;
      b_present_select <= 1'b0;
    end else if (!stall) begin
      a_read_stage_1 <= a_read;
      a_read_stage_2 <= a_read_stage_1;
      b_read_stage_1 <= b_read;
      b_read_stage_2 <= b_read_stage_1;
      if (a_read_stage_2) begin
        a_present_select <= ~a_present_select;
      end
      if (b_read_stage_2) begin
        b_present_select <= ~b_present_select;
      end
    end
  end

  assign a_pipe_read_data = a_present_select ? a_capture_1 : a_capture_0;
  assign b_pipe_read_data = b_present_select ? b_capture_1 : b_capture_0;

  // Read back in a cycle that leaves a port free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_readback_read <= 1'b0;
      b_readback_read <= 1'b0;
      readback_done <= 1'b0;
      readback_port_b <= 1'b0;
    end else begin
      a_readback_read <= a_readback;
      b_readback_read <= b_readback;
      readback_done <= a_readback_read | b_readback_read;
      if (a_readback_read || b_readback_read) begin
        readback_port_b <= b_readback_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_readback_read) begin
      a_readback_data <= a_macro_read_data;
    end
    if (b_readback_read) begin
      b_readback_data <= b_macro_read_data;
    end
  end

  assign readback_data = readback_port_b ? b_readback_data : a_readback_data;

  // Macro
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_macro_enable),
    .A_WEN      (a_macro_write),
    .A_REN      (a_macro_enable & ~a_macro_write),
    .A_ADDR     (a_macro_address),
    .A_DIN      (a_pipe_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (a_macro_read_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN ({32{1'b0}}),
    .A_BIST_BM  ({32{1'b0}}),
    .B_CLK      (clk),
    .B_MEN      (b_macro_enable),
    .B_WEN      (b_macro_write),
    .B_REN      (b_macro_enable & ~b_macro_write),
    .B_ADDR     (b_macro_address),
    .B_DIN      (b_pipe_write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (b_macro_read_data),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN ({32{1'b0}}),
    .B_BIST_BM  ({32{1'b0}})
  );

endmodule
