// Mean inverse depth and divergence
module record_math (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [30:0] total,
  input  logic [19:0] tz,
  output logic        done,
  output logic [15:0] rho_mean,
  output logic [31:0] divergence
);

  // One over 19,200 in units of 2^-26, aligned to the multiplier's top bit
  localparam logic [15:0] MEAN_SCALE = {12'd3495, 4'd0};
  localparam int ACC_WIDTH = 44;

  typedef enum logic [2:0] {
    IDLE,
    MEAN,
    MEAN_ROUND,
    SLOPE,
    SLOPE_ROUND
  } state_t;

  state_t                        state;
  logic        [3:0]             bit_index;
  logic        [19:0]            tz_held;
  logic        [15:0]            multiplier;
  logic signed [ACC_WIDTH-1:0]   operand;
  logic signed [ACC_WIDTH-1:0]   acc;
  logic        [17:0]            mean_quotient;
  logic                          mean_up;
  logic signed [31:0]            slope_quotient;
  logic                          slope_up;

  // Round to nearest, ties to even
  assign mean_quotient = acc[43:26];
  assign mean_up = (acc[25:0] > 26'h200_0000) | ((acc[25:0] == 26'h200_0000) & mean_quotient[0]);
  assign slope_quotient = 32'(acc >>> 12);
  assign slope_up = (acc[11:0] > 12'h800) | ((acc[11:0] == 12'h800) & slope_quotient[0]);

  // Step through the two products
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= MEAN;
          end
        end
        MEAN: begin
          if (bit_index == '0) begin
            state <= MEAN_ROUND;
          end
        end
        MEAN_ROUND: begin
          state <= SLOPE;
        end
        SLOPE: begin
          if (bit_index == '0) begin
            state <= SLOPE_ROUND;
          end
        end
        default: begin
          done <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // Multiply most significant bit first, one bit a cycle
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        bit_index <= 4'd11;
        acc <= '0;
        multiplier <= MEAN_SCALE;
        if (start) begin
          operand <= ACC_WIDTH'(total);
          tz_held <= tz;
        end
      end
      MEAN, SLOPE: begin
        acc <= (acc <<< 1) + (multiplier[15] ? operand : '0);
        multiplier <= multiplier << 1;
        bit_index <= bit_index - 4'd1;
      end
      MEAN_ROUND: begin
        rho_mean <= 16'(mean_quotient + 18'(mean_up));
        multiplier <= 16'(mean_quotient + 18'(mean_up));
        // Negate tz into the closing rate, positive when approaching
        operand <= -ACC_WIDTH'($signed(tz_held));
        acc <= '0;
        bit_index <= 4'd15;
      end
      default: begin
        divergence <= slope_quotient + 32'(slope_up);
      end
    endcase
  end

endmodule
