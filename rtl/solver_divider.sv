// Solver divider, radix 4 restoring
module solver_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [31:0] dividend,
  input  logic        [30:0] divisor,
  output logic               ready,
  output logic               done,
  output logic signed [31:0] quotient,
  output logic               settled
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  count;
  logic        negative;
  logic        overflow;
  logic [30:0] divisor_value;
  logic [30:0] remainder;
  logic [31:0] quotient_bits;
  logic [31:0] magnitude;
  logic [30:0] first_remainder;
  logic        first_bit;
  logic [30:0] second_remainder;
  logic        second_bit;
  logic        round_up;
  logic [31:0] rounded;
  logic        positive_limit;

  state_t             state_next;
  logic               done_next;
  logic [3:0]         count_next;
  logic               negative_next;
  logic               overflow_next;
  logic [30:0]        divisor_value_next;
  logic [30:0]        remainder_next;
  logic [31:0]        quotient_bits_next;
  logic signed [31:0] quotient_next;

  // Subtract the divisor where it fits
  function automatic logic [31:0] restoring_step(input logic [30:0] partial, input logic next_bit,
                                                 input logic [30:0] divisor_bits);
    logic [32:0] difference;
    difference = {1'b0, partial, next_bit} - {2'b00, divisor_bits};
    if (difference[32]) begin
      return {1'b0, partial[29:0], next_bit};
    end
    return {1'b1, difference[30:0]};
  endfunction

  assign ready = state != DIVIDE;

  // Take the dividend's magnitude
  assign magnitude = dividend[31] ? 32'(-dividend) : dividend;

  // Run two steps a cycle
  // Dividend bits leave at the top of quotient_bits while quotient bits enter
  // at the bottom.
  assign {first_bit, first_remainder} = restoring_step(remainder, quotient_bits[31], divisor_value);
  assign {second_bit, second_remainder} = restoring_step(first_remainder, quotient_bits[30], divisor_value);

  // Round the magnitude to nearest, ties to even
  // After the last step the low bit of quotient_bits is the half bit, and
  // remainder is what is left below it.
  assign round_up = quotient_bits[0] & ((|remainder) | quotient_bits[1]);
  assign rounded = ({1'b0, quotient_bits[31:1]} ^ {32{negative}}) + 32'(negative ^ round_up);
  assign positive_limit = !negative & (&quotient_bits[31:1]) & round_up;

  // Sequence the division
  always_comb begin
    state_next = state;
    done_next = 1'b0;
    if (rst) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state_next = DIVIDE;
          end
        end
        DIVIDE: begin
          if (count == 4'd15) begin
            state_next = FINISH;
          end
        end
        default: begin
          state_next = IDLE;
          done_next = 1'b1;
        end
      endcase
    end
  end

  // Load the operands and divide
  // Quotient bit 31 only tells overflow, because a magnitude of 2^31 or more
  // saturates. It is tested beside the first steps, the 31 steps from there
  // give quotient_bits 30 to 0, and one more gives the half bit.
  always_comb begin
    negative_next = negative;
    remainder_next = remainder;
    quotient_bits_next = quotient_bits;
    divisor_value_next = divisor_value;
    count_next = count;
    overflow_next = overflow;
    quotient_next = quotient;
    case (state)
      IDLE: begin
        if (start) begin
          negative_next = dividend[31];
          remainder_next = 31'(magnitude[31:7]);
          quotient_bits_next = {magnitude[6:0], 25'd0};
          divisor_value_next = divisor;
          count_next = '0;
        end
      end
      DIVIDE: begin
        if (count == '0) begin
          overflow_next = remainder >= divisor_value;
        end
        remainder_next = second_remainder;
        quotient_bits_next = {quotient_bits[29:0], first_bit, second_bit};
        count_next = count + 4'd1;
      end
      default: begin
        if (overflow) begin
          quotient_next = negative ? 32'sh8000_0000 : 32'sh7fff_ffff;
        end else if (positive_limit) begin
          quotient_next = 32'sh7fff_ffff;
        end else begin
          quotient_next = rounded;
        end
      end
    endcase
  end

  // Advance the registers
  always_ff @(posedge clk) begin
    state <= state_next;
    done <= done_next;
    negative <= negative_next;
    remainder <= remainder_next;
    quotient_bits <= quotient_bits_next;
    divisor_value <= divisor_value_next;
    count <= count_next;
    overflow <= overflow_next;
    quotient <= quotient_next;
  end

  // Report whether every register would keep its value
  assign settled = {state_next, done_next, negative_next, remainder_next, quotient_bits_next, divisor_value_next,
                    count_next, overflow_next, quotient_next}
                === {state, done, negative, remainder, quotient_bits, divisor_value, count, overflow, quotient};

endmodule
