// Bokaro-INA top

module bokaro_ina #(
  parameter REMOD_MULTIPLIERS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axil_aclk,
  input  logic        s_axil_aresetn,

  input  logic [31:0] s_burst_tdata,
  input  logic        s_burst_tvalid,
  input  logic        s_burst_tlast,
  output logic        s_burst_tready,

  output logic [63:0] m_rec_tdata,
  output logic        m_rec_tvalid,
  output logic        m_rec_tlast,
  input  logic        m_rec_tready,

  input  logic [12:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [12:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // The scan chains are stitched by the flow, which connects scan_in and
  // drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic               core_rst_n;
  logic               stall;

  logic               enable;
  logic [3:0]         track_step;
  logic [15:0]        impulse_multiple;

  logic [1:0]         bank_write;
  logic [8:0]         bank_address;
  logic [31:0]        bank_write_data;
  logic [1:0]         bank_full;
  logic [1:0]         bank_release;
  logic [1:0][2:0]    bank_channel;
  logic [1:0][1:0]    bank_modulation;
  logic [1:0][9:0]    bank_length;
  logic [1:0][127:0]  bank_taps;
  logic               burst_accepted;
  logic               burst_dropped;

  logic               stage1_bank;
  logic               burst_read_enable;
  logic [8:0]         burst_read_address;
  logic [31:0]        burst_bank0_read_data;
  logic [31:0]        burst_bank1_read_data;
  logic               error_write_enable;
  logic [8:0]         error_write_address;
  logic [31:0]        error_write_data;
  logic [31:0]        error_bank0_read_data;
  logic [31:0]        error_bank1_read_data;
  logic               error_bank0_write;
  logic               error_bank1_write;
  logic               error_bank0_read;
  logic               error_bank1_read;

  logic               kernel_start;
  logic [127:0]       taps;
  logic [2:0]         modulation;
  logic [3:0]         step;
  logic               symbol_valid;
  logic [31:0]        symbol_word;
  logic               rhat_valid;
  logic [31:0]        rhat;
  logic [23:0]        received;
  logic               error_valid;
  logic [31:0]        error;
  logic [31:0]        gain;

  logic               detector_start;
  logic [31:0]        detector_floor;
  logic               detector_floor_valid;
  logic [15:0]        detector_multiple;
  logic               detector_ready;
  logic               detector_busy;
  logic [31:0]        error_energy;
  logic [8:0]         run_count;
  logic [9:0]         flagged_count;
  logic [7:0][8:0]    run_start;
  logic [7:0][9:0]    run_length;

  logic               stage2_start;
  logic [1:0]         stage2_slot;
  logic [9:0]         stage2_length;
  logic [9:0]         stage2_base;
  logic               stage2_busy;
  logic               stage2_done;
  logic               stage3_start;
  logic [1:0]         stage3_slot;
  logic [9:0]         stage3_length;
  logic [2:0]         stage3_channel;
  logic               stage3_busy;
  logic               stage3_done;
  logic               stage3_fitted;
  logic               stage3_model_valid;
  logic [31:0]        stage3_model_floor;
  logic [255:0]       stage3_coefficients;
  logic [7:0]         fit_valid;
  logic [7:0]         spectrum_valid;

  logic               error_read_enable;
  logic               error_read_bank;
  logic               error_data_bank;
  logic               error_write_bank;
  logic [8:0]         error_consumed;
  logic [8:0]         error_read_address;
  logic               burst_power_a_enable;
  logic               burst_power_a_write;
  logic [7:0]         burst_power_a_address;
  logic [31:0]        burst_power_a_write_data;
  logic [31:0]        burst_power_a_read_data;
  logic               burst_power_b_enable;
  logic               burst_power_b_write;
  logic [7:0]         burst_power_b_address;
  logic [31:0]        burst_power_b_write_data;
  logic [31:0]        burst_power_b_read_data;
  logic               chan_power_enable;
  logic               chan_power_write;
  logic [8:0]         chan_power_address;
  logic [31:0]        chan_power_write_data;
  logic [31:0]        chan_power_read_data;
  logic               chan_state_enable;
  logic               chan_state_write;
  logic [7:0]         chan_state_address;
  logic [31:0]        chan_state_write_data;
  logic [31:0]        chan_state_read_data;

  logic               record_pending;
  logic               record_room;
  logic               record_push;
  logic [9:0]         record_length;
  logic [2:0]         record_channel;
  logic [1:0]         record_modulation;
  logic [7:0]         record_sequence;
  logic               record_floor_valid;
  logic [31:0]        record_floor;
  logic [31:0]        record_gain;
  logic [31:0]        record_error_energy;
  logic [8:0]         record_run_count;
  logic [9:0]         record_flagged_count;
  logic [7:0][8:0]    record_run_start;
  logic [7:0][9:0]    record_run_length;
  logic [4:0]         record_beats;
  logic               record_sent;

  logic               stage1_busy;
  logic               stage2_active;
  logic               stage3_active;
  logic               burst_waiting;
  logic               pipeline_empty;
  logic               fit_made;

  logic               readback_chan_power_request;
  logic [8:0]         readback_chan_power_address;
  logic               readback_chan_power_done;
  logic [31:0]        readback_chan_power_data;
  logic               readback_chan_state_request;
  logic [7:0]         readback_chan_state_address;
  logic               readback_chan_state_done;
  logic [31:0]        readback_chan_state_data;
  logic               readback_burst_power_request;
  logic [7:0]         readback_burst_power_address;
  logic               readback_burst_power_done;
  logic [31:0]        readback_burst_power_data;

  assign scan_out = 8'd0;

  // Core reset
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(core_rst_n)
  );

  // Registers
  registers u_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .s_axil_aclk        (s_axil_aclk),
    .s_axil_aresetn     (s_axil_aresetn),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .enable             (enable),
    .track_step         (track_step),
    .impulse_multiple   (impulse_multiple),
    .stage1_busy        (stage1_busy),
    .stage2_busy        (stage2_active),
    .stage3_busy        (stage3_active | record_pending),
    .burst_waiting      (burst_waiting),
    .stall              (stall),
    .record_beats       (record_beats),
    .fit_valid          (fit_valid),
    .spectrum_valid     (spectrum_valid),
    .burst_accepted     (burst_accepted),
    .burst_dropped      (burst_dropped),
    .record_sent        (record_sent),
    .fit_made           (fit_made),
    .chan_power_request (readback_chan_power_request),
    .chan_power_address (readback_chan_power_address),
    .chan_power_done    (readback_chan_power_done),
    .chan_power_data    (readback_chan_power_data),
    .chan_state_request (readback_chan_state_request),
    .chan_state_address (readback_chan_state_address),
    .chan_state_done    (readback_chan_state_done),
    .chan_state_data    (readback_chan_state_data),
    .burst_power_request(readback_burst_power_request),
    .burst_power_address(readback_burst_power_address),
    .burst_power_done   (readback_burst_power_done),
    .burst_power_data   (readback_burst_power_data)
  );

  // Loader
  loader u_loader (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .enable         (enable),
    .s_burst_tdata  (s_burst_tdata),
    .s_burst_tvalid (s_burst_tvalid),
    .s_burst_tlast  (s_burst_tlast),
    .s_burst_tready (s_burst_tready),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_write_data(bank_write_data),
    .bank_full      (bank_full),
    .bank_release   (bank_release),
    .bank_channel   (bank_channel),
    .bank_modulation(bank_modulation),
    .bank_length    (bank_length),
    .bank_taps      (bank_taps),
    .burst_accepted (burst_accepted),
    .burst_dropped  (burst_dropped)
  );

  // Burst banks
  // The burst and error banks are not read back, so their read-back outputs
  // stay open.
  /* verilator lint_off PINCONNECTEMPTY */
  sram_1p #(
    .ADDRESS_BITS(9),
    .MACRO       ("512x32")
  ) u_burst_bank0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stall            (stall),
    .pipe_enable      (burst_read_enable & ~stage1_bank),
    .pipe_write       (1'b0),
    .pipe_address     (burst_read_address),
    .pipe_write_data  (32'd0),
    .pipe_read_data   (burst_bank0_read_data),
    .direct_enable    (bank_write[0]),
    .direct_write     (1'b1),
    .direct_address   (bank_address),
    .direct_write_data(bank_write_data),
    .readback_request (1'b0),
    .readback_address (9'd0),
    .readback_done    (),
    .readback_data    ()
  );

  sram_1p #(
    .ADDRESS_BITS(9),
    .MACRO       ("512x32")
  ) u_burst_bank1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stall            (stall),
    .pipe_enable      (burst_read_enable & stage1_bank),
    .pipe_write       (1'b0),
    .pipe_address     (burst_read_address),
    .pipe_write_data  (32'd0),
    .pipe_read_data   (burst_bank1_read_data),
    .direct_enable    (bank_write[1]),
    .direct_write     (1'b1),
    .direct_address   (bank_address),
    .direct_write_data(bank_write_data),
    .readback_request (1'b0),
    .readback_address (9'd0),
    .readback_done    (),
    .readback_data    ()
  );

  // Error banks, written by stage 1 and read by stage 2
  assign error_bank0_write = error_write_enable & ~error_write_bank;
  assign error_bank1_write = error_write_enable & error_write_bank;
  assign error_bank0_read = error_read_enable & ~error_read_bank;
  assign error_bank1_read = error_read_enable & error_read_bank;

  sram_1p #(
    .ADDRESS_BITS(9),
    .MACRO       ("512x32")
  ) u_error_bank0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stall            (stall),
    .pipe_enable      (error_bank0_write | error_bank0_read),
    .pipe_write       (error_bank0_write),
    .pipe_address     (error_bank0_write ? error_write_address : error_read_address),
    .pipe_write_data  (error_write_data),
    .pipe_read_data   (error_bank0_read_data),
    .direct_enable    (1'b0),
    .direct_write     (1'b0),
    .direct_address   (9'd0),
    .direct_write_data(32'd0),
    .readback_request (1'b0),
    .readback_address (9'd0),
    .readback_done    (),
    .readback_data    ()
  );

  sram_1p #(
    .ADDRESS_BITS(9),
    .MACRO       ("512x32")
  ) u_error_bank1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stall            (stall),
    .pipe_enable      (error_bank1_write | error_bank1_read),
    .pipe_write       (error_bank1_write),
    .pipe_address     (error_bank1_write ? error_write_address : error_read_address),
    .pipe_write_data  (error_write_data),
    .pipe_read_data   (error_bank1_read_data),
    .direct_enable    (1'b0),
    .direct_write     (1'b0),
    .direct_address   (9'd0),
    .direct_write_data(32'd0),
    .readback_request (1'b0),
    .readback_address (9'd0),
    .readback_done    (),
    .readback_data    ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // Spectrum stores
  sram_1p #(
    .ADDRESS_BITS(9),
    .MACRO       ("512x32")
  ) u_chan_power (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stall            (stall),
    .pipe_enable      (chan_power_enable),
    .pipe_write       (chan_power_write),
    .pipe_address     (chan_power_address),
    .pipe_write_data  (chan_power_write_data),
    .pipe_read_data   (chan_power_read_data),
    .direct_enable    (1'b0),
    .direct_write     (1'b0),
    .direct_address   (9'd0),
    .direct_write_data(32'd0),
    .readback_request (readback_chan_power_request),
    .readback_address (readback_chan_power_address),
    .readback_done    (readback_chan_power_done),
    .readback_data    (readback_chan_power_data)
  );

  sram_1p #(
    .ADDRESS_BITS(8),
    .MACRO       ("256x32")
  ) u_chan_state (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stall            (stall),
    .pipe_enable      (chan_state_enable),
    .pipe_write       (chan_state_write),
    .pipe_address     (chan_state_address),
    .pipe_write_data  (chan_state_write_data),
    .pipe_read_data   (chan_state_read_data),
    .direct_enable    (1'b0),
    .direct_write     (1'b0),
    .direct_address   (8'd0),
    .direct_write_data(32'd0),
    .readback_request (readback_chan_state_request),
    .readback_address (readback_chan_state_address),
    .readback_done    (readback_chan_state_done),
    .readback_data    (readback_chan_state_data)
  );

  sram_2p u_burst_power (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .stall            (stall),
    .a_pipe_enable    (burst_power_a_enable),
    .a_pipe_write     (burst_power_a_write),
    .a_pipe_address   (burst_power_a_address),
    .a_pipe_write_data(burst_power_a_write_data),
    .a_pipe_read_data (burst_power_a_read_data),
    .b_pipe_enable    (burst_power_b_enable),
    .b_pipe_write     (burst_power_b_write),
    .b_pipe_address   (burst_power_b_address),
    .b_pipe_write_data(burst_power_b_write_data),
    .b_pipe_read_data (burst_power_b_read_data),
    .readback_request (readback_burst_power_request),
    .readback_address (readback_burst_power_address),
    .readback_done    (readback_burst_power_done),
    .readback_data    (readback_burst_power_data)
  );

  // Slots and stage sequencing
  pipeline_control u_pipeline_control (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .stall               (stall),
    .test_enable         (scan_en),
    .track_step          (track_step),
    .impulse_multiple    (impulse_multiple),
    .bank_full           (bank_full),
    .bank_release        (bank_release),
    .bank_channel        (bank_channel),
    .bank_modulation     (bank_modulation),
    .bank_length         (bank_length),
    .bank_taps           (bank_taps),
    .stage1_bank         (stage1_bank),
    .burst_read_enable   (burst_read_enable),
    .burst_read_address  (burst_read_address),
    .burst_read_data     (stage1_bank ? burst_bank1_read_data : burst_bank0_read_data),
    .error_write_enable  (error_write_enable),
    .error_write_bank    (error_write_bank),
    .error_write_address (error_write_address),
    .error_write_data    (error_write_data),
    .kernel_start        (kernel_start),
    .taps                (taps),
    .modulation          (modulation),
    .step                (step),
    .symbol_valid        (symbol_valid),
    .symbol_word         (symbol_word),
    .error_valid         (error_valid),
    .error               (error),
    .gain                (gain),
    .detector_start      (detector_start),
    .detector_floor      (detector_floor),
    .detector_floor_valid(detector_floor_valid),
    .detector_multiple   (detector_multiple),
    .detector_ready      (detector_ready),
    .detector_busy       (detector_busy),
    .error_energy        (error_energy),
    .run_count           (run_count),
    .flagged_count       (flagged_count),
    .run_start           (run_start),
    .run_length          (run_length),
    .stage2_start        (stage2_start),
    .stage2_slot         (stage2_slot),
    .stage2_length       (stage2_length),
    .stage2_base         (stage2_base),
    .stage2_consumed     (error_consumed),
    .error_read_enable   (error_read_enable),
    .error_read_bank     (error_read_bank),
    .stage2_busy         (stage2_busy),
    .stage2_done         (stage2_done),
    .stage3_start        (stage3_start),
    .stage3_slot         (stage3_slot),
    .stage3_length       (stage3_length),
    .stage3_channel      (stage3_channel),
    .stage3_busy         (stage3_busy),
    .stage3_done         (stage3_done),
    .stage3_fitted       (stage3_fitted),
    .stage3_model_floor  (stage3_model_floor),
    .record_pending      (record_pending),
    .record_room         (record_room),
    .record_push         (record_push),
    .record_length       (record_length),
    .record_channel      (record_channel),
    .record_modulation   (record_modulation),
    .record_sequence     (record_sequence),
    .record_floor_valid  (record_floor_valid),
    .record_floor        (record_floor),
    .record_gain         (record_gain),
    .record_error_energy (record_error_energy),
    .record_run_count    (record_run_count),
    .record_flagged_count(record_flagged_count),
    .record_run_start    (record_run_start),
    .record_run_length   (record_run_length),
    .stage1_busy         (stage1_busy),
    .stage2_active       (stage2_active),
    .stage3_active       (stage3_active),
    .burst_waiting       (burst_waiting),
    .pipeline_empty      (pipeline_empty),
    .fit_made            (fit_made)
  );

  // Stage 1 kernels
  remodulator #(
    .MULTIPLIERS(REMOD_MULTIPLIERS)
  ) u_remodulator (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .stall       (stall),
    .test_enable (scan_en),
    .start       (kernel_start),
    .taps        (taps),
    .modulation  (modulation),
    .symbol_valid(symbol_valid),
    .symbol_word (symbol_word),
    .rhat_valid  (rhat_valid),
    .rhat        (rhat),
    .received    (received)
  );

  tracker u_tracker (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .stall       (stall),
    .test_enable (scan_en),
    .start       (kernel_start),
    .step        (step),
    .sample_valid(rhat_valid),
    .rhat        (rhat),
    .received    (received),
    .error_valid (error_valid),
    .error       (error),
    .gain        (gain)
  );

  impulse_detector u_impulse_detector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stall        (stall),
    .test_enable  (scan_en),
    .start        (detector_start),
    .floor_value  (detector_floor),
    .floor_valid  (detector_floor_valid),
    .multiple     (detector_multiple),
    .ready        (detector_ready),
    .sample_valid (error_valid),
    .error        (error),
    .busy         (detector_busy),
    .error_energy (error_energy),
    .run_count    (run_count),
    .flagged_count(flagged_count),
    .run_start    (run_start),
    .run_length   (run_length)
  );

  // Stages 2 and 3
  spectrum_engine u_spectrum_engine (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .stall                   (stall),
    .test_enable             (scan_en),
    .stage2_start            (stage2_start),
    .stage2_slot             (stage2_slot),
    .stage2_length           (stage2_length),
    .stage2_base             (stage2_base),
    .stage2_busy             (stage2_busy),
    .stage2_done             (stage2_done),
    .stage3_start            (stage3_start),
    .stage3_slot             (stage3_slot),
    .stage3_length           (stage3_length),
    .stage3_channel          (stage3_channel),
    .stage3_busy             (stage3_busy),
    .stage3_done             (stage3_done),
    .stage3_fitted           (stage3_fitted),
    .stage3_model_valid      (stage3_model_valid),
    .stage3_model_floor      (stage3_model_floor),
    .stage3_coefficients     (stage3_coefficients),
    .fit_valid               (fit_valid),
    .spectrum_valid          (spectrum_valid),
    .error_read_enable       (error_read_enable),
    .error_read_bank         (error_read_bank),
    .error_read_address      (error_read_address),
    .error_data_bank         (error_data_bank),
    .error_read_data         (error_data_bank ? error_bank1_read_data : error_bank0_read_data),
    .error_consumed          (error_consumed),
    .burst_power_a_enable    (burst_power_a_enable),
    .burst_power_a_write     (burst_power_a_write),
    .burst_power_a_address   (burst_power_a_address),
    .burst_power_a_write_data(burst_power_a_write_data),
    .burst_power_a_read_data (burst_power_a_read_data),
    .burst_power_b_enable    (burst_power_b_enable),
    .burst_power_b_write     (burst_power_b_write),
    .burst_power_b_address   (burst_power_b_address),
    .burst_power_b_write_data(burst_power_b_write_data),
    .burst_power_b_read_data (burst_power_b_read_data),
    .chan_power_enable       (chan_power_enable),
    .chan_power_write        (chan_power_write),
    .chan_power_address      (chan_power_address),
    .chan_power_write_data   (chan_power_write_data),
    .chan_power_read_data    (chan_power_read_data),
    .chan_state_enable       (chan_state_enable),
    .chan_state_write        (chan_state_write),
    .chan_state_address      (chan_state_address),
    .chan_state_write_data   (chan_state_write_data),
    .chan_state_read_data    (chan_state_read_data)
  );

  // Stall
  stall_control u_stall_control (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .record_pending(record_pending),
    .record_room   (record_room),
    .pipeline_empty(pipeline_empty),
    .burst_waiting (|bank_full),
    .stall         (stall)
  );

  // Records
  record u_record (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .push           (record_push),
    .length         (record_length),
    .channel        (record_channel),
    .modulation     (record_modulation),
    .sequence_number(record_sequence),
    .floor_valid    (record_floor_valid),
    .floor_value    (record_floor),
    .model_valid    (stage3_model_valid),
    .fitted         (stage3_fitted),
    .model_floor    (stage3_model_floor),
    .gain           (record_gain),
    .error_energy   (record_error_energy),
    .run_count      (record_run_count),
    .flagged_count  (record_flagged_count),
    .run_start      (record_run_start),
    .run_length     (record_run_length),
    .coefficients   (stage3_coefficients),
    .room           (record_room),
    .beats          (record_beats),
    .m_rec_tdata    (m_rec_tdata),
    .m_rec_tvalid   (m_rec_tvalid),
    .m_rec_tlast    (m_rec_tlast),
    .m_rec_tready   (m_rec_tready),
    .record_sent    (record_sent)
  );

endmodule
