// Lane constraint terms
module lane_terms
  import tateyama_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic signed [8:0]      gx,
  input  logic signed [8:0]      gy,
  input  logic [15:0]            rho,
  input  logic signed [15:0]     xn,
  input  logic signed [15:0]     yn,
  input  logic signed [15:0]     xx,
  input  logic signed [15:0]     yy,
  input  logic signed [15:0]     xy,
  input  logic [4:0]             term_shift,
  output logic [5:0][9:0]        terms
);

  logic signed [16:0] rho_signed;

  // Stage 1 registers
  logic signed [24:0] gx_rho_1;
  logic signed [24:0] gy_rho_1;
  logic signed [24:0] gx_xn_1;
  logic signed [24:0] gy_yn_1;
  logic signed [24:0] gx_xy_1;
  logic signed [25:0] gy_yy_1;
  logic signed [25:0] gx_xx_1;
  logic signed [24:0] gy_xy_1;
  logic signed [24:0] gx_yn_1;
  logic signed [24:0] gy_xn_1;
  logic [15:0]        rho_1;
  logic [4:0]         shift_1;

  // Stage 2 logic and registers
  logic signed [25:0] s_sum;
  logic signed [26:0] t3_sum;
  logic signed [26:0] t4_sum;
  logic signed [25:0] t5_sum;
  logic signed [15:0] s_2;
  logic signed [9:0]  c0_2;
  logic signed [9:0]  c1_2;
  logic signed [28:0] q3_2;
  logic signed [28:0] q4_2;
  logic signed [28:0] q5_2;
  logic [15:0]        rho_2;
  logic [4:0]         shift_2;

  // Stage 3 logic and registers
  logic signed [32:0] s_rho_product;
  logic signed [28:0] t2_3;
  logic               t2_up_3;
  logic signed [9:0]  c0_3;
  logic signed [9:0]  c1_3;
  logic signed [9:0]  c3_3;
  logic signed [9:0]  c4_3;
  logic signed [9:0]  c5_3;
  logic [4:0]         shift_3;

  // Check the stage count against the package
  initial assert (TERMS_STAGES == 4);

  // Round to nearest even at bit 2
  function automatic logic signed [28:0] quarter(input logic signed [26:0] value);
    quarter = 29'($signed(value[26:2])) + 29'(value[1] & (value[0] | value[2]));
  endfunction

  // Shift a term right by the term shift, rounding to nearest even
  // The 32 extra bits hold every bit that a shift of up to 31 drops.
  function automatic logic signed [29:0] round_shift(input logic signed [28:0] value, input logic [4:0] shift);
    logic signed [60:0] shifted;
    logic signed [28:0] quotient;
    shifted = $signed({value, 32'd0}) >>> shift;
    quotient = shifted[60:32];
    round_shift = 30'(quotient) + 30'(shifted[31] & ((|shifted[30:0]) | quotient[0]));
  endfunction

  // Saturate a rounded term to 10 bits
  function automatic logic signed [9:0] saturate(input logic signed [29:0] value);
    saturate = (value[29:9] == {21{value[9]}}) ? value[9:0] : {value[29], {9{~value[29]}}};
  endfunction

  // Saturate the negation of a rounded term to 10 bits
  // Rounding to nearest even is symmetric, so a negated term is rounded as
  // it is and negated after the shift, on 10 bits instead of 26.
  function automatic logic signed [9:0] saturate_negated(input logic signed [29:0] value);
    saturate_negated = (value > 30'sd511) ? -10'sd512 : (value < -30'sd511) ? 10'sd511 : -value[9:0];
  endfunction

  assign rho_signed = $signed({1'b0, rho});

  // Form the gradient products one by one
  // 16384 + xx and 16384 + yy enter as an extra row of the gradient shifted
  // by 14, so no adder stands before the multipliers.
  always_ff @(posedge clk) begin
    gx_rho_1 <= gx * rho_signed;
    gy_rho_1 <= gy * rho_signed;
    gx_xn_1 <= gx * xn;
    gy_yn_1 <= gy * yn;
    gx_xy_1 <= gx * xy;
    gy_yy_1 <= gy * yy + (26'(gy) <<< 14);
    gx_xx_1 <= gx * xx + (26'(gx) <<< 14);
    gy_xy_1 <= gy * xy;
    gx_yn_1 <= gx * yn;
    gy_xn_1 <= gy * xn;
    rho_1 <= rho;
    shift_1 <= term_shift;
  end

  // Add the product pairs
  // t0, t1 and t4 are formed without their minus sign, which the
  // narrowing applies.
  assign s_sum = 26'(gx_xn_1) + 26'(gy_yn_1);
  assign t3_sum = 27'(gx_xy_1) + 27'(gy_yy_1);
  assign t4_sum = 27'(gx_xx_1) + 27'(gy_xy_1);
  assign t5_sum = 26'(gx_yn_1) - 26'(gy_xn_1);

  // Round s and narrow the terms that need no second product
  // The sum of two products lies within +-2^24, so s stays within +-2^14
  // and its narrowing to 16 bits never saturates. Sums of two products are
  // only rounded to quarters here and shifted in the next stage, which
  // holds no other logic for them.
  always_ff @(posedge clk) begin
    s_2 <= s_sum[25:10] + 16'(s_sum[9] & ((|s_sum[8:0]) | s_sum[10]));
    c0_2 <= saturate_negated(round_shift(29'(gx_rho_1), shift_1));
    c1_2 <= saturate_negated(round_shift(29'(gy_rho_1), shift_1));
    q3_2 <= quarter(t3_sum);
    q4_2 <= quarter(t4_sum);
    q5_2 <= quarter(27'(t5_sum));
    rho_2 <= rho_1;
    shift_2 <= shift_1;
  end

  // Multiply s by rho
  assign s_rho_product = s_2 * $signed({1'b0, rho_2});

  always_ff @(posedge clk) begin
    t2_3 <= s_rho_product[32:4];
    t2_up_3 <= s_rho_product[3] & ((|s_rho_product[2:0]) | s_rho_product[4]);
    c0_3 <= c0_2;
    c1_3 <= c1_2;
    c3_3 <= saturate(round_shift(q3_2, shift_2));
    c4_3 <= saturate_negated(round_shift(q4_2, shift_2));
    c5_3 <= saturate(round_shift(q5_2, shift_2));
    shift_3 <= shift_2;
  end

  // Narrow t2 and register all six terms
  always_ff @(posedge clk) begin
    terms[0] <= c0_3;
    terms[1] <= c1_3;
    terms[2] <= saturate(round_shift(t2_3 + 29'(t2_up_3), shift_3));
    terms[3] <= c3_3;
    terms[4] <= c4_3;
    terms[5] <= c5_3;
  end

endmodule
