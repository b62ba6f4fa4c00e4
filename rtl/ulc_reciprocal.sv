// Serial reciprocal of alpha.
// alpha is first shifted left until it lies in (2^26, 2^27], one bit a clock, and the shift count
// is the exponent. A restoring divider then forms floor(2^41 / A) one quotient bit a clock,
// MSB first, so a result takes at most 14 + 15 clocks.
module ulc_reciprocal (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [27:0] alpha,
  output logic done,
  output logic [14:0] mantissa,
  output logic [3:0] exponent
);

  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_NORMALIZE,
    STEP_DIVIDE
  } step_t;

  step_t step;
  logic [27:0] divisor;
  logic [28:0] remainder;
  logic [3:0] bit_index;
  logic [28:0] difference;

  assign difference = remainder - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_NORMALIZE;
          end
        end
        STEP_NORMALIZE: begin
          if (divisor > 28'h4000000) begin
            step <= STEP_DIVIDE;
          end
        end
        default: begin
          if (bit_index == 4'd0) begin
            step <= STEP_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (step)
      STEP_IDLE: begin
        if (start) begin
          divisor <= alpha;
          exponent <= 4'd0;
          remainder <= 29'h8000000;
          bit_index <= 4'd14;
        end
      end
      STEP_NORMALIZE: begin
        if (divisor <= 28'h4000000) begin
          divisor <= divisor << 1;
          exponent <= exponent + 4'd1;
        end
      end
      default: begin
        if (!difference[28]) begin
          remainder <= {difference[27:0], 1'b0};
          mantissa[bit_index] <= 1'b1;
        end else begin
          remainder <= {remainder[27:0], 1'b0};
          mantissa[bit_index] <= 1'b0;
        end
        bit_index <= bit_index - 4'd1;
      end
    endcase
  end

endmodule
