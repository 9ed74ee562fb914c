// Order-8 Levinson recursion

module levinson (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic               test_enable,
  input  logic               start,
  input  logic [287:0]       lags,
  input  logic signed [5:0]  scale,
  input  logic [4:0]         segments,
  output logic               busy,
  output logic               done,
  output logic [255:0]       coefficients,
  output logic [255:0]       reflections,
  output logic [31:0]        floor_value
);

  import booth::*;

  typedef enum logic [3:0] {
    IDLE,
    ACCUMULATE,
    ACCUMULATE_WAIT,
    DIVIDE_REAL,
    DIVIDE_IMAGINARY,
    REFLECT,
    UPDATE,
    FINISH,
    NORMALISE
  } state_t;

  typedef enum logic [1:0] {
    SUM,
    STEP,
    MAGNITUDE
  } operation_t;

  localparam logic [34:0] PRODUCT_CONSTANT = 35'd0 - 35'd2 * 35'd1431633920;

  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] value, input logic negate);
    logic [16:0] bits;

    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++)
      booth_digits[k] = booth_digit(bits[2*k +: 3]) ^ {negate, 2'b00};
  endfunction

  // Rows of one part of a complex product, a * x + b * y, with the inverted sign bits taken back
  // by the constant row. The rows add up to the exact product modulo 2^35.
  function automatic logic [16:0][34:0] product_rows(input logic [15:0] a, input logic [7:0][2:0] x,
                                                     input logic [15:0] b, input logic [7:0][2:0] y);
    logic [16:0][34:0] rows;

    for (int k = 0; k < 8; k++) begin
      rows[k]     = 35'(booth_row(a, x[k])) << (2 * k);
      rows[k + 8] = 35'(booth_row(b, y[k])) << (2 * k);
    end

    // Place each digit's increment below the next row
    for (int k = 1; k < 8; k++) begin
      rows[k][2*k-2]     = x[k-1][2];
      rows[k + 8][2*k-2] = y[k-1][2];
    end

    // Add the two last increments into the constant row as a half adder
    rows[16] = PRODUCT_CONSTANT;
    rows[16][15] = x[7][2] & y[7][2];
    rows[16][14] = x[7][2] ^ y[7][2];
    return rows;
  endfunction

  function automatic logic [15:0] saturate(input logic [20:0] value);
    if ($signed(value) > 21'sd32767)
      return 16'h7FFF;
    if ($signed(value) < -21'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [31:0] lag(input logic [287:0] all, input logic [3:0] index);
    return all[32 * index +: 32];
  endfunction

  state_t      state;
  logic [3:0]  order;
  logic [3:0]  term;
  logic [3:0]  lag_index;
  logic        operand_valid;
  logic        product_valid;
  logic        result_valid;
  logic        divider_busy;
  logic        floor_busy;
  logic [15:0] divider_reflection;
  logic [27:0] energy;
  logic [31:0] reflection;
  logic [8:1][31:0] coefficient;
  logic [8:1][31:0] reflection_store;

  assign busy = state != IDLE;

  // Detect an empty pipeline and the end of the last E update
  logic drained;
  logic finished;

  assign drained  = !operand_valid && !product_valid && !result_valid;
  assign finished = state == FINISH && order == 4'd8 && drained && !divider_busy;

  // Gate the clock on stall and idle
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall & (start | busy | done)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Issue multiply-accumulate operations
  logic       issue;
  operation_t issue_operation;
  logic [3:0] issue_index;
  logic [3:0] pair_index;
  logic       last_term;

  // Step the coefficients in pairs, 1, i-1, 2, i-2 and so on, so that none is overwritten before its partner reads it
  assign pair_index = term[0] ? 4'((term + 4'd1) >> 1) : order - (term >> 1);

  always_comb begin
    issue           = 1'b0;
    issue_operation = SUM;
    issue_index     = term;
    last_term       = 1'b0;
    case (state)
      ACCUMULATE: begin
        issue     = 1'b1;
        last_term = term == order - 4'd1 || order == 4'd1;
      end
      UPDATE: begin
        issue           = 1'b1;
        issue_operation = term == 4'd0 ? MAGNITUDE : STEP;
        issue_index     = pair_index;
        last_term       = term == order - 4'd1;
      end
      default: ;
    endcase
  end

  // Sequence the recursion
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      order <= 4'd0;
      term  <= 4'd0;
      lag_index <= 4'd0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCUMULATE;
            order <= 4'd1;
            term  <= 4'd1;
            lag_index <= 4'd0;
          end
        end
        ACCUMULATE: begin
          term <= term + 4'd1;
          lag_index <= lag_index - 4'd1;
          if (last_term)
            state <= ACCUMULATE_WAIT;
        end
        ACCUMULATE_WAIT: begin
          if (!operand_valid && !product_valid)
            state <= DIVIDE_REAL;
        end
        DIVIDE_REAL: begin
          if (!divider_busy)
            state <= DIVIDE_IMAGINARY;
        end
        DIVIDE_IMAGINARY: begin
          if (!divider_busy)
            state <= REFLECT;
        end
        REFLECT: begin
          if (!divider_busy) begin
            state <= UPDATE;
            term  <= 4'd0;
          end
        end
        UPDATE: begin
          term <= term + 4'd1;
          if (last_term)
            state <= FINISH;
        end
        NORMALISE: begin
          if (!floor_busy) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          if (drained && order != 4'd8) begin
            state <= ACCUMULATE;
            order <= order + 4'd1;
            term  <= 4'd1;
            lag_index <= order;
          end
          if (finished)
            state <= NORMALISE;
        end
      endcase
    end
  end

  // Load the operands
  operation_t      operand_operation;
  logic [3:0]      operand_index;
  logic            operand_first;
  logic [31:0]     multiplicand;
  logic [7:0][2:0] multiplier_i;
  logic [7:0][2:0] multiplier_q;
  logic [31:0]     issue_multiplicand;
  logic [31:0]     issue_multiplier;
  logic [3:0]      coefficient_index;

  // Take a(j) as the multiplier of the sum as well as of the step, so that one coefficient select serves both.
  // The complex product is the same either way round.
  assign coefficient_index  = issue_operation == SUM ? term : order - pair_index;
  assign issue_multiplicand = issue_operation == SUM ? lag(lags, lag_index) : reflection;
  assign issue_multiplier   = issue_operation == MAGNITUDE ? reflection : coefficient[coefficient_index];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue;
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      operand_operation <= issue_operation;
      operand_index     <= issue_index;
      operand_first     <= term == 4'd1 || issue_operation != SUM;
      multiplicand      <= issue_multiplicand;
      multiplier_i      <= booth_digits(issue_multiplier[15:0], 1'b0);
      multiplier_q      <= booth_digits(issue_multiplier[31:16], issue_operation != SUM);
    end
  end

  // Multiply, with the multiplier conjugated for the step and the magnitude.
  // Pick the accumulator's start word here, a cycle ahead of the add, since
  // the order and index selects are too slow in front of the adder.
  operation_t  product_operation;
  logic [3:0]  product_index;
  logic        product_first;
  logic [16:0][34:0] i_rows;
  logic [16:0][34:0] q_rows;
  logic [34:0] i_sum;
  logic [34:0] i_carry;
  logic [34:0] q_sum;
  logic [34:0] q_carry;
  logic [34:0] product_i_sum;
  logic [34:0] product_i_carry;
  logic [34:0] product_q_sum;
  logic [34:0] product_q_carry;
  logic [31:0] product_start;
  logic [31:0] order_lag;

  assign order_lag = lag(lags, order);
  assign i_rows = product_rows(multiplicand[15:0], multiplier_i, multiplicand[31:16], negate_digits(multiplier_q));
  assign q_rows = product_rows(multiplicand[15:0], multiplier_q, multiplicand[31:16], multiplier_i);

  // Reduce to carry-save form, added up with the accumulator
  tracker_compressor #(
    .ROWS  (17),
    .WIDTH (35)
  ) u_i_tree (
    .rows  (i_rows),
    .sum   (i_sum),
    .carry (i_carry)
  );

  tracker_compressor #(
    .ROWS  (17),
    .WIDTH (35)
  ) u_q_tree (
    .rows  (q_rows),
    .sum   (q_sum),
    .carry (q_carry)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (operand_valid) begin
      product_operation <= operand_operation;
      product_index     <= operand_index;
      product_first     <= operand_first;
      product_i_sum     <= i_sum;
      product_i_carry   <= i_carry;
      product_q_sum     <= q_sum;
      product_q_carry   <= q_carry;
      product_start     <= operand_operation == SUM ? order_lag : coefficient[operand_index];
    end
  end

  // Accumulate from r(i) << 12, a(j) << 14 or zero
  operation_t  result_operation;
  logic [3:0]  result_index;
  logic [34:0] sum_i;
  logic [34:0] sum_q;
  logic [34:0] start_i;
  logic [34:0] start_q;

  always_comb begin
    case (product_operation)
      SUM: begin
        start_i = 35'($signed(product_start[15:0])) <<< 12;
        start_q = 35'($signed(product_start[31:16])) <<< 12;
      end
      STEP: begin
        start_i = 35'($signed(product_start[15:0])) <<< 14;
        start_q = 35'($signed(product_start[31:16])) <<< 14;
      end
      default: begin
        start_i = 35'd0;
        start_q = 35'd0;
      end
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= product_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      result_operation <= product_operation;
      result_index     <= product_index;
      sum_i            <= (product_first ? start_i : sum_i) + product_i_sum + product_i_carry;
      sum_q            <= (product_first ? start_q : sum_q) + product_q_sum + product_q_carry;
    end
  end

  // Divide, and shrink E by each order's magnitude
  logic [14:0] magnitude;

  assign magnitude = |sum_i[34:28] ? 15'd32767 : sum_i[27:13];

  levinson_divider u_divider (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .load           (state == IDLE && start),
    .initial_energy ({lags[15:0], 12'd0}),
    .divide         ((state == DIVIDE_REAL || state == DIVIDE_IMAGINARY) && !divider_busy),
    .numerator      (state == DIVIDE_REAL ? sum_i : sum_q),
    .shrink         (result_valid && result_operation == MAGNITUDE),
    .magnitude      (magnitude),
    .busy           (divider_busy),
    .reflection     (divider_reflection),
    .energy         (energy)
  );

  // Write the coefficient and reflection stores
  always_ff @(posedge gated_clk) begin
    if (state == IDLE && start) begin
      for (int j = 1; j <= 8; j++)
        coefficient[j] <= 32'd0;
    end
    if (state == DIVIDE_IMAGINARY && !divider_busy)
      reflection[15:0] <= divider_reflection;
    if (state == REFLECT && !divider_busy)
      reflection[31:16] <= divider_reflection;
    if (state == UPDATE && term == 4'd0) begin
      reflection_store[order] <= reflection;
      coefficient[order]      <= {reflection[31], reflection[31], reflection[31:18], reflection[15], reflection[15], reflection[15:2]};
    end
    if (result_valid && result_operation == STEP)
      coefficient[result_index] <= {saturate(21'(sum_q >>> 14)), saturate(21'(sum_i >>> 14))};
  end

  // Divide the final E by the gain of the fit
  floor_divider u_floor_divider (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .start       (finished),
    .energy      (energy),
    .scale       (scale),
    .segments    (segments),
    .busy        (floor_busy),
    .floor_value (floor_value)
  );

  for (genvar j = 1; j <= 8; j++) begin : g_outputs
    assign coefficients[32 * (j - 1) +: 32] = coefficient[j];
    assign reflections[32 * (j - 1) +: 32]  = reflection_store[j];
  end

endmodule
