// Mean inverse depth and divergence
module record_math (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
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

  logic                          math_enable;
  logic                          math_clk;
  state_t                        state_next;
  logic                          done_next;
  logic        [3:0]             bit_index_next;
  logic        [19:0]            tz_held_next;
  logic        [15:0]            multiplier_next;
  logic signed [ACC_WIDTH-1:0]   operand_next;
  logic signed [ACC_WIDTH-1:0]   acc_next;
  logic        [15:0]            rho_mean_next;
  logic        [31:0]            divergence_next;

  // Gate the arithmetic
  assign math_enable = (state != IDLE)
                     | done
                     | rst
                     | start;

  clock_gate u_math_gate (
    .clk        (clk),
    .enable     (math_enable),
    .test_enable(scan_en),
    .gated_clk  (math_clk)
  );

  a_math_hold: assert property (@(posedge clk) !math_enable |->
    ({state_next, done_next, bit_index_next, tz_held_next, multiplier_next, operand_next, acc_next,
      rho_mean_next, divergence_next}
     === {state, done, bit_index, tz_held, multiplier, operand, acc, rho_mean, divergence}));

  // Round to nearest, ties to even
  assign mean_quotient = acc[43:26];
  assign mean_up = (acc[25:0] > 26'h200_0000) | ((acc[25:0] == 26'h200_0000) & mean_quotient[0]);
  assign slope_quotient = 32'(acc >>> 12);
  assign slope_up = (acc[11:0] > 12'h800) | ((acc[11:0] == 12'h800) & slope_quotient[0]);

  // Step through the two products
  always_comb begin
    state_next = state;
    done_next = 1'b0;
    if (rst) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state_next = MEAN;
          end
        end
        MEAN: begin
          if (bit_index == '0) begin
            state_next = MEAN_ROUND;
          end
        end
        MEAN_ROUND: begin
          state_next = SLOPE;
        end
        SLOPE: begin
          if (bit_index == '0) begin
            state_next = SLOPE_ROUND;
          end
        end
        default: begin
          done_next = 1'b1;
          state_next = IDLE;
        end
      endcase
    end
  end

  // Multiply most significant bit first, one bit a cycle
  always_comb begin
    bit_index_next = bit_index;
    tz_held_next = tz_held;
    multiplier_next = multiplier;
    operand_next = operand;
    acc_next = acc;
    rho_mean_next = rho_mean;
    divergence_next = divergence;
    case (state)
      IDLE: begin
        // Load the start values only in a clocked idle cycle, so that an idle
        // unit holds. They are in place after a reset and after each product.
        if (start || done || rst) begin
          bit_index_next = 4'd11;
          acc_next = '0;
          multiplier_next = MEAN_SCALE;
        end
        if (start) begin
          operand_next = ACC_WIDTH'(total);
          tz_held_next = tz;
        end
      end
      MEAN, SLOPE: begin
        acc_next = (acc <<< 1) + (multiplier[15] ? operand : '0);
        multiplier_next = multiplier << 1;
        bit_index_next = bit_index - 4'd1;
      end
      MEAN_ROUND: begin
        rho_mean_next = 16'(mean_quotient + 18'(mean_up));
        multiplier_next = 16'(mean_quotient + 18'(mean_up));
        // Negate tz into the closing rate, positive when approaching
        operand_next = -ACC_WIDTH'($signed(tz_held));
        acc_next = '0;
        bit_index_next = 4'd15;
      end
      default: begin
        divergence_next = slope_quotient + 32'(slope_up);
      end
    endcase
  end

  always_ff @(posedge math_clk) begin
    state <= state_next;
    done <= done_next;
    bit_index <= bit_index_next;
    tz_held <= tz_held_next;
    multiplier <= multiplier_next;
    operand <= operand_next;
    acc <= acc_next;
    rho_mean <= rho_mean_next;
    divergence <= divergence_next;
  end

endmodule
