// AXI4-Lite registers and read-back

module registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,
  // Only the word address is decoded, and every write updates the whole
  // register, so the low address bits and the byte strobes are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic [12:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        enable,
  output logic [3:0]  track_step,
  output logic [15:0] impulse_multiple,

  input  logic        stage1_busy,
  input  logic        stage2_busy,
  input  logic        stage3_busy,
  input  logic        burst_waiting,
  input  logic        stall,
  input  logic [4:0]  record_beats,
  input  logic [7:0]  fit_valid,
  input  logic [7:0]  spectrum_valid,

  input  logic        burst_accepted,
  input  logic        burst_dropped,
  input  logic        record_sent,
  input  logic        fit_made,

  output logic        chan_power_request,
  output logic [8:0]  chan_power_address,
  input  logic        chan_power_done,
  input  logic [31:0] chan_power_data,
  output logic        chan_state_request,
  output logic [7:0]  chan_state_address,
  input  logic        chan_state_done,
  input  logic [31:0] chan_state_data,
  output logic        burst_power_request,
  output logic [7:0]  burst_power_address,
  input  logic        burst_power_done,
  input  logic [31:0] burst_power_data
);

  localparam logic [10:0] ID_WORD           = 11'h000;
  localparam logic [10:0] CTRL_WORD         = 11'h001;
  localparam logic [10:0] TRACK_STEP_WORD   = 11'h002;
  localparam logic [10:0] IMP_MULT_WORD     = 11'h003;
  localparam logic [10:0] STATUS_WORD       = 11'h004;
  localparam logic [10:0] BURST_COUNT_WORD  = 11'h005;
  localparam logic [10:0] DROP_COUNT_WORD   = 11'h006;
  localparam logic [10:0] RECORD_COUNT_WORD = 11'h007;
  localparam logic [10:0] FIT_COUNT_WORD    = 11'h008;
  localparam logic [10:0] CHAN_VALID_WORD   = 11'h009;
  localparam logic [10:0] IRQ_STATUS_WORD   = 11'h00A;
  localparam logic [10:0] IRQ_ENABLE_WORD   = 11'h00B;

  localparam logic [1:0] CHAN_POWER  = 2'd1;
  localparam logic [1:0] CHAN_STATE  = 2'd2;
  localparam logic [1:0] BURST_POWER = 2'd3;

  logic        axi_rst_n;
  logic [10:0] write_word;
  logic [10:0] read_word;
  logic        write_ready;
  logic        read_ready;
  logic        write_lands;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status_next;
  logic [2:0]  irq_enable_next;
  logic [2:0]  irq_clear;
  logic [2:0]  event_pending;
  logic [2:0]  event_seen;
  logic [31:0] burst_count;
  logic [31:0] drop_count;
  logic [31:0] record_count;
  logic        record_counted;
  logic [31:0] fit_count;
  logic        core_active;
  logic [1:0]  read_region;
  logic [31:0] register_value;
  logic        readback_waiting;
  // Keep the read-back region as its two written bits. Synthesis would
  // otherwise recode it as a state machine, and the recoded flops have no
  // bit-by-bit partner in the check of the layout against the RTL.
  (* fsm_encoding = "none" *)
  logic [1:0]  readback_region;
  logic [8:0]  readback_address;
  logic        readback_request;
  logic        readback_done;
  logic        readback_complete;
  logic        readback_keep;
  logic [31:0] readback_value;

  // Synchronize the AXI4-Lite reset
  reset_sync u_reset_sync (
    .clk        (s_axil_aclk),
    .reset_in_n (s_axil_aresetn),
    .test_mode  (test_mode),
    .reset_out_n(axi_rst_n)
  );

  // Write channel
  assign write_word = s_axil_awaddr[12:2];
  assign write_lands = write_ready;
  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = 2'b00;

  assign irq_clear = write_lands && write_word == IRQ_STATUS_WORD ? s_axil_wdata[2:0] : 3'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | event_pending;
  assign irq_enable_next = write_lands && write_word == IRQ_ENABLE_WORD ? s_axil_wdata[2:0] : irq_enable;

  always_ff @(posedge s_axil_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      enable <= 1'b1;
      track_step <= 4'd6;
      impulse_multiple <= 16'h0A00;
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq <= 1'b0;
      event_seen <= 3'b111;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~s_axil_bvalid;
      if (write_lands) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (write_lands && write_word == CTRL_WORD) begin
        enable <= s_axil_wdata[0];
      end
      if (write_lands && write_word == TRACK_STEP_WORD) begin
        track_step <= s_axil_wdata[3:0];
      end
      if (write_lands && write_word == IMP_MULT_WORD) begin
        impulse_multiple <= s_axil_wdata[15:0];
      end
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
      event_seen <= event_pending;
    end
  end

  // Hold core events until the AXI4-Lite side has sampled them, because a
  // one-cycle clk pulse can fall between two s_axil_aclk edges. An event in
  // the cycle of the clear wins over it. Only the AXI4-Lite reset clears the
  // held events, so an event in the last cycles before a core reset is kept.
  always_ff @(posedge clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      event_pending <= 3'd0;
    end else begin
      event_pending <= {fit_made, burst_dropped, record_sent} | (event_pending & ~event_seen);
    end
  end

  // Count core events
  // Count a sent record one cycle late, because record_sent follows the
  // m_rec_tready port within the cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_counted <= 1'b0;
      burst_count <= 32'd0;
      drop_count <= 32'd0;
      record_count <= 32'd0;
      fit_count <= 32'd0;
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
      record_counted <= record_sent;
      if (burst_accepted) begin
        burst_count <= burst_count + 32'd1;
      end
      if (burst_dropped) begin
        drop_count <= drop_count + 32'd1;
      end
      if (record_counted) begin
        record_count <= record_count + 32'd1;
      end
      if (fit_made) begin
        fit_count <= fit_count + 32'd1;
      end
    end
  end

  // Read channel
  assign read_word = s_axil_araddr[12:2];
  assign s_axil_arready = read_ready;
  assign s_axil_rresp = 2'b00;

  always_comb begin
    read_region = 2'd0;
    if (read_word[10:9] == 2'b01) begin
      read_region = CHAN_POWER;
    end else if (read_word[10:8] == 3'b100 && read_word[4:0] < 5'd18) begin
      read_region = CHAN_STATE;
    end else if (read_word[10:8] == 3'b101) begin
      read_region = BURST_POWER;
    end
  end

  always_comb begin
    case (read_word)
      ID_WORD:           register_value = 32'h494E_4101;
      CTRL_WORD:         register_value = {31'd0, enable};
      TRACK_STEP_WORD:   register_value = {28'd0, track_step};
      IMP_MULT_WORD:     register_value = {16'd0, impulse_multiple};
      STATUS_WORD:       register_value = {19'd0, record_beats, 3'd0, stall, burst_waiting, stage3_busy, stage2_busy, stage1_busy};
      BURST_COUNT_WORD:  register_value = burst_count;
      DROP_COUNT_WORD:   register_value = drop_count;
      RECORD_COUNT_WORD: register_value = record_count;
      FIT_COUNT_WORD:    register_value = fit_count;
      CHAN_VALID_WORD:   register_value = {16'd0, spectrum_valid, fit_valid};
      IRQ_STATUS_WORD:   register_value = {29'd0, irq_status};
      IRQ_ENABLE_WORD:   register_value = {29'd0, irq_enable};
      default:           register_value = 32'd0;
    endcase
  end

  always_comb begin
    case (readback_region)
      CHAN_POWER:  readback_value = chan_power_data;
      CHAN_STATE:  readback_value = chan_state_data;
      default:     readback_value = burst_power_data;
    endcase
  end

  always_ff @(posedge s_axil_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      readback_waiting <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid & ~read_ready & ~s_axil_rvalid & ~readback_waiting;
      if (read_ready) begin
        readback_waiting <= read_region != 2'd0;
        s_axil_rvalid <= read_region == 2'd0;
      end else if (readback_waiting && (readback_complete || !core_active)) begin
        readback_waiting <= 1'b0;
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge s_axil_aclk) begin
    if (read_ready) begin
      s_axil_rdata <= register_value;
      readback_region <= read_region;
      readback_address <= read_word[8:0];
    end else if (readback_waiting) begin
      s_axil_rdata <= readback_complete && readback_keep ? readback_value : 32'd0;
    end
  end

  // Route the read-back to the store. A read-back that waits when the core
  // reset takes effect completes with 0.
  assign readback_request = readback_waiting & ~readback_complete;
  assign chan_power_request = readback_request && readback_region == CHAN_POWER;
  assign chan_state_request = readback_request && readback_region == CHAN_STATE;
  assign burst_power_request = readback_request && readback_region == BURST_POWER;
  assign chan_power_address = readback_address;
  assign chan_state_address = readback_address[7:0];
  assign burst_power_address = readback_address[7:0];
  assign readback_done = chan_power_done | chan_state_done | burst_power_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_complete <= 1'b0;
    end else begin
      readback_complete <= readback_done | (readback_complete & readback_waiting);
    end
  end

  // Mask the word by the channel's valid bit as it stands at the read-back
  always_ff @(posedge clk) begin
    if (readback_done) begin
      case (readback_region)
        CHAN_POWER:  readback_keep <= spectrum_valid[readback_address[8:6]];
        CHAN_STATE:  readback_keep <= fit_valid[readback_address[7:5]];
        default:     readback_keep <= 1'b1;
      endcase
    end
  end

endmodule
