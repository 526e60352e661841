// Depth update and time-to-contact
module depth_update
  import tateyama_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               has_window,
  input  logic               served,
  input  logic               no_previous,
  input  logic signed [9:0]  residual,
  input  logic signed [8:0]  gx,
  input  logic signed [8:0]  gy,
  input  logic signed [19:0] au,
  input  logic signed [19:0] av,
  input  logic [15:0]        rho,
  input  logic [7:0]         depth_gain,
  input  logic [4:0]         depth_shift,
  input  logic [15:0]        rho_init,
  input  logic [15:0]        rho_min,
  input  logic [15:0]        rho_max,
  input  logic signed [19:0] tz,
  input  logic [15:0]        focal,
  output logic               rho_valid,
  output logic [15:0]        rho_new,
  output logic               ttc_valid,
  output logic [15:0]        ttc
);

  // Reciprocal table, round(2^15 / (128 + m))
  function automatic logic [127:0][8:0] reciprocal_table();
    for (int m = 0; m < 128; m++) begin
      reciprocal_table[m] = 9'((65664 + m) / (256 + 2 * m));
    end
  endfunction

  localparam logic [127:0][8:0] RECIPROCAL = reciprocal_table();

  // Valid pipeline
  logic [DEPTH_STAGES+TTC_STAGES-1:0] valid_pipe;

  // Closing rate of the pass
  logic signed [20:0] closing;

  // Stage 1 registers
  logic signed [29:0] a_product_1;
  logic signed [17:0] gain_product_1;
  logic               keep_1;
  logic               has_window_1;
  logic               no_previous_1;
  logic [15:0]        rho_1;
  logic [4:0]         shift_1;
  logic [15:0]        rho_init_1;
  logic [15:0]        rho_min_1;
  logic [15:0]        rho_max_1;
  logic [15:0]        focal_1;

  // Stage 2 logic and registers
  logic               a_up;
  logic signed [22:0] a_rounded;
  logic               a_high;
  logic               a_low;
  logic signed [33:0] depth_product;
  logic signed [33:0] depth_product_2;
  logic signed [33:0] depth_limit_2;
  logic               saturated_2;
  logic               keep_2;
  logic               has_window_2;
  logic               no_previous_2;
  logic [15:0]        rho_2;
  logic [4:0]         shift_2;
  logic [15:0]        rho_init_2;
  logic signed [16:0] rho_below_2;
  logic signed [16:0] rho_above_2;
  logic [15:0]        rho_floor_2;
  logic [15:0]        rho_max_2;
  logic [15:0]        focal_2;

  // Stage 3 logic and registers
  logic signed [33:0] depth_selected;
  logic signed [33:0] depth_quotient;
  logic               depth_half;
  logic               depth_sticky;
  logic               depth_up;
  logic signed [35:0] corrected;
  logic signed [35:0] below_minimum;
  logic signed [35:0] above_maximum;
  logic [15:0]        clamped;
  logic               no_contact_3;
  logic [15:0]        focal_3;

  // Time-to-contact, stage 4
  logic [34:0]        k_4;
  logic               no_contact_4;
  logic [15:0]        focal_4;

  // Time-to-contact, stage 5
  logic [5:0]         leading;
  logic [34:0]        normalized;
  logic [5:0]         exponent_5;
  logic [8:0]         reciprocal_5;
  logic               no_contact_5;
  logic [15:0]        focal_5;

  // Time-to-contact, stage 6
  logic [23:0]        v_6;
  logic               scale_down_6;
  logic [4:0]         right_shift_6;
  logic [4:0]         left_shift_6;
  logic [3:0]         exponent_6;
  logic               no_contact_6;

  // Time-to-contact, stage 7
  logic [23:0]        v_quotient;
  logic               v_half;
  logic               v_sticky;
  logic               v_up;
  logic               right_over;
  logic [15:0]        right_value;
  logic               left_over;
  logic [15:0]        left_value;

  // Check the stage counts against the package
  initial assert (DEPTH_STAGES == 3);
  initial assert (TTC_STAGES == 4);

  // Shift the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH_STAGES+TTC_STAGES-2:0], in_valid};
    end
  end

  assign rho_valid = valid_pipe[DEPTH_STAGES-1];
  assign ttc_valid = valid_pipe[DEPTH_STAGES+TTC_STAGES-1];

  // Register the closing rate
  // An approaching camera has a negative tz, so time-to-contact uses -tz.
  // tz is the motion of the final pass and holds for the whole pass, so it
  // needs no pipeline of its own.
  always_ff @(posedge clk) begin
    closing <= -21'(tz);
  end

  // Project the gradient on the translational flow and scale the residual
  always_ff @(posedge clk) begin
    a_product_1 <= gx * au + gy * av;
    gain_product_1 <= residual * $signed({1'b0, depth_gain});
    keep_1 <= !has_window || !served;
    has_window_1 <= has_window;
    no_previous_1 <= no_previous;
    rho_1 <= rho;
    shift_1 <= depth_shift;
    rho_init_1 <= rho_init;
    rho_min_1 <= rho_min;
    rho_max_1 <= rho_max;
    focal_1 <= focal;
  end

  // Round a and fold the increment into the depth product
  // The quotient keeps 17 bits, because -32769 rounds up to -32768.
  assign a_up = a_product_1[7] & ((|a_product_1[6:0]) | a_product_1[8]);
  assign a_rounded = 23'($signed(a_product_1[29:8])) + 23'(a_up);
  assign a_high = a_rounded > 23'sd32767;
  assign a_low = a_rounded < -23'sd32768;
  assign depth_product = gain_product_1 * $signed(a_product_1[24:8]) + (a_up ? 34'(gain_product_1) : 34'sd0);

  // Register the depth product and the product at the limit of a
  always_ff @(posedge clk) begin
    depth_product_2 <= depth_product;
    depth_limit_2 <= a_high ? (34'(gain_product_1) <<< 15) - 34'(gain_product_1) : -(34'(gain_product_1) <<< 15);
    saturated_2 <= a_high || a_low;
    keep_2 <= keep_1;
    has_window_2 <= has_window_1;
    no_previous_2 <= no_previous_1;
    rho_2 <= rho_1;
    shift_2 <= shift_1;
    rho_init_2 <= rho_init_1;
    rho_below_2 <= $signed({1'b0, rho_1}) - $signed({1'b0, rho_min_1});
    rho_above_2 <= $signed({1'b0, rho_1}) - $signed({1'b0, rho_max_1});
    rho_floor_2 <= (rho_min_1 < rho_max_1) ? rho_min_1 : rho_max_1;
    rho_max_2 <= rho_max_1;
    focal_2 <= focal_1;
  end

  // Shift the correction right and round it to nearest even
  assign depth_selected = saturated_2 ? depth_limit_2 : depth_product_2;
  assign depth_quotient = depth_selected >>> shift_2;
  assign depth_half = (shift_2 != 5'd0) && depth_selected[shift_2 - 5'd1];
  assign depth_sticky = (depth_selected & ((34'sd1 <<< (shift_2 - 5'd1)) - 34'sd1)) != 34'sd0;
  assign depth_up = depth_half & (depth_sticky | depth_quotient[0]);

  // Clamp the corrected inverse depth
  // d is left unsaturated. Beyond 18 bits it exceeds rho in magnitude, so
  // the clamp gives min(rho_min, rho_max) or rho_max either way. The two
  // comparisons are sums of their own, beside the subtraction.
  assign corrected = 36'($signed({1'b0, rho_2})) - 36'(depth_quotient) - 36'(depth_up);
  assign below_minimum = 36'(rho_below_2) - 36'(depth_quotient) - 36'(depth_up);
  assign above_maximum = 36'(rho_above_2) - 36'(depth_quotient) - 36'(depth_up);
  assign clamped = below_minimum[35] ? rho_floor_2 : (above_maximum > 36'sd0) ? rho_max_2 : corrected[15:0];

  // Select and register the new inverse depth
  always_ff @(posedge clk) begin
    rho_new <= no_previous_2 ? rho_init_2 : keep_2 ? rho_2 : clamped;
    no_contact_3 <= no_previous_2 || !has_window_2;
    focal_3 <= focal_2;
  end

  // Multiply the inverse depth by the closing rate
  always_ff @(posedge clk) begin
    k_4 <= rho_new * closing[19:0];
    no_contact_4 <= no_contact_3 || (rho_new == 16'd0) || (closing <= 21'sd0);
    focal_4 <= focal_3;
  end

  // Find the leading one of k
  always_comb begin
    leading = 6'd0;
    for (int b = 1; b < 35; b++) begin
      if (k_4[b]) begin
        leading = 6'(b);
      end
    end
  end

  // Look up the reciprocal of the seven bits below the leading one
  assign normalized = k_4 << (6'd34 - leading);

  always_ff @(posedge clk) begin
    exponent_5 <= leading;
    reciprocal_5 <= RECIPROCAL[normalized[33:27]];
    no_contact_5 <= no_contact_4;
    focal_5 <= focal_4;
  end

  // Multiply the focal length by the reciprocal and set the scale shifts
  always_ff @(posedge clk) begin
    v_6 <= focal_5 * reciprocal_5;
    scale_down_6 <= exponent_5 >= 6'd16;
    right_shift_6 <= 5'(exponent_5 - 6'd16);
    left_shift_6 <= 5'(6'd16 - exponent_5);
    exponent_6 <= exponent_5[3:0];
    no_contact_6 <= no_contact_5;
  end

  // Scale down to nearest even when the exponent is 16 or more
  assign v_quotient = v_6 >> right_shift_6;
  assign v_half = (right_shift_6 != 5'd0) && ((v_6 >> (right_shift_6 - 5'd1)) & 24'd1) != 24'd0;
  assign v_sticky = (v_6 & ((24'd1 << (right_shift_6 - 5'd1)) - 24'd1)) != 24'd0;
  assign v_up = v_half & (v_sticky | v_quotient[0]);
  assign right_over = (v_quotient > 24'h00FFFE) || ((v_quotient == 24'h00FFFE) && v_up);
  assign right_value = v_quotient[15:0] + 16'(v_up);

  // Scale up when the exponent is below 16
  // v << (16 - e) is even, so it passes 0xFFFE exactly when v >= 2^e.
  assign left_over = (v_6 >> exponent_6) != 24'd0;
  assign left_value = 16'(v_6 << left_shift_6);

  // Register the time-to-contact
  always_ff @(posedge clk) begin
    ttc <= no_contact_6 ? 16'hFFFF : scale_down_6 ? (right_over ? 16'hFFFE : right_value) : (left_over ? 16'hFFFE : left_value);
  end

  // Arm the checks after two reset cycles in a row
  // The checks sample state that is unknown until a reset has cleared it.
  logic [1:0] check_arm = '0;

  always_ff @(posedge clk) begin
    check_arm <= {check_arm[1] | (rst & check_arm[0]), rst};
  end

  // Saturate whenever k is below 32
  // The low bits of the leading-one position matter only here, where f * T
  // of at least 129 gives 0xFFFE and f = 0 gives 0.
  a_small_product: assert property (@(posedge clk) disable iff (rst || !check_arm[1])
    valid_pipe[5] && !no_contact_6 && !scale_down_6 && exponent_6 < 4'd5 |-> left_over || v_6 == '0);

endmodule
