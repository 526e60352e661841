// Lane sampler
module lane_sampler
  import tateyama_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [7:0]        c00,
  input  logic [7:0]        c01,
  input  logic [7:0]        c10,
  input  logic [7:0]        c11,
  output logic signed [8:0] gx,
  output logic signed [8:0] gy,
  output logic [11:0]       ic,
  input  logic [7:0]        p00,
  input  logic [7:0]        p01,
  input  logic [7:0]        p10,
  input  logic [7:0]        p11,
  input  logic [7:0]        fx,
  input  logic [7:0]        fy,
  input  logic [11:0]       ic_in,
  input  logic [4:0]        residual_shift,
  output logic [11:0]       ip,
  output logic signed [9:0] residual
);

  // Gradient pipe
  logic [8:0]         left_sum;
  logic [8:0]         right_sum;
  logic [8:0]         top_sum;
  logic [8:0]         bottom_sum;
  logic signed [9:0]  x_difference;
  logic signed [9:0]  y_difference;

  // Sample pipe, stage 1
  logic [15:0]        top_1;
  logic [15:0]        bottom_1;
  logic [7:0]         fy_1;
  logic [11:0]        ic_1;
  logic [4:0]         shift_1;

  // Sample pipe, stage 2
  logic [23:0]        sample_2;
  logic [11:0]        ic_2;
  logic [4:0]         shift_2;

  // Sample pipe, stage 3
  logic               sample_up;
  logic [11:0]        ip_next;
  logic signed [12:0] difference;
  logic signed [44:0] difference_shifted;
  logic signed [12:0] quotient;
  logic               half;
  logic               sticky;
  logic signed [13:0] residual_rounded;

  // Check the stage counts against the package
  initial assert (GRADIENT_STAGES == 1);
  initial assert (SAMPLE_STAGES == 3);

  // Sum the window's columns and rows
  assign left_sum = c00 + c10;
  assign right_sum = c01 + c11;
  assign top_sum = c00 + c01;
  assign bottom_sum = c10 + c11;
  assign x_difference = $signed({1'b0, right_sum}) - $signed({1'b0, left_sum});
  assign y_difference = $signed({1'b0, bottom_sum}) - $signed({1'b0, top_sum});

  // Halve the differences to nearest even and register the window values
  // The differences lie within +-510, so the halves never saturate.
  always_ff @(posedge clk) begin
    gx <= x_difference[9:1] + 9'(x_difference[0] & x_difference[1]);
    gy <= y_difference[9:1] + 9'(y_difference[0] & y_difference[1]);
    ic <= 12'(left_sum + right_sum) << 2;
  end

  // Interpolate along x
  always_ff @(posedge clk) begin
    top_1 <= p00 * (9'd256 - fx) + p01 * fx;
    bottom_1 <= p10 * (9'd256 - fx) + p11 * fx;
    fy_1 <= fy;
    ic_1 <= ic_in;
    shift_1 <= residual_shift;
  end

  // Interpolate along y
  always_ff @(posedge clk) begin
    sample_2 <= top_1 * (9'd256 - fy_1) + bottom_1 * fy_1;
    ic_2 <= ic_1;
    shift_2 <= shift_1;
  end

  // Round the sample to Q8.4
  assign sample_up = sample_2[11] & ((|sample_2[10:0]) | sample_2[12]);
  assign ip_next = sample_2[23:12] + 12'(sample_up);

  // Shift the residual right with its dropped bits kept for rounding
  // The 32 extra bits hold every bit that a shift of up to 31 drops.
  assign difference = $signed({1'b0, ip_next}) - $signed({1'b0, ic_2});
  assign difference_shifted = $signed({difference, 32'd0}) >>> shift_2;
  assign quotient = difference_shifted[44:32];
  assign half = difference_shifted[31];
  assign sticky = |difference_shifted[30:0];

  // Round the residual to nearest even and saturate
  assign residual_rounded = 14'(quotient) + 14'(half & (sticky | quotient[0]));

  // Register the sample and the residual
  always_ff @(posedge clk) begin
    ip <= ip_next;
    residual <= (residual_rounded[13:9] == {5{residual_rounded[9]}}) ? residual_rounded[9:0] : {residual_rounded[13], {9{~residual_rounded[13]}}};
  end

endmodule
