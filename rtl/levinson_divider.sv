// Sequential divider and energy update

module levinson_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [27:0] initial_energy,
  input  logic        divide,
  input  logic [34:0] numerator,
  input  logic        shrink,
  input  logic [14:0] magnitude,
  output logic        busy,
  output logic [15:0] reflection,
  output logic [27:0] energy
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    MULTIPLY,
    SUBTRACT
  } operation_t;

  operation_t  operation;
  logic [3:0]  count;
  logic [27:0] remainder;
  logic [14:0] quotient;
  logic        negative;
  logic        saturated;
  logic [6:0]  absolute_high;

  assign busy = operation != IDLE;

  // Take the magnitude of the numerator
  logic [34:0] absolute;

  assign absolute = numerator[34] ? 35'd0 - numerator : numerator;

  // Share one adder between the division steps, the product steps and the final subtraction
  logic [28:0] operand_a;
  logic [28:0] operand_b;
  logic        subtract;
  logic [28:0] sum;

  always_comb begin
    case (operation)
      DIVIDE: begin
        operand_a = {remainder, 1'b0};
        operand_b = {1'b0, energy};
        subtract  = 1'b1;
      end
      MULTIPLY: begin
        operand_a = {1'b0, remainder};
        operand_b = quotient[0] ? {1'b0, energy} : 29'd0;
        subtract  = 1'b0;
      end
      default: begin
        operand_a = {1'b0, energy};
        operand_b = {1'b0, remainder};
        subtract  = 1'b1;
      end
    endcase
    sum = operand_a + (subtract ? ~operand_b : operand_b) + 29'(subtract);
  end

  // Sequence the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= IDLE;
      count     <= 4'd0;
    end else begin
      case (operation)
        IDLE: begin
          if (divide) begin
            operation <= DIVIDE;
            count     <= 4'd13;
          end else if (shrink) begin
            operation <= MULTIPLY;
            count     <= 4'd14;
          end
        end
        DIVIDE: begin
          count <= count - 4'd1;
          if (count == 4'd0)
            operation <= IDLE;
        end
        MULTIPLY: begin
          count <= count - 4'd1;
          if (count == 4'd0)
            operation <= SUBTRACT;
        end
        default: begin
          operation <= IDLE;
        end
      endcase
    end
  end

  // Divide by restoring, and form E * m >> 15 one bit of m at a time
  always_ff @(posedge clk) begin
    if (load)
      energy <= initial_energy;
    case (operation)
      IDLE: begin
        if (divide) begin
          negative  <= numerator[34];
          absolute_high <= absolute[34:28];
          remainder <= absolute[27:0];
          quotient  <= 15'd0;
        end else if (shrink) begin
          remainder <= 28'd0;
          quotient  <= magnitude;
        end
      end
      DIVIDE: begin
        // Test for saturation in the first step, from the registered
        // magnitude, as the negation and the compare do not fit one cycle.
        // The reflection is read only after the last step.
        if (count == 4'd13)
          saturated <= {absolute_high, remainder} >= 35'(energy);
        if (!sum[28])
          remainder <= sum[27:0];
        else
          remainder <= {remainder[26:0], 1'b0};
        quotient <= {quotient[13:0], ~sum[28]};
      end
      MULTIPLY: begin
        remainder <= sum[28:1];
        quotient  <= {1'b0, quotient[14:1]};
      end
      default: begin
        energy <= sum[27:0];
      end
    endcase
  end

  // Form -div(numerator, E), clamped to 16383
  logic [15:0] clamped;

  assign clamped    = saturated ? 16'd16383 : {2'b00, quotient[13:0]};
  assign reflection = negative ? clamped : 16'd0 - clamped;

endmodule
