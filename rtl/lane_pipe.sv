// One window lane
module lane_pipe
  import tateyama_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [1:0]                            level,
  input  logic                                  final_pass,
  input  logic                                  no_previous,
  input  logic [TERMS-1:0][19:0]                tw,
  input  config_t                               active_config,
  input  level_config_t                         level_config,

  input  logic                                  in_valid,
  input  logic [7:0]                            x,
  input  logic [6:0]                            y,
  input  logic [15:0]                           rho,
  input  logic                                  has_window,

  input  logic [3:0][7:0]                       current_pixels,

  output logic                                  sample_valid,
  output logic                                  in_frame,
  output logic [9:0]                            ix,
  output logic [9:0]                            iy,

  input  logic [3:0][7:0]                       previous_pixels,
  input  logic                                  served,

  output logic                                  products_valid,
  output logic [ACCUMULATORS-1:0][PRODUCT_WIDTH-1:0] products,

  output logic                                  rho_valid,
  output logic [15:0]                           rho_new,

  output logic                                  result_valid,
  output logic [15:0]                           result_rho,
  output logic [15:0]                           result_ttc
);

  // Previous-frame read: address and conflict check, bank edge, raw register, byte select
  localparam int PREVIOUS_READ = 4;

  // Stage of each use, counted from the warp entry
  localparam int TERMS_AT = WARP_STAGES;
  localparam int SAMPLE_AT = WARP_STAGES + PREVIOUS_READ;
  localparam int UPDATE_AT = SAMPLE_AT + SAMPLE_STAGES;
  localparam int GRADIENT_OUT = 1 + GRADIENT_STAGES;

  logic                     warp_valid;
  logic [7:0]               fx;
  logic [7:0]               fy;
  logic signed [15:0]       xn;
  logic signed [15:0]       yn;
  logic signed [15:0]       xx;
  logic signed [15:0]       yy;
  logic signed [15:0]       xy;
  logic signed [19:0]       au;
  logic signed [19:0]       av;
  logic signed [9:0]        warp_ix;
  logic signed [9:0]        warp_iy;

  logic signed [8:0]        gx;
  logic signed [8:0]        gy;
  logic [11:0]              ic;

  logic                     terms_has_window;
  logic signed [8:0]        terms_gx;
  logic signed [8:0]        terms_gy;
  logic [15:0]              terms_rho;
  logic [TERMS-1:0][9:0]    terms;

  logic [7:0]               sample_fx;
  logic [7:0]               sample_fy;
  logic [11:0]              sample_ic;
  logic signed [9:0]        residual;

  logic                     estimate_valid;
  logic                     update_valid;
  logic                     update_has_window;
  logic                     update_served;
  logic [TERMS-1:0][9:0]    update_terms;
  logic signed [8:0]        update_gx;
  logic signed [8:0]        update_gy;
  logic signed [19:0]       update_au;
  logic signed [19:0]       update_av;
  logic [15:0]              update_rho;

  logic                     ttc_valid;
  logic [15:0]              ttc;

  // Warp to the sample position
  lane_warp u_warp (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .level    (level),
    .x        (x),
    .y        (y),
    .rho      (rho),
    .tw       (tw),
    .cx2      (active_config.cx2),
    .cy2      (active_config.cy2),
    .inv_f    (active_config.inv_focal),
    .out_valid(warp_valid),
    .in_frame (in_frame),
    .ix       (warp_ix),
    .iy       (warp_iy),
    .fx       (fx),
    .fy       (fy),
    .xn       (xn),
    .yn       (yn),
    .xx       (xx),
    .yy       (yy),
    .xy       (xy),
    .au       (au),
    .av       (av)
  );

  pipe_delay #(.WIDTH(1), .STAGES(TERMS_AT)) u_window_delay (
    .clk(clk), .rst(rst), .d(has_window), .q(terms_has_window)
  );

  assign sample_valid = warp_valid & terms_has_window;
  assign ix = warp_ix;
  assign iy = warp_iy;

  // Gradients and intensity of the current window
  lane_sampler u_sampler (
    .clk           (clk),
    .rst           (rst),
    .c00           (current_pixels[0]),
    .c01           (current_pixels[1]),
    .c10           (current_pixels[2]),
    .c11           (current_pixels[3]),
    .gx            (gx),
    .gy            (gy),
    .ic            (ic),
    .p00           (previous_pixels[0]),
    .p01           (previous_pixels[1]),
    .p10           (previous_pixels[2]),
    .p11           (previous_pixels[3]),
    .fx            (sample_fx),
    .fy            (sample_fy),
    .ic_in         (sample_ic),
    .residual_shift(level_config.residual_shift),
    .ip            (),
    .residual      (residual)
  );

  // Constraint terms
  pipe_delay #(.WIDTH(18), .STAGES(TERMS_AT - GRADIENT_OUT)) u_gradient_delay (
    .clk(clk), .rst(rst), .d({gx, gy}), .q({terms_gx, terms_gy})
  );

  pipe_delay #(.WIDTH(16), .STAGES(TERMS_AT)) u_rho_delay (
    .clk(clk), .rst(rst), .d(rho), .q(terms_rho)
  );

  lane_terms u_terms (
    .clk       (clk),
    .rst       (rst),
    .gx        (terms_gx),
    .gy        (terms_gy),
    .rho       (terms_rho),
    .xn        (xn),
    .yn        (yn),
    .xx        (xx),
    .yy        (yy),
    .xy        (xy),
    .term_shift(level_config.term_shift),
    .terms     (terms)
  );

  // Bilinear sample and residual
  pipe_delay #(.WIDTH(16), .STAGES(PREVIOUS_READ)) u_fraction_delay (
    .clk(clk), .rst(rst), .d({fx, fy}), .q({sample_fx, sample_fy})
  );

  pipe_delay #(.WIDTH(12), .STAGES(SAMPLE_AT - GRADIENT_OUT)) u_intensity_delay (
    .clk(clk), .rst(rst), .d(ic), .q(sample_ic)
  );

  // Carry the window to the products and the depth update
  pipe_delay #(.WIDTH(2), .STAGES(UPDATE_AT), .RESET(1'b1)) u_valid_delay (
    .clk(clk), .rst(rst), .d({in_valid & !final_pass, in_valid & final_pass}), .q({estimate_valid, update_valid})
  );

  pipe_delay #(.WIDTH(1), .STAGES(UPDATE_AT - TERMS_AT)) u_update_window_delay (
    .clk(clk), .rst(rst), .d(terms_has_window), .q(update_has_window)
  );

  pipe_delay #(.WIDTH(1), .STAGES(SAMPLE_STAGES), .RESET(1'b1)) u_served_delay (
    .clk(clk), .rst(rst), .d(served), .q(update_served)
  );

  pipe_delay #(.WIDTH(TERMS * 10), .STAGES(UPDATE_AT - TERMS_AT - TERMS_STAGES)) u_terms_delay (
    .clk(clk), .rst(rst), .d(terms), .q(update_terms)
  );

  pipe_delay #(.WIDTH(18), .STAGES(UPDATE_AT - TERMS_AT)) u_update_gradient_delay (
    .clk(clk), .rst(rst), .d({terms_gx, terms_gy}), .q({update_gx, update_gy})
  );

  pipe_delay #(.WIDTH(40), .STAGES(UPDATE_AT - TERMS_AT)) u_flow_delay (
    .clk(clk), .rst(rst), .d({au, av}), .q({update_au, update_av})
  );

  pipe_delay #(.WIDTH(16), .STAGES(UPDATE_AT - TERMS_AT)) u_update_rho_delay (
    .clk(clk), .rst(rst), .d(terms_rho), .q(update_rho)
  );

  // Products of a served estimation window
  lane_products u_products (
    .clk      (clk),
    .rst      (rst),
    .in_valid (estimate_valid & update_served),
    .terms    (update_terms),
    .residual (residual),
    .out_valid(products_valid),
    .products (products)
  );

  // New inverse depth and time-to-contact in the final pass
  depth_update u_depth_update (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (update_valid),
    .has_window (update_has_window),
    .served     (update_served),
    .no_previous(no_previous),
    .residual   (residual),
    .gx         (update_gx),
    .gy         (update_gy),
    .au         (update_au),
    .av         (update_av),
    .rho        (update_rho),
    .depth_gain (active_config.depth_gain),
    .depth_shift(active_config.depth_shift),
    .rho_init   (active_config.rho_init),
    .rho_min    (active_config.rho_min),
    .rho_max    (active_config.rho_max),
    .tz         (tw[2]),
    .focal      (active_config.focal),
    .rho_valid  (rho_valid),
    .rho_new    (rho_new),
    .ttc_valid  (ttc_valid),
    .ttc        (ttc)
  );

  // Align the inverse depth with its time-to-contact
  pipe_delay #(.WIDTH(16), .STAGES(TTC_STAGES)) u_result_delay (
    .clk(clk), .rst(rst), .d(rho_new), .q(result_rho)
  );

  assign result_valid = ttc_valid;
  assign result_ttc = ttc;

endmodule
