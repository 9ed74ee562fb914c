// Slot and stage sequencing

module pipeline_control (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stall,
  input  logic              test_enable,

  input  logic [3:0]        track_step,
  input  logic [15:0]       impulse_multiple,

  input  logic [1:0]        bank_full,
  output logic [1:0]        bank_release,
  input  logic [1:0][2:0]   bank_channel,
  input  logic [1:0][1:0]   bank_modulation,
  input  logic [1:0][9:0]   bank_length,
  input  logic [1:0][127:0] bank_taps,

  output logic              stage1_bank,
  output logic              burst_read_enable,
  output logic [8:0]        burst_read_address,
  input  logic [31:0]       burst_read_data,
  output logic              error_write_enable,
  output logic              error_write_bank,
  output logic [8:0]        error_write_address,
  output logic [31:0]       error_write_data,

  output logic              kernel_start,
  output logic [127:0]      taps,
  output logic [2:0]        modulation,
  output logic [3:0]        step,
  output logic              symbol_valid,
  output logic [31:0]       symbol_word,
  input  logic              error_valid,
  input  logic [31:0]       error,
  input  logic [31:0]       gain,

  output logic              detector_start,
  output logic [31:0]       detector_floor,
  output logic              detector_floor_valid,
  output logic [15:0]       detector_multiple,
  input  logic              detector_ready,
  input  logic              detector_busy,
  input  logic [31:0]       error_energy,
  input  logic [8:0]        run_count,
  input  logic [9:0]        flagged_count,
  input  logic [7:0][8:0]   run_start,
  input  logic [7:0][9:0]   run_length,

  output logic              stage2_start,
  output logic [1:0]        stage2_slot,
  output logic [9:0]        stage2_length,
  output logic [9:0]        stage2_base,
  input  logic [8:0]        stage2_consumed,
  input  logic              error_read_enable,
  input  logic              error_read_bank,
  input  logic              stage2_busy,
  input  logic              stage2_done,
  output logic              stage3_start,
  output logic [1:0]        stage3_slot,
  output logic [9:0]        stage3_length,
  output logic [2:0]        stage3_channel,
  input  logic              stage3_busy,
  input  logic              stage3_done,
  input  logic              stage3_fitted,
  input  logic [31:0]       stage3_model_floor,

  output logic              record_pending,
  input  logic              record_room,
  output logic              record_push,
  output logic [9:0]        record_length,
  output logic [2:0]        record_channel,
  output logic [1:0]        record_modulation,
  output logic [7:0]        record_sequence,
  output logic              record_floor_valid,
  output logic [31:0]       record_floor,
  output logic [31:0]       record_gain,
  output logic [31:0]       record_error_energy,
  output logic [8:0]        record_run_count,
  output logic [9:0]        record_flagged_count,
  output logic [7:0][8:0]   record_run_start,
  output logic [7:0][9:0]   record_run_length,

  output logic              stage1_busy,
  output logic              stage2_active,
  output logic              stage3_active,
  output logic              burst_waiting,
  output logic              pipeline_empty,
  output logic              fit_made
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    THRESHOLD,
    RUN,
    DRAIN
  } stage1_state_t;

  logic               gated_clk;
  stage1_state_t      stage1_state;
  logic [1:0]         stage1_slot;
  logic [7:0]         sequence_number;
  logic [3:0]         occupied;
  logic [3:0]         stage1_done;
  logic [3:0]         stage2_done_flags;
  logic [3:0]         queue_valid;
  logic [8:0]         last_index;
  logic [8:0]         read_index;
  logic               read_phase;
  logic               read_stage_1;
  logic               errors_done;
  logic [8:0]         write_index;
  logic [3:0]         burst_step;
  logic [15:0]        burst_multiple;
  logic [10:0]        next_position;
  logic [10:0]        issue_position;
  logic [10:0]        write_position;
  logic [10:0]        needed_position;
  logic [10:0]        issue_distance;
  logic               issue_allowed;
  logic               write_meets_read;
  logic               held_valid;
  logic               held_bank;
  logic [8:0]         held_address;
  logic [31:0]        held_data;
  logic               take;
  logic               finish;
  logic               stage2_ready;
  logic               stage3_ready;
  logic               push;

  logic [7:0][31:0]   floor_in_use;
  logic [7:0]         floor_in_use_valid;
  logic [3:0][9:0]    slot_length;
  logic [3:0][10:0]   slot_position;
  logic [3:0][2:0]    slot_channel;
  logic [3:0][1:0]    slot_modulation;
  logic [3:0][7:0]    slot_sequence;
  logic [3:0]         slot_floor_valid;
  logic [3:0][31:0]   slot_floor;
  logic [3:0][31:0]   queue_floor;
  logic [3:0][31:0]   slot_gain;
  logic [3:0][31:0]   slot_error_energy;
  logic [3:0][8:0]    slot_run_count;
  logic [3:0][9:0]    slot_flagged_count;
  logic [3:0][71:0]   slot_run_start;
  logic [3:0][79:0]   slot_run_length;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (~stall),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  // Decide the stage moves of this cycle
  assign stage1_bank = stage1_slot[0];
  assign take = stage1_state == IDLE && bank_full[stage1_bank] && !occupied[stage1_slot];
  assign finish = stage1_state == DRAIN && errors_done && !detector_busy;
  assign stage2_ready = occupied[stage2_slot] & stage1_done[stage2_slot] & ~stage2_done_flags[stage2_slot];
  assign stage2_start = stage2_ready & ~stage2_active & ~stage2_busy;
  assign stage3_ready = occupied[stage3_slot] & stage2_done_flags[stage3_slot];
  assign stage3_start = stage3_ready & ~stage3_active & ~record_pending & ~stage3_busy;
  assign push = record_pending & record_room;

  // Qualify events that leave the stalled domain
  assign bank_release[0] = finish & ~stage1_bank & ~stall;
  assign bank_release[1] = finish & stage1_bank & ~stall;
  assign record_push = push & ~stall;
  assign fit_made = stage3_done & stage3_fitted & ~stall;

  // Sequence stage 1
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_state <= IDLE;
      stage1_slot <= 2'd0;
      sequence_number <= 8'd0;
      read_index <= 9'd0;
      read_phase <= 1'b0;
      read_stage_1 <= 1'b0;
      symbol_valid <= 1'b0;
      write_index <= 9'd0;
      errors_done <= 1'b0;
      next_position <= 11'd0;
      issue_position <= 11'd0;
      write_position <= 11'd0;
      issue_allowed <= 1'b0;
    end else begin
      read_stage_1 <= burst_read_enable;
      issue_allowed <= ~issue_distance[10];
      symbol_valid <= read_stage_1;
      case (stage1_state)
        IDLE: begin
          if (take) begin
            stage1_state <= LOOKUP;
            sequence_number <= sequence_number + 8'd1;
            next_position <= next_position + {1'b0, bank_length[stage1_bank]};
            issue_position <= next_position;
            write_position <= next_position;
          end
        end
        LOOKUP: begin
          stage1_state <= THRESHOLD;
        end
        THRESHOLD: begin
          read_index <= 9'd0;
          read_phase <= 1'b0;
          write_index <= 9'd0;
          errors_done <= 1'b0;
          if (detector_ready) begin
            stage1_state <= RUN;
          end
        end
        RUN: begin
          read_phase <= ~read_phase;
          if (burst_read_enable) begin
            read_index <= read_index + 9'd1;
            issue_position <= issue_position + 11'd1;
            if (read_index == last_index) begin
              stage1_state <= DRAIN;
            end
          end
        end
        // Drain
        default: begin
          if (finish) begin
            stage1_state <= IDLE;
            stage1_slot <= stage1_slot + 2'd1;
          end
        end
      endcase
      if (error_valid) begin
        write_index <= write_index + 9'd1;
        write_position <= write_position + 11'd1;
        if (write_index == last_index) begin
          errors_done <= 1'b1;
        end
      end
    end
  end

  // Take the burst settings as it enters stage 1
  always_ff @(posedge gated_clk) begin
    if (take) begin
      last_index <= 9'(bank_length[stage1_bank] - 10'd1);
      burst_step <= track_step;
      burst_multiple <= impulse_multiple;
    end
  end

  // Hold a symbol back until stage 2 has read the word that its error overwrites
  // The error store is a ring of 1,024 words, and positions count modulo 2,048 so that a full ring is told from an
  // empty one. The decision is registered a cycle ahead, which is safe because stage 1 issues at most every other
  // cycle and stage 2 only ever frees words.
  assign needed_position = slot_position[stage2_slot] + (stage2_active ? {2'd0, stage2_consumed} : 11'd0);
  assign issue_distance = issue_position - needed_position;
  assign burst_read_enable = stage1_state == RUN && !read_phase && issue_allowed;
  assign burst_read_address = read_index;
  assign symbol_word = burst_read_data;
  assign kernel_start = stage1_state == THRESHOLD && detector_ready;
  assign taps = bank_taps[stage1_bank];
  assign modulation = {1'b0, bank_modulation[stage1_bank]};
  assign step = burst_step;

  // Delay an error write by a cycle when stage 2 reads the same bank
  // Stage 2 reads consecutive words, which alternate between the banks, and errors come at least two cycles apart,
  // so the held write always finds its bank free in the next cycle.
  assign write_meets_read = error_valid & error_read_enable & (error_read_bank == write_position[0]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= write_meets_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_meets_read) begin
      held_bank <= write_position[0];
      held_address <= write_position[9:1];
      held_data <= error;
    end
  end

  assign error_write_enable = held_valid | (error_valid & ~write_meets_read);
  assign error_write_bank = held_valid ? held_bank : write_position[0];
  assign error_write_address = held_valid ? held_address : write_position[9:1];
  assign error_write_data = held_valid ? held_data : error;

  assign detector_start = stage1_state == LOOKUP;
  assign detector_floor = floor_in_use[slot_channel[stage1_slot]];
  assign detector_floor_valid = floor_in_use_valid[slot_channel[stage1_slot]];
  assign detector_multiple = burst_multiple;

  // Sequence stages 2 and 3
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_slot <= 2'd0;
      stage2_active <= 1'b0;
      stage3_slot <= 2'd0;
      stage3_active <= 1'b0;
      record_pending <= 1'b0;
    end else begin
      if (stage2_done) begin
        stage2_active <= 1'b0;
        stage2_slot <= stage2_slot + 2'd1;
      end else if (stage2_start) begin
        stage2_active <= 1'b1;
      end
      if (stage3_done) begin
        stage3_active <= 1'b0;
        record_pending <= 1'b1;
      end else if (stage3_start) begin
        stage3_active <= 1'b1;
      end
      if (push) begin
        record_pending <= 1'b0;
        stage3_slot <= stage3_slot + 2'd1;
      end
    end
  end

  // Track the slots
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= 4'd0;
      stage1_done <= 4'd0;
      stage2_done_flags <= 4'd0;
      queue_valid <= 4'd0;
      floor_in_use_valid <= 8'd0;
    end else begin
      if (take) begin
        occupied[stage1_slot] <= 1'b1;
        stage1_done[stage1_slot] <= 1'b0;
        stage2_done_flags[stage1_slot] <= 1'b0;
      end
      if (take && queue_valid[stage1_slot]) begin
        queue_valid[stage1_slot] <= 1'b0;
        floor_in_use_valid[slot_channel[stage1_slot]] <= 1'b1;
      end
      if (finish) begin
        stage1_done[stage1_slot] <= 1'b1;
      end
      if (stage2_done) begin
        stage2_done_flags[stage2_slot] <= 1'b1;
      end
      if (stage3_done && stage3_fitted) begin
        queue_valid[stage3_slot] <= 1'b1;
      end
      if (push) begin
        occupied[stage3_slot] <= 1'b0;
      end
    end
  end

  // Apply the queued floor of the slot's last burst when the slot is taken
  // again. This gives every burst the fits of bursts four or more ahead of it.
  always_ff @(posedge gated_clk) begin
    if (take && queue_valid[stage1_slot]) begin
      floor_in_use[slot_channel[stage1_slot]] <= queue_floor[stage1_slot];
    end
    if (stage3_done && stage3_fitted) begin
      queue_floor[stage3_slot] <= stage3_model_floor;
    end
  end

  // Keep each burst's fields in its slot
  always_ff @(posedge gated_clk) begin
    if (take) begin
      slot_length[stage1_slot] <= bank_length[stage1_bank];
      slot_position[stage1_slot] <= next_position;
      slot_channel[stage1_slot] <= bank_channel[stage1_bank];
      slot_modulation[stage1_slot] <= bank_modulation[stage1_bank];
      slot_sequence[stage1_slot] <= sequence_number;
    end
    if (detector_start) begin
      slot_floor_valid[stage1_slot] <= detector_floor_valid;
      slot_floor[stage1_slot] <= detector_floor_valid ? detector_floor : 32'd0;
    end
  end

  // Store the stage 1 results, one clock gate a slot
  for (genvar slot = 0; slot < 4; slot++) begin : g_result
    logic        result_clk;
    logic [31:0] result_gain;
    logic [31:0] result_error_energy;
    logic [8:0]  result_run_count;
    logic [9:0]  result_flagged_count;
    logic [71:0] result_run_start;
    logic [79:0] result_run_length;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (~stall & finish & (stage1_slot == 2'(slot))),
      .test_enable(test_enable),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_gain <= gain;
      result_error_energy <= error_energy;
      result_run_count <= run_count;
      result_flagged_count <= flagged_count;
      result_run_start <= run_start;
      result_run_length <= run_length;
    end

    assign slot_gain[slot] = result_gain;
    assign slot_error_energy[slot] = result_error_energy;
    assign slot_run_count[slot] = result_run_count;
    assign slot_flagged_count[slot] = result_flagged_count;
    assign slot_run_start[slot] = result_run_start;
    assign slot_run_length[slot] = result_run_length;
  end

  // Stage inputs and record fields
  assign stage2_length = slot_length[stage2_slot];
  assign stage2_base = slot_position[stage2_slot][9:0];
  assign stage3_length = slot_length[stage3_slot];
  assign stage3_channel = slot_channel[stage3_slot];

  assign record_length = slot_length[stage3_slot];
  assign record_channel = slot_channel[stage3_slot];
  assign record_modulation = slot_modulation[stage3_slot];
  assign record_sequence = slot_sequence[stage3_slot];
  assign record_floor_valid = slot_floor_valid[stage3_slot];
  assign record_floor = slot_floor[stage3_slot];
  assign record_gain = slot_gain[stage3_slot];
  assign record_error_energy = slot_error_energy[stage3_slot];
  assign record_run_count = slot_run_count[stage3_slot];
  assign record_flagged_count = slot_flagged_count[stage3_slot];
  assign record_run_start = slot_run_start[stage3_slot];
  assign record_run_length = slot_run_length[stage3_slot];

  // Status
  assign stage1_busy = stage1_state != IDLE;
  assign burst_waiting = |(bank_full & ~({stage1_bank, ~stage1_bank} & {2{stage1_busy}}));
  assign pipeline_empty = ~|occupied;

endmodule
