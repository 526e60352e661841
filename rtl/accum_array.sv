// Normal equation accumulators
module accum_array
  import tateyama_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic                                                 clear,
  input  logic [LANES-1:0]                                     products_valid,
  input  logic [LANES-1:0][ACCUMULATORS-1:0][PRODUCT_WIDTH-1:0] products,
  output logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0]               acc
);

  localparam int SUM_WIDTH = 22;
  localparam int LOW_WIDTH = 24;
  localparam int HIGH_WIDTH = ACC_WIDTH - LOW_WIDTH;

  logic                                  any_valid;
  logic [ACCUMULATORS-1:0][SUM_WIDTH-1:0] next_sum;
  logic [ACCUMULATORS-1:0][SUM_WIDTH-1:0] lane_sum;

  assign any_valid = |products_valid;

  // Add the lanes' products
  always_comb begin
    for (int n = 0; n < ACCUMULATORS; n++) begin
      next_sum[n] = '0;
      for (int l = 0; l < LANES; l++) begin
        next_sum[n] = next_sum[n] + SUM_WIDTH'($signed(products[l][n]));
      end
    end
  end

  // Register lane sums next to the accumulators
  // An idle cycle loads a zero sum, which holds every accumulator without a
  // hold multiplexer in the accumulate loop.
  always_ff @(posedge clk) begin
    if (rst || !any_valid) begin
      lane_sum <= '0;
    end else begin
      lane_sum <= next_sum;
    end
  end

  // Accumulate with a carry-select upper half
  // The low bits take a full add of the sign-extended sum. The upper bits
  // only ever change by -1, 0 or +1, so the increment and decrement are
  // formed from the register alone, and the low carry and the sum's sign
  // pick the result. No carry ripples through all 48 bits.
  for (genvar n = 0; n < ACCUMULATORS; n++) begin : g_acc
    logic                  sign;
    logic [LOW_WIDTH:0]    low_sum;
    logic [HIGH_WIDTH-1:0] high_up;
    logic [HIGH_WIDTH-1:0] high_down;
    logic [HIGH_WIDTH-1:0] high_next;

    assign sign = lane_sum[n][SUM_WIDTH-1];
    assign low_sum = {1'b0, acc[n][LOW_WIDTH-1:0]} + {1'b0, {(LOW_WIDTH - SUM_WIDTH){sign}}, lane_sum[n]};
    assign high_up = acc[n][ACC_WIDTH-1:LOW_WIDTH] + 1'b1;
    assign high_down = acc[n][ACC_WIDTH-1:LOW_WIDTH] - 1'b1;

    always_comb begin
      case ({sign, low_sum[LOW_WIDTH]})
        2'b01:   high_next = high_up;
        2'b10:   high_next = high_down;
        default: high_next = acc[n][ACC_WIDTH-1:LOW_WIDTH];
      endcase
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        acc[n] <= '0;
      end else begin
        acc[n] <= {high_next, low_sum[LOW_WIDTH-1:0]};
      end
    end
  end

  // Arm the checks after two reset cycles in a row
  // The checks sample state that is unknown until a reset has cleared it.
  logic [1:0] check_arm = '0;

  always_ff @(posedge clk) begin
    check_arm <= {check_arm[1] | (rst & check_arm[0]), rst};
  end

  // Never take a negative sum into a square term
  // The accumulators of C_i * C_i only ever count up, so their decrement
  // path stays unused.
  for (genvar i = 0; i < TERMS; i++) begin : g_square
    localparam int PLACE = i * TERMS - i * (i - 1) / 2;

    a_square_sum: assert property (@(posedge clk) disable iff (rst || !check_arm[1])
      !lane_sum[PLACE][SUM_WIDTH-1]);
  end

endmodule
