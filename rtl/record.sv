// Record assembly and FIFO

module record (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             push,
  input  logic [9:0]       length,
  input  logic [2:0]       channel,
  input  logic [1:0]       modulation,
  input  logic [7:0]       sequence_number,
  input  logic             floor_valid,
  input  logic [31:0]      floor_value,
  input  logic             model_valid,
  input  logic             fitted,
  input  logic [31:0]      model_floor,
  input  logic [31:0]      gain,
  input  logic [31:0]      error_energy,
  input  logic [8:0]       run_count,
  input  logic [9:0]       flagged_count,
  input  logic [7:0][8:0]  run_start,
  input  logic [7:0][9:0]  run_length,
  input  logic [255:0]     coefficients,
  output logic             room,
  output logic [4:0]       beats,

  output logic [63:0]      m_rec_tdata,
  output logic             m_rec_tvalid,
  output logic             m_rec_tlast,
  input  logic             m_rec_tready,
  output logic             record_sent
);

  typedef struct packed {
    logic [9:0]      length;
    logic [2:0]      channel;
    logic [1:0]      modulation;
    logic [7:0]      sequence_number;
    logic            floor_valid;
    logic [31:0]     floor_value;
    logic            model_valid;
    logic            fitted;
    logic [31:0]     model_floor;
    logic [31:0]     gain;
    logic [31:0]     error_energy;
    logic [8:0]      run_count;
    logic [9:0]      flagged_count;
    logic [7:0][8:0] run_start;
    logic [7:0][9:0] run_length;
    logic [255:0]    coefficients;
  } entry_t;

  entry_t       incoming;
  entry_t [1:0] entries;
  logic         tail;
  logic         head;
  logic [1:0]   count;
  logic [3:0]   beat_index;
  logic         advance;
  logic         record_ends;
  logic         last_moves;
  logic         next_start;
  logic         next_load;
  logic [3:0]   next_index;
  logic         next_last;
  logic         next_head;
  logic         select_start;
  logic         select_entry;
  logic [3:0]   select_index;
  logic         selected_entry;
  logic [3:0]   selected_beat;
  logic [1:0][63:0] entry_words;
  logic [63:0]  next_data;

  assign incoming = '{
    length:          length,
    channel:         channel,
    modulation:      modulation,
    sequence_number: sequence_number,
    floor_valid:     floor_valid,
    floor_value:     floor_value,
    model_valid:     model_valid,
    fitted:          fitted,
    model_floor:     model_floor,
    gain:            gain,
    error_energy:    error_energy,
    run_count:       run_count,
    flagged_count:   flagged_count,
    run_start:       run_start,
    run_length:      run_length,
    coefficients:    coefficients
  };

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (push & (tail == 1'(entry))),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entries[entry] = stored;
  end

  // Lay out the beats
  function automatic logic [63:0] beat_of(input entry_t source, input int index);
    case (index)
      0: return {source.model_floor, source.sequence_number, 5'd0, source.fitted, source.model_valid,
                 source.floor_valid, 1'b0, source.modulation, source.channel, source.length};
      1: return {source.error_energy, source.gain};
      2: return {6'd0, source.flagged_count, 7'd0, source.run_count, source.floor_value};
      3: return {6'd0, source.run_length[1], 7'd0, source.run_start[1],
                 6'd0, source.run_length[0], 7'd0, source.run_start[0]};
      4: return {6'd0, source.run_length[3], 7'd0, source.run_start[3],
                 6'd0, source.run_length[2], 7'd0, source.run_start[2]};
      5: return {6'd0, source.run_length[5], 7'd0, source.run_start[5],
                 6'd0, source.run_length[4], 7'd0, source.run_start[4]};
      6: return {6'd0, source.run_length[7], 7'd0, source.run_start[7],
                 6'd0, source.run_length[6], 7'd0, source.run_start[6]};
      7: return source.coefficients[63:0];
      8: return source.coefficients[127:64];
      9: return source.coefficients[191:128];
      default: return source.coefficients[255:192];
    endcase
  endfunction

  // Pick the selected beat of each entry, then the entry
  for (genvar entry = 0; entry < 2; entry++) begin : g_words
    assign entry_words[entry] = beat_of(entries[entry], int'(selected_beat));
  end

  assign next_data = entry_words[selected_entry];

  // Prepare the next beat from registers alone. m_rec_tready only enables
  // the output registers, as it arrives late in the cycle.
  assign advance = ~m_rec_tvalid | m_rec_tready;
  assign record_ends = m_rec_tvalid & m_rec_tlast;
  assign last_moves = record_ends & m_rec_tready;
  assign next_start = ~m_rec_tvalid | m_rec_tlast;
  assign next_load = next_start ? count != {1'b0, record_ends} : 1'b1;
  assign next_index = next_start ? 4'd0 : beat_index + 4'd1;
  assign next_last = next_load && next_index == 4'd10;
  assign next_head = head ^ record_ends;

  // Select the beat that follows the advance
  assign select_start = ~next_load | next_last;
  assign select_entry = select_start & next_load ? ~next_head : next_head;
  assign select_index = select_start ? 4'd0 : next_index + 4'd1;

  // Move beats out through the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 1'b0;
      head <= 1'b0;
      count <= 2'd0;
      beat_index <= 4'd0;
      selected_entry <= 1'b0;
      selected_beat <= 4'd0;
      m_rec_tvalid <= 1'b0;
      m_rec_tlast <= 1'b0;
    end else begin
      if (push) begin
        tail <= ~tail;
      end
      count <= count - {1'b0, last_moves} + {1'b0, push};
      if (advance) begin
        head <= next_head;
        beat_index <= next_load ? next_index : 4'd0;
        selected_entry <= select_entry;
        selected_beat <= select_index;
        m_rec_tvalid <= next_load;
        m_rec_tlast <= next_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && next_load) begin
      m_rec_tdata <= next_data;
    end
  end

  // Report room for a whole record and the beats held
  assign room = count != 2'd2;
  assign beats = 5'(11 * count) - {1'b0, beat_index};
  assign record_sent = last_moves;

endmodule
