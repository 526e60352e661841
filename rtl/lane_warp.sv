// Lane warp
module lane_warp
  import tateyama_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    in_valid,
  input  logic [1:0]              level,
  input  logic [7:0]              x,
  input  logic [6:0]              y,
  input  logic [15:0]             rho,
  input  logic [5:0][19:0]        tw,
  input  logic [10:0]             cx2,
  input  logic [10:0]             cy2,
  input  logic [15:0]             inv_f,
  output logic                    out_valid,
  output logic                    in_frame,
  output logic signed [9:0]       ix,
  output logic signed [9:0]       iy,
  output logic [7:0]              fx,
  output logic [7:0]              fy,
  output logic signed [15:0]      xn,
  output logic signed [15:0]      yn,
  output logic signed [15:0]      xx,
  output logic signed [15:0]      yy,
  output logic signed [15:0]      xy,
  output logic signed [19:0]      au,
  output logic signed [19:0]      av
);

  // Motion of the pass and its limit products
  logic signed [19:0] tx;
  logic signed [19:0] ty;
  logic signed [19:0] tz;
  logic signed [19:0] wx;
  logic signed [19:0] wy;
  logic signed [19:0] wz;
  logic signed [6:0]  wx_rounded;
  logic signed [6:0]  wy_rounded;
  logic signed [21:0] wx_xy_high;
  logic signed [21:0] wx_xy_low;
  logic signed [21:0] wy_xy_high;
  logic signed [21:0] wy_xy_low;
  logic signed [21:0] wy_xx_high;
  logic signed [21:0] wx_yy_high;

  // Valid pipeline
  logic [WARP_STAGES-1:0] valid_pipe;

  // Stage 1 registers
  logic [23:0]        x_product_1;
  logic [26:0]        cx_product_1;
  logic [22:0]        y_product_1;
  logic [26:0]        cy_product_1;
  logic [1:0]         level_1;
  logic [7:0]         x_1;
  logic [6:0]         y_1;
  logic [15:0]        rho_1;

  // Stage 2 logic and registers
  logic signed [28:0] x_offset;
  logic signed [28:0] y_offset;
  logic               x_offset_up;
  logic               y_offset_up;
  logic signed [19:0] x_rounded;
  logic signed [19:0] y_rounded;
  logic signed [15:0] xn_2;
  logic signed [15:0] yn_2;
  logic [1:0]         level_2;
  logic [7:0]         x_2;
  logic [6:0]         y_2;
  logic [15:0]        rho_2;

  // Stage 3 registers
  logic signed [31:0] xx_product_3;
  logic signed [31:0] yy_product_3;
  logic signed [31:0] xy_product_3;
  logic signed [35:0] au_product_3;
  logic signed [35:0] av_product_3;
  logic signed [35:0] wz_yn_product_3;
  logic signed [35:0] wz_xn_product_3;
  logic signed [15:0] xn_3;
  logic signed [15:0] yn_3;
  logic [1:0]         level_3;
  logic [7:0]         x_3;
  logic [6:0]         y_3;
  logic [15:0]        rho_3;

  // Stage 4 logic and registers
  logic               xx_up;
  logic               yy_up;
  logic               xy_up;
  logic               au_up;
  logic               av_up;
  logic               wz_yn_up;
  logic               wz_xn_up;
  logic signed [18:0] xx_rounded;
  logic signed [18:0] yy_rounded;
  logic signed [18:0] xy_rounded;
  logic signed [22:0] au_rounded;
  logic signed [22:0] av_rounded;
  logic               xx_high;
  logic               yy_high;
  logic               xy_high;
  logic               xy_low;
  logic               au_high;
  logic               au_low;
  logic               av_high;
  logic               av_low;
  logic [15:0]        xx_offset;
  logic [15:0]        yy_offset;
  logic signed [16:0] rho_signed;
  logic signed [35:0] wx_xy_product;
  logic signed [35:0] wy_xy_product;
  logic signed [35:0] wy_xx_product;
  logic signed [35:0] wx_yy_product;
  logic signed [36:0] rho_au_product;
  logic signed [36:0] rho_av_product;
  logic [4:0]         rho_rounded;
  logic signed [21:0] wx_xy_4;
  logic signed [21:0] wy_xy_4;
  logic signed [21:0] wy_xx_4;
  logic signed [21:0] wx_yy_4;
  logic               wx_xy_up_4;
  logic               wy_xy_up_4;
  logic               wy_xx_up_4;
  logic               wx_yy_up_4;
  logic signed [21:0] wz_yn_4;
  logic signed [21:0] wz_xn_4;
  logic signed [24:0] rho_au_4;
  logic signed [24:0] rho_av_4;
  logic               rho_au_up_4;
  logic               rho_av_up_4;
  logic signed [24:0] rho_high_4;
  logic signed [24:0] rho_low_4;
  logic               xx_high_4;
  logic               yy_high_4;
  logic               xy_high_4;
  logic               xy_low_4;
  logic               au_high_4;
  logic               au_low_4;
  logic               av_high_4;
  logic               av_low_4;
  logic signed [15:0] xn_4;
  logic signed [15:0] yn_4;
  logic signed [15:0] xx_4;
  logic signed [15:0] yy_4;
  logic signed [15:0] xy_4;
  logic signed [19:0] au_4;
  logic signed [19:0] av_4;
  logic [1:0]         level_4;
  logic [7:0]         x_4;
  logic [6:0]         y_4;

  // Stage 5 logic and registers
  logic signed [21:0] wx_xy_term;
  logic signed [21:0] wy_xy_term;
  logic signed [21:0] wy_xx_term;
  logic signed [21:0] wx_yy_term;
  logic               wx_xy_term_up;
  logic               wy_xy_term_up;
  logic               wy_xx_term_up;
  logic               wx_yy_term_up;
  logic signed [24:0] rho_au_term;
  logic signed [24:0] rho_av_term;
  logic               rho_au_term_up;
  logic               rho_av_term_up;
  logic signed [23:0] bu_sum;
  logic signed [23:0] bv_sum;
  logic               bu_over;
  logic               bv_over;
  logic signed [25:0] uf_open;
  logic signed [25:0] vf_open;
  logic signed [25:0] uf_high;
  logic signed [25:0] vf_high;
  logic signed [25:0] uf_low;
  logic signed [25:0] vf_low;
  logic signed [25:0] uf_sum;
  logic signed [25:0] vf_sum;
  logic signed [19:0] uf_5;
  logic signed [19:0] vf_5;
  logic signed [15:0] xn_5;
  logic signed [15:0] yn_5;
  logic signed [15:0] xx_5;
  logic signed [15:0] yy_5;
  logic signed [15:0] xy_5;
  logic signed [19:0] au_5;
  logic signed [19:0] av_5;
  logic [1:0]         level_5;
  logic [7:0]         x_5;
  logic [6:0]         y_5;

  // Stage 6 logic
  logic signed [15:0] u_whole;
  logic signed [15:0] v_whole;
  logic [6:0]         u_fraction;
  logic [6:0]         v_fraction;
  logic [4:0]         u_shifted;
  logic [4:0]         v_shifted;
  logic               u_half;
  logic               v_half;
  logic               u_sticky;
  logic               v_sticky;
  logic [4:0]         u_sixteenths;
  logic [4:0]         v_sixteenths;
  logic               u_up;
  logic               v_up;
  logic signed [17:0] px;
  logic signed [17:0] py;
  logic signed [9:0]  ix_next;
  logic signed [9:0]  iy_next;
  logic [7:0]         x_limit;
  logic [6:0]         y_limit;

  // Shift the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[WARP_STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[WARP_STAGES-1];

  // Check the stage count against the package
  initial assert (WARP_STAGES == 6);

  // Register the motion
  // The motion holds for a whole pass and is first read in stage 3, so a
  // local copy costs nothing and keeps the solver's fan-out off the products.
  always_ff @(posedge clk) begin
    tx <= $signed(tw[0]);
    ty <= $signed(tw[1]);
    tz <= $signed(tw[2]);
    wx <= $signed(tw[3]);
    wy <= $signed(tw[4]);
    wz <= $signed(tw[5]);
  end

  // Round the rotation at bit 14
  assign wx_rounded = 7'($signed(wx[19:14])) + 7'(wx[13] & ((|wx[12:0]) | wx[14]));
  assign wy_rounded = 7'($signed(wy[19:14])) + 7'(wy[13] & ((|wy[12:0]) | wy[14]));

  // Register the rounded rotation products at the limits of xy, xx and yy
  // w * 32767 and w * 49151 are 2w and 3w times 2^14, less w, and rounding
  // to nearest even is symmetric, so rne(w * 32767, 14) = 2w - rne(w, 14)
  // and rne(w * 49151, 14) = 3w - rne(w, 14). A tie needs w = 2^13 modulo
  // 2^14, so 3w is even there and keeps the parity of the quotient.
  always_ff @(posedge clk) begin
    wx_xy_high <= (22'(wx) <<< 1) - 22'(wx_rounded);
    wy_xy_high <= (22'(wy) <<< 1) - 22'(wy_rounded);
    wy_xx_high <= (22'(wy) <<< 1) + 22'(wy) - 22'(wy_rounded);
    wx_yy_high <= (22'(wx) <<< 1) + 22'(wx) - 22'(wx_rounded);
    wx_xy_low <= -(22'(wx) <<< 1);
    wy_xy_low <= -(22'(wy) <<< 1);
  end

  // Multiply window and centre by the inverse focal length
  // dx * inv_f is split into ((x + 1) << (L + 1)) * inv_f - (cx2 + 1) * inv_f,
  // which takes the dx adder off the multiplier's path.
  always_ff @(posedge clk) begin
    x_product_1 <= x * inv_f + inv_f;
    cx_product_1 <= cx2 * inv_f + inv_f;
    y_product_1 <= y * inv_f + inv_f;
    cy_product_1 <= cy2 * inv_f + inv_f;
    level_1 <= level;
    x_1 <= x;
    y_1 <= y;
    rho_1 <= rho;
  end

  // Form dx * inv_f and dy * inv_f
  assign x_offset = $signed({1'b0, 28'(x_product_1) << (3'(level_1) + 3'd1)}) - $signed({2'b00, cx_product_1});
  assign y_offset = $signed({1'b0, 28'(y_product_1) << (3'(level_1) + 3'd1)}) - $signed({2'b00, cy_product_1});

  // Round the normalized coordinates
  assign x_offset_up = x_offset[9] & ((|x_offset[8:0]) | x_offset[10]);
  assign y_offset_up = y_offset[9] & ((|y_offset[8:0]) | y_offset[10]);
  assign x_rounded = 20'($signed(x_offset[28:10])) + 20'(x_offset_up);
  assign y_rounded = 20'($signed(y_offset[28:10])) + 20'(y_offset_up);

  // Saturate and register xn and yn
  always_ff @(posedge clk) begin
    xn_2 <= (x_rounded[19:15] == {5{x_rounded[15]}}) ? x_rounded[15:0] : {x_rounded[19], {15{~x_rounded[19]}}};
    yn_2 <= (y_rounded[19:15] == {5{y_rounded[15]}}) ? y_rounded[15:0] : {y_rounded[19], {15{~y_rounded[19]}}};
    level_2 <= level_1;
    x_2 <= x_1;
    y_2 <= y_1;
    rho_2 <= rho_1;
  end

  // Multiply the normalized coordinates
  // The translation is subtracted at bit 14 inside the product, so that
  // stage 4 rounds rne(xn * tz, 14) - tx in one step.
  always_ff @(posedge clk) begin
    xx_product_3 <= xn_2 * xn_2;
    yy_product_3 <= yn_2 * yn_2;
    xy_product_3 <= xn_2 * yn_2;
    au_product_3 <= xn_2 * tz - (36'(tx) <<< 14);
    av_product_3 <= yn_2 * tz - (36'(ty) <<< 14);
    wz_yn_product_3 <= wz * yn_2;
    wz_xn_product_3 <= wz * xn_2;
    xn_3 <= xn_2;
    yn_3 <= yn_2;
    level_3 <= level_2;
    x_3 <= x_2;
    y_3 <= y_2;
    rho_3 <= rho_2;
  end

  // Round the stage 3 products
  // The parity of rne(xn * tz, 14) is that of the quotient plus tx.
  assign xx_up = xx_product_3[13] & ((|xx_product_3[12:0]) | xx_product_3[14]);
  assign yy_up = yy_product_3[13] & ((|yy_product_3[12:0]) | yy_product_3[14]);
  assign xy_up = xy_product_3[13] & ((|xy_product_3[12:0]) | xy_product_3[14]);
  assign au_up = au_product_3[13] & ((|au_product_3[12:0]) | (au_product_3[14] ^ tx[0]));
  assign av_up = av_product_3[13] & ((|av_product_3[12:0]) | (av_product_3[14] ^ ty[0]));
  assign wz_yn_up = wz_yn_product_3[13] & ((|wz_yn_product_3[12:0]) | wz_yn_product_3[14]);
  assign wz_xn_up = wz_xn_product_3[13] & ((|wz_xn_product_3[12:0]) | wz_xn_product_3[14]);
  assign xx_rounded = 19'($signed(xx_product_3[31:14])) + 19'(xx_up);
  assign yy_rounded = 19'($signed(yy_product_3[31:14])) + 19'(yy_up);
  assign xy_rounded = 19'($signed(xy_product_3[31:14])) + 19'(xy_up);
  assign au_rounded = 23'($signed(au_product_3[35:14])) + 23'(au_up);
  assign av_rounded = 23'($signed(av_product_3[35:14])) + 23'(av_up);

  // Detect saturation of xx, yy, xy, au and av
  assign xx_high = xx_rounded > 19'sd32767;
  assign yy_high = yy_rounded > 19'sd32767;
  assign xy_high = xy_rounded > 19'sd32767;
  assign xy_low = xy_rounded < -19'sd32768;
  assign au_high = au_rounded > 23'sd524287;
  assign au_low = au_rounded < -23'sd524288;
  assign av_high = av_rounded > 23'sd524287;
  assign av_low = av_rounded < -23'sd524288;

  // Offset the squares by one in Q2.14
  // A square that does not saturate is below 2^15, so adding 16384 only
  // moves bit 14 into bit 15.
  assign xx_offset = {xx_product_3[28], ~xx_product_3[28], xx_product_3[27:14]};
  assign yy_offset = {yy_product_3[28], ~yy_product_3[28], yy_product_3[27:14]};

  // Multiply by the rotation and the inverse depth
  // Each product takes the truncated quotient and adds its multiplicand once
  // more when the quotient rounds up, so the increment stays off the
  // multiplier's path. Stage 5 replaces a product whose operand saturated.
  // The quotient of xy keeps 17 bits, because -32769 rounds up to -32768.
  assign rho_signed = $signed({1'b0, rho_3});
  assign wx_xy_product = wx * $signed(xy_product_3[30:14]) + (xy_up ? 36'(wx) : 36'sd0);
  assign wy_xy_product = wy * $signed(xy_product_3[30:14]) + (xy_up ? 36'(wy) : 36'sd0);
  assign wy_xx_product = wy * $signed({1'b0, xx_offset}) + (xx_up ? 36'(wy) : 36'sd0);
  assign wx_yy_product = wx * $signed({1'b0, yy_offset}) + (yy_up ? 36'(wx) : 36'sd0);
  assign rho_au_product = rho_signed * $signed(au_product_3[34:14]) + (au_up ? 37'(rho_signed) : 37'sd0);
  assign rho_av_product = rho_signed * $signed(av_product_3[34:14]) + (av_up ? 37'(rho_signed) : 37'sd0);

  // Round the inverse depth to its whole part
  // rho * (2^19 - 1) rounded at bit 12 is 128 rho - rne(rho, 12).
  assign rho_rounded = 5'(rho_3[15:12]) + 5'(rho_3[11] & ((|rho_3[10:0]) | rho_3[12]));

  // Register quotients and round-up bits of the flow products
  always_ff @(posedge clk) begin
    wx_xy_4 <= wx_xy_product[35:14];
    wy_xy_4 <= wy_xy_product[35:14];
    wy_xx_4 <= wy_xx_product[35:14];
    wx_yy_4 <= wx_yy_product[35:14];
    wx_xy_up_4 <= wx_xy_product[13] & ((|wx_xy_product[12:0]) | wx_xy_product[14]);
    wy_xy_up_4 <= wy_xy_product[13] & ((|wy_xy_product[12:0]) | wy_xy_product[14]);
    wy_xx_up_4 <= wy_xx_product[13] & ((|wy_xx_product[12:0]) | wy_xx_product[14]);
    wx_yy_up_4 <= wx_yy_product[13] & ((|wx_yy_product[12:0]) | wx_yy_product[14]);
    wz_yn_4 <= 22'(wz_yn_product_3[35:14]) + 22'(wz_yn_up);
    wz_xn_4 <= 22'(wz_xn_product_3[35:14]) + 22'(wz_xn_up);
    rho_au_4 <= rho_au_product[36:12];
    rho_av_4 <= rho_av_product[36:12];
    rho_au_up_4 <= rho_au_product[11] & ((|rho_au_product[10:0]) | rho_au_product[12]);
    rho_av_up_4 <= rho_av_product[11] & ((|rho_av_product[10:0]) | rho_av_product[12]);
    rho_high_4 <= (25'(rho_3) << 7) - 25'(rho_rounded);
    rho_low_4 <= -(25'(rho_3) << 7);
    xx_high_4 <= xx_high;
    yy_high_4 <= yy_high;
    xy_high_4 <= xy_high;
    xy_low_4 <= xy_low;
    au_high_4 <= au_high;
    au_low_4 <= au_low;
    av_high_4 <= av_high;
    av_low_4 <= av_low;
  end

  // Saturate and register the stage 4 outputs
  always_ff @(posedge clk) begin
    xx_4 <= xx_high ? 16'sd32767 : xx_rounded[15:0];
    yy_4 <= yy_high ? 16'sd32767 : yy_rounded[15:0];
    xy_4 <= xy_high ? 16'sd32767 : xy_low ? -16'sd32768 : xy_rounded[15:0];
    au_4 <= au_high ? 20'sd524287 : au_low ? -20'sd524288 : au_rounded[19:0];
    av_4 <= av_high ? 20'sd524287 : av_low ? -20'sd524288 : av_rounded[19:0];
    xn_4 <= xn_3;
    yn_4 <= yn_3;
    level_4 <= level_3;
    x_4 <= x_3;
    y_4 <= y_3;
  end

  // Replace the products of saturated operands by their limits
  assign wx_xy_term = xy_high_4 ? wx_xy_high : xy_low_4 ? wx_xy_low : wx_xy_4;
  assign wy_xy_term = xy_high_4 ? wy_xy_high : xy_low_4 ? wy_xy_low : wy_xy_4;
  assign wy_xx_term = xx_high_4 ? wy_xx_high : wy_xx_4;
  assign wx_yy_term = yy_high_4 ? wx_yy_high : wx_yy_4;
  assign rho_au_term = au_high_4 ? rho_high_4 : au_low_4 ? rho_low_4 : rho_au_4;
  assign rho_av_term = av_high_4 ? rho_high_4 : av_low_4 ? rho_low_4 : rho_av_4;
  assign wx_xy_term_up = wx_xy_up_4 & ~xy_high_4 & ~xy_low_4;
  assign wy_xy_term_up = wy_xy_up_4 & ~xy_high_4 & ~xy_low_4;
  assign wy_xx_term_up = wy_xx_up_4 & ~xx_high_4;
  assign wx_yy_term_up = wx_yy_up_4 & ~yy_high_4;
  assign rho_au_term_up = rho_au_up_4 & ~au_high_4 & ~au_low_4;
  assign rho_av_term_up = rho_av_up_4 & ~av_high_4 & ~av_low_4;

  // Sum the rotational flow and find where it saturates
  // Three terms of 22 bits stay within 3 * 2^21, so the sums never wrap.
  assign bu_sum = 24'(wx_xy_term) + 24'(wx_xy_term_up) - 24'(wy_xx_term) - 24'(wy_xx_term_up) + 24'(wz_yn_4);
  assign bv_sum = 24'(wx_yy_term) + 24'(wx_yy_term_up) - 24'(wy_xy_term) - 24'(wy_xy_term_up) - 24'(wz_xn_4);
  assign bu_over = bu_sum[23:19] != {5{bu_sum[19]}};
  assign bv_over = bv_sum[23:19] != {5{bv_sum[19]}};

  // Add the translational flow beside it
  // Where the rotational flow stays within 20 bits, the whole flow is one
  // sum of seven operands, with one carry chain instead of two in a row.
  // Where it saturates, the flow is the translational part plus the limit.
  assign uf_open = 26'(rho_au_term) + 26'(rho_au_term_up) + 26'(wx_xy_term) + 26'(wx_xy_term_up)
                 - 26'(wy_xx_term) - 26'(wy_xx_term_up) + 26'(wz_yn_4);
  assign vf_open = 26'(rho_av_term) + 26'(rho_av_term_up) + 26'(wx_yy_term) + 26'(wx_yy_term_up)
                 - 26'(wy_xy_term) - 26'(wy_xy_term_up) - 26'(wz_xn_4);
  assign uf_high = 26'(rho_au_term) + 26'(rho_au_term_up) + 26'sd524287;
  assign vf_high = 26'(rho_av_term) + 26'(rho_av_term_up) + 26'sd524287;
  assign uf_low = 26'(rho_au_term) + 26'(rho_au_term_up) - 26'sd524288;
  assign vf_low = 26'(rho_av_term) + 26'(rho_av_term_up) - 26'sd524288;
  assign uf_sum = !bu_over ? uf_open : bu_sum[23] ? uf_low : uf_high;
  assign vf_sum = !bv_over ? vf_open : bv_sum[23] ? vf_low : vf_high;

  // Saturate and register the flow
  always_ff @(posedge clk) begin
    uf_5 <= (uf_sum[25:19] == {7{uf_sum[19]}}) ? uf_sum[19:0] : {uf_sum[25], {19{~uf_sum[25]}}};
    vf_5 <= (vf_sum[25:19] == {7{vf_sum[19]}}) ? vf_sum[19:0] : {vf_sum[25], {19{~vf_sum[25]}}};
    xn_5 <= xn_4;
    yn_5 <= yn_4;
    xx_5 <= xx_4;
    yy_5 <= yy_4;
    xy_5 <= xy_4;
    au_5 <= au_4;
    av_5 <= av_4;
    level_5 <= level_4;
    x_5 <= x_4;
    y_5 <= y_4;
  end

  // Split the flow into whole sixteenths of a level pixel and the rest
  assign u_whole = 16'(uf_5 >>> (level_5 + 3'd4));
  assign v_whole = 16'(vf_5 >>> (level_5 + 3'd4));
  assign u_fraction = 7'(uf_5 & ~(20'hFFFFF << (level_5 + 3'd4)));
  assign v_fraction = 7'(vf_5 & ~(20'hFFFFF << (level_5 + 3'd4)));

  // Round the rest to the level and then to sixteenths
  // rne(rne(uf, L), 4) is the whole part plus one increment that depends
  // only on the rest and the parity of the whole part.
  assign u_shifted = 5'(u_fraction >> level_5);
  assign v_shifted = 5'(v_fraction >> level_5);
  assign u_half = (level_5 != 2'd0) && ((u_fraction >> (level_5 - 2'd1)) & 7'd1) != 7'd0;
  assign v_half = (level_5 != 2'd0) && ((v_fraction >> (level_5 - 2'd1)) & 7'd1) != 7'd0;
  assign u_sticky = (u_fraction & ~(7'h7F << (level_5 - 2'd1))) != 7'd0;
  assign v_sticky = (v_fraction & ~(7'h7F << (level_5 - 2'd1))) != 7'd0;
  assign u_sixteenths = u_shifted + 5'(u_half && (u_sticky || u_shifted[0]));
  assign v_sixteenths = v_shifted + 5'(v_half && (v_sticky || v_shifted[0]));
  assign u_up = (u_sixteenths > 5'd8) || ((u_sixteenths == 5'd8) && u_whole[0]);
  assign v_up = (v_sixteenths > 5'd8) || ((v_sixteenths == 5'd8) && v_whole[0]);

  // Place the sample in level pixels
  assign px = $signed({2'b00, x_5, 8'd128}) + 18'(u_whole) + 18'(u_up);
  assign py = $signed({3'b000, y_5, 8'd128}) + 18'(v_whole) + 18'(v_up);
  assign ix_next = px[17:8];
  assign iy_next = py[17:8];

  // Look up the last window column and row of the level
  assign x_limit = 8'(level_width(level_5) - 2);
  assign y_limit = 7'(level_height(level_5) - 2);

  // Register the outputs
  always_ff @(posedge clk) begin
    ix <= ix_next;
    iy <= iy_next;
    fx <= px[7:0];
    fy <= py[7:0];
    in_frame <= !ix_next[9] && !iy_next[9] && (ix_next <= $signed({2'b00, x_limit})) && (iy_next <= $signed({3'b000, y_limit}));
    xn <= xn_5;
    yn <= yn_5;
    xx <= xx_5;
    yy <= yy_5;
    xy <= xy_5;
    au <= au_5;
    av <= av_5;
  end

endmodule
