// Lane unit testbench
module lane_units_tb;
  import tateyama_pkg::*;

  localparam int RING = 64;
  localparam int BATCH = 200;
  localparam int REPORT_LIMIT = 8;

  // Clock, reset and cycle count
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   cycles = 20000;
  int   seed = 1;
  bit   drive_random = 1'b0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check counts by unit
  int passed [5];
  int failed [5];
  string unit_name [5] = '{"lane_warp", "lane_sampler", "lane_terms", "lane_products", "depth_update"};

  // Count one comparison and report a mismatch
  task automatic count_check(int unit, bit ok, string what);
    if (ok) begin
      passed[unit]++;
    end else begin
      failed[unit]++;
      if (failed[unit] <= REPORT_LIMIT) begin
        $display("MISMATCH %s cycle %0d: %s", unit_name[unit], cycle, what);
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Reference arithmetic, written from the specification

  // Ties and saturations that the random inputs reach, by unit
  int reference_unit = 5;
  int tie_count [6];
  int saturation_count [6];

  // Time-to-contact cases that the inputs reach
  int ttc_scaled_up = 0;
  int ttc_scaled_down = 0;
  int ttc_limited = 0;

  function automatic longint rne(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift <= 0) begin
      return value;
    end
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder == half) begin
      tie_count[reference_unit]++;
    end
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low = -(64'sd1 <<< (bits - 1));
    if (value > high || value < low) begin
      saturation_count[reference_unit]++;
    end
    return value > high ? high : value < low ? low : value;
  endfunction

  function automatic longint narrow(longint value, int shift, int bits);
    return sat(rne(value, shift), bits);
  endfunction

  // Sign-extend the low bits of a word
  function automatic longint signed_field(longint value, int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  typedef struct {
    bit     valid;
    int     level;
    longint x;
    longint y;
    longint rho;
    longint cx2;
    longint cy2;
    longint inv_f;
    longint tw [6];
  } warp_in_t;

  typedef struct {
    bit     valid;
    bit     in_frame;
    longint ix;
    longint iy;
    longint fx;
    longint fy;
    longint xn;
    longint yn;
    longint xx;
    longint yy;
    longint xy;
    longint au;
    longint av;
  } warp_out_t;

  function automatic warp_out_t warp_reference(warp_in_t in);
    warp_out_t out;
    longint dx;
    longint dy;
    longint bu;
    longint bv;
    longint uf;
    longint vf;
    longint px;
    longint py;
    longint tx;
    longint ty;
    longint tz;
    longint wx;
    longint wy;
    longint wz;
    int l;
    l = in.level;
    tx = in.tw[0];
    ty = in.tw[1];
    tz = in.tw[2];
    wx = in.tw[3];
    wy = in.tw[4];
    wz = in.tw[5];
    dx = ((in.x + 1) <<< (l + 1)) - 1 - in.cx2;
    dy = ((in.y + 1) <<< (l + 1)) - 1 - in.cy2;
    out.xn = narrow(dx * in.inv_f, 10, 16);
    out.yn = narrow(dy * in.inv_f, 10, 16);
    out.xx = narrow(out.xn * out.xn, 14, 16);
    out.yy = narrow(out.yn * out.yn, 14, 16);
    out.xy = narrow(out.xn * out.yn, 14, 16);
    out.au = narrow(rne(out.xn * tz, 14) - tx, 0, 20);
    out.av = narrow(rne(out.yn * tz, 14) - ty, 0, 20);
    bu = narrow(rne(wx * out.xy, 14) - rne(wy * (16384 + out.xx), 14) + rne(wz * out.yn, 14), 0, 20);
    bv = narrow(rne(wx * (16384 + out.yy), 14) - rne(wy * out.xy, 14) - rne(wz * out.xn, 14), 0, 20);
    uf = narrow(rne(in.rho * out.au, 12) + bu, 0, 20);
    vf = narrow(rne(in.rho * out.av, 12) + bv, 0, 20);
    px = rne((in.x <<< 12) + 2048 + rne(uf, l), 4);
    py = rne((in.y <<< 12) + 2048 + rne(vf, l), 4);
    out.ix = px >>> 8;
    out.iy = py >>> 8;
    out.fx = px & 255;
    out.fy = py & 255;
    out.in_frame = out.ix >= 0 && out.ix <= (160 >> l) - 2 && out.iy >= 0 && out.iy <= (120 >> l) - 2;
    out.valid = in.valid;
    return out;
  endfunction

  typedef struct {
    longint gx;
    longint gy;
    longint ic;
  } gradient_out_t;

  function automatic gradient_out_t gradient_reference(longint c00, longint c01, longint c10, longint c11);
    gradient_out_t out;
    out.ic = (c00 + c01 + c10 + c11) <<< 2;
    out.gx = narrow((c01 + c11) - (c00 + c10), 1, 9);
    out.gy = narrow((c10 + c11) - (c00 + c01), 1, 9);
    return out;
  endfunction

  typedef struct {
    longint p00;
    longint p01;
    longint p10;
    longint p11;
    longint fx;
    longint fy;
    longint ic;
    int     shift;
  } sample_in_t;

  typedef struct {
    longint ip;
    longint residual;
  } sample_out_t;

  function automatic sample_out_t sample_reference(sample_in_t in);
    sample_out_t out;
    longint top;
    longint bottom;
    top = in.p00 * (256 - in.fx) + in.p01 * in.fx;
    bottom = in.p10 * (256 - in.fx) + in.p11 * in.fx;
    out.ip = rne(top * (256 - in.fy) + bottom * in.fy, 12);
    out.residual = narrow(out.ip - in.ic, in.shift, 10);
    return out;
  endfunction

  typedef struct {
    longint gx;
    longint gy;
    longint rho;
    longint xn;
    longint yn;
    longint xx;
    longint yy;
    longint xy;
    int     shift;
  } terms_in_t;

  typedef struct {
    longint c [6];
  } terms_out_t;

  function automatic terms_out_t terms_reference(terms_in_t in);
    terms_out_t out;
    longint t [6];
    longint s;
    t[0] = -(in.gx * in.rho);
    t[1] = -(in.gy * in.rho);
    s = narrow(in.gx * in.xn + in.gy * in.yn, 10, 16);
    t[2] = rne(s * in.rho, 4);
    t[3] = rne(in.gx * in.xy + in.gy * (16384 + in.yy), 2);
    t[4] = rne(-(in.gx * (16384 + in.xx) + in.gy * in.xy), 2);
    t[5] = rne(in.gx * in.yn - in.gy * in.xn, 2);
    for (int k = 0; k < 6; k++) begin
      out.c[k] = narrow(t[k], in.shift, 10);
    end
    return out;
  endfunction

  typedef struct {
    bit     valid;
    longint c [6];
    longint residual;
  } products_in_t;

  typedef struct {
    bit     valid;
    longint p [27];
  } products_out_t;

  function automatic products_out_t products_reference(products_in_t in);
    products_out_t out;
    int n;
    n = 0;
    for (int i = 0; i < 6; i++) begin
      for (int j = i; j < 6; j++) begin
        out.p[n] = in.valid ? in.c[i] * in.c[j] : 0;
        n++;
      end
    end
    for (int k = 0; k < 6; k++) begin
      out.p[21 + k] = in.valid ? in.c[k] * in.residual : 0;
    end
    out.valid = in.valid;
    return out;
  endfunction

  typedef struct {
    bit     valid;
    bit     has_window;
    bit     served;
    bit     no_previous;
    longint residual;
    longint gx;
    longint gy;
    longint au;
    longint av;
    longint rho;
    longint gain;
    int     shift;
    longint rho_init;
    longint rho_min;
    longint rho_max;
    longint tz;
    longint focal;
  } depth_in_t;

  typedef struct {
    bit     valid;
    longint rho_new;
    longint ttc;
  } depth_out_t;

  function automatic depth_out_t depth_reference(depth_in_t in);
    depth_out_t out;
    longint a;
    longint d;
    longint value;
    longint k;
    longint e;
    longint m;
    longint table_value;
    longint v;
    longint ttc;
    longint closing;
    closing = -in.tz;
    if (in.no_previous) begin
      out.rho_new = in.rho_init;
    end else if (in.has_window && in.served) begin
      a = narrow(in.gx * in.au + in.gy * in.av, 8, 16);
      d = narrow(in.residual * a * in.gain, in.shift, 18);
      value = in.rho - d;
      if (value < in.rho_min) begin
        value = in.rho_min;
      end
      if (value > in.rho_max) begin
        value = in.rho_max;
      end
      out.rho_new = value;
    end else begin
      out.rho_new = in.rho;
    end
    if (!in.has_window || in.no_previous || closing <= 0 || out.rho_new == 0) begin
      out.ttc = 16'hFFFF;
    end else begin
      k = out.rho_new * closing;
      e = 0;
      while ((k >>> (e + 1)) != 0) begin
        e++;
      end
      m = (e >= 7 ? k >>> (e - 7) : k <<< (7 - e)) & 127;
      table_value = (65536 + 128 + m) / (256 + 2 * m);
      v = in.focal * table_value;
      ttc = e >= 16 ? rne(v, int'(e) - 16) : v <<< (16 - e);
      out.ttc = ttc > 16'hFFFE ? 16'hFFFE : ttc;
      if (in.valid) begin
        ttc_scaled_down += e >= 16;
        ttc_scaled_up += e < 16;
        ttc_limited += ttc > 16'hFFFE;
      end
    end
    out.valid = in.valid;
    return out;
  endfunction

  // -------------------------------------------------------------------------
  // Stimulus values, often at a corner

  // Draw a random word of up to 64 bits
  function automatic longint random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Draw a signed value of the given width
  // Corners are the limits, zero, one and values with many low zeros,
  // which turn the products into ties for rounding.
  function automatic longint draw_signed(int bits);
    longint value;
    case ($urandom_range(0, 11))
      0: value = -(64'sd1 <<< (bits - 1));
      1: value = (64'sd1 <<< (bits - 1)) - 1;
      2: value = 0;
      3: value = $urandom_range(0, 1) ? 1 : -1;
      4, 5, 6: value = signed_field(random_word() & ~((64'sd1 <<< $urandom_range(0, bits - 1)) - 1), bits);
      default: value = signed_field(random_word(), bits);
    endcase
    return value;
  endfunction

  // Draw an unsigned value of the given width
  function automatic longint draw_unsigned(int bits);
    longint mask;
    longint value;
    mask = (64'sd1 <<< bits) - 1;
    case ($urandom_range(0, 11))
      0: value = 0;
      1: value = mask;
      2: value = 1;
      3: value = 64'sd1 <<< $urandom_range(0, bits - 1);
      4, 5, 6: value = random_word() & mask & ~((64'sd1 <<< $urandom_range(0, bits - 1)) - 1);
      default: value = random_word() & mask;
    endcase
    return value;
  endfunction

  // Draw a value near a limit, either side of a tie
  function automatic longint draw_near(longint centre, int spread);
    return centre + $urandom_range(0, 2 * spread) - spread;
  endfunction

  // -------------------------------------------------------------------------
  // lane_warp

  logic                 warp_in_valid;
  logic [1:0]           warp_level;
  logic [7:0]           warp_x;
  logic [6:0]           warp_y;
  logic [15:0]          warp_rho;
  logic [5:0][19:0]     warp_tw;
  logic [10:0]          warp_cx2;
  logic [10:0]          warp_cy2;
  logic [15:0]          warp_inv_f;
  logic                 warp_out_valid;
  logic                 warp_in_frame;
  logic signed [9:0]    warp_ix;
  logic signed [9:0]    warp_iy;
  logic [7:0]           warp_fx;
  logic [7:0]           warp_fy;
  logic signed [15:0]   warp_xn;
  logic signed [15:0]   warp_yn;
  logic signed [15:0]   warp_xx;
  logic signed [15:0]   warp_yy;
  logic signed [15:0]   warp_xy;
  logic signed [19:0]   warp_au;
  logic signed [19:0]   warp_av;

  lane_warp u_warp (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (warp_in_valid),
    .level     (warp_level),
    .x         (warp_x),
    .y         (warp_y),
    .rho       (warp_rho),
    .tw        (warp_tw),
    .cx2       (warp_cx2),
    .cy2       (warp_cy2),
    .inv_f     (warp_inv_f),
    .out_valid (warp_out_valid),
    .in_frame  (warp_in_frame),
    .ix        (warp_ix),
    .iy        (warp_iy),
    .fx        (warp_fx),
    .fy        (warp_fy),
    .xn        (warp_xn),
    .yn        (warp_yn),
    .xx        (warp_xx),
    .yy        (warp_yy),
    .xy        (warp_xy),
    .au        (warp_au),
    .av        (warp_av)
  );

  warp_out_t warp_expected [RING];
  warp_in_t  warp_stimulus;
  int        warp_batch_left = 0;
  int        warp_idle = 0;

  // Apply one warp input and remember its expected output
  task automatic drive_warp(warp_in_t in, warp_out_t expected);
    warp_in_valid = in.valid;
    warp_level = 2'(in.level);
    warp_x = 8'(in.x);
    warp_y = 7'(in.y);
    warp_rho = 16'(in.rho);
    for (int k = 0; k < 6; k++) begin
      warp_tw[k] = 20'(in.tw[k]);
    end
    warp_cx2 = 11'(in.cx2);
    warp_cy2 = 11'(in.cy2);
    warp_inv_f = 16'(in.inv_f);
    warp_expected[cycle % RING] = expected;
  endtask

  // Compare the warp output against the input of WARP_STAGES cycles ago
  task automatic check_warp();
    warp_out_t e;
    bit ok;
    e = warp_expected[(cycle - WARP_STAGES) % RING];
    ok = warp_out_valid == e.valid;
    if (e.valid) begin
      ok = ok && warp_in_frame == e.in_frame && warp_ix == 10'(e.ix) && warp_iy == 10'(e.iy);
      ok = ok && warp_fx == 8'(e.fx) && warp_fy == 8'(e.fy);
      ok = ok && warp_xn == 16'(e.xn) && warp_yn == 16'(e.yn) && warp_xx == 16'(e.xx);
      ok = ok && warp_yy == 16'(e.yy) && warp_xy == 16'(e.xy) && warp_au == 20'(e.au) && warp_av == 20'(e.av);
    end
    count_check(0, ok, $sformatf("valid %0d/%0d in_frame %0d/%0d ix %0d/%0d iy %0d/%0d fx %0d/%0d fy %0d/%0d xn %0d/%0d yn %0d/%0d xx %0d/%0d yy %0d/%0d xy %0d/%0d au %0d/%0d av %0d/%0d",
      warp_out_valid, e.valid, warp_in_frame, e.in_frame, warp_ix, e.ix, warp_iy, e.iy, warp_fx, e.fx, warp_fy, e.fy,
      warp_xn, e.xn, warp_yn, e.yn, warp_xx, e.xx, warp_yy, e.yy, warp_xy, e.xy, warp_au, e.au, warp_av, e.av));
  endtask

  // Draw the next warp input
  // The motion changes only in the middle of an idle gap between batches,
  // once the pipeline has drained, as it does between passes.
  function automatic warp_in_t next_warp(warp_in_t previous, ref int batch_left, ref int idle);
    warp_in_t in;
    in = previous;
    if (batch_left == 0 && idle == 0) begin
      batch_left = BATCH;
      idle = 2 * WARP_STAGES;
    end
    if (idle == WARP_STAGES) begin
      for (int k = 0; k < 6; k++) begin
        in.tw[k] = $urandom_range(0, 3) == 0 ? draw_signed(20) : signed_field(random_word(), $urandom_range(4, 20));
      end
    end
    in.valid = idle == 0 && $urandom_range(0, 7) != 0;
    if (idle > 0) begin
      idle--;
    end else begin
      batch_left--;
    end
    in.level = $urandom_range(0, 3);
    in.x = $urandom_range(0, 3) == 0 ? draw_unsigned(8) : $urandom_range(0, (160 >> in.level) - 2);
    in.y = $urandom_range(0, 3) == 0 ? draw_unsigned(7) : $urandom_range(0, (120 >> in.level) - 2);
    in.rho = draw_unsigned(16);
    in.cx2 = $urandom_range(0, 1) ? draw_unsigned(11) : draw_near(159, 40);
    in.cy2 = $urandom_range(0, 1) ? draw_unsigned(11) : draw_near(119, 40);
    in.inv_f = $urandom_range(0, 1) ? draw_unsigned(16) : draw_near(40000, 25000);
    return in;
  endfunction

  // -------------------------------------------------------------------------
  // lane_sampler

  logic [7:0]          sampler_c00;
  logic [7:0]          sampler_c01;
  logic [7:0]          sampler_c10;
  logic [7:0]          sampler_c11;
  logic signed [8:0]   sampler_gx;
  logic signed [8:0]   sampler_gy;
  logic [11:0]         sampler_ic;
  logic [7:0]          sampler_p00;
  logic [7:0]          sampler_p01;
  logic [7:0]          sampler_p10;
  logic [7:0]          sampler_p11;
  logic [7:0]          sampler_fx;
  logic [7:0]          sampler_fy;
  logic [11:0]         sampler_ic_in;
  logic [4:0]          sampler_shift;
  logic [11:0]         sampler_ip;
  logic signed [9:0]   sampler_residual;

  lane_sampler u_sampler (
    .clk            (clk),
    .rst            (rst),
    .c00            (sampler_c00),
    .c01            (sampler_c01),
    .c10            (sampler_c10),
    .c11            (sampler_c11),
    .gx             (sampler_gx),
    .gy             (sampler_gy),
    .ic             (sampler_ic),
    .p00            (sampler_p00),
    .p01            (sampler_p01),
    .p10            (sampler_p10),
    .p11            (sampler_p11),
    .fx             (sampler_fx),
    .fy             (sampler_fy),
    .ic_in          (sampler_ic_in),
    .residual_shift (sampler_shift),
    .ip             (sampler_ip),
    .residual       (sampler_residual)
  );

  gradient_out_t gradient_expected [RING];
  bit            gradient_defined [RING];
  sample_out_t   sample_expected [RING];
  bit            sample_defined [RING];

  // Apply one window to the gradient pipe
  task automatic drive_gradient(longint c00, longint c01, longint c10, longint c11, gradient_out_t expected);
    sampler_c00 = 8'(c00);
    sampler_c01 = 8'(c01);
    sampler_c10 = 8'(c10);
    sampler_c11 = 8'(c11);
    gradient_expected[cycle % RING] = expected;
    gradient_defined[cycle % RING] = 1'b1;
  endtask

  // Apply one window to the sample pipe
  task automatic drive_sample(sample_in_t in, sample_out_t expected);
    sampler_p00 = 8'(in.p00);
    sampler_p01 = 8'(in.p01);
    sampler_p10 = 8'(in.p10);
    sampler_p11 = 8'(in.p11);
    sampler_fx = 8'(in.fx);
    sampler_fy = 8'(in.fy);
    sampler_ic_in = 12'(in.ic);
    sampler_shift = 5'(in.shift);
    sample_expected[cycle % RING] = expected;
    sample_defined[cycle % RING] = 1'b1;
  endtask

  // Compare both sampler pipes
  task automatic check_sampler();
    gradient_out_t g;
    sample_out_t s;
    if (gradient_defined[(cycle - GRADIENT_STAGES) % RING]) begin
      g = gradient_expected[(cycle - GRADIENT_STAGES) % RING];
      count_check(1, sampler_gx == 9'(g.gx) && sampler_gy == 9'(g.gy) && sampler_ic == 12'(g.ic),
        $sformatf("gradient gx %0d/%0d gy %0d/%0d ic %0d/%0d", sampler_gx, g.gx, sampler_gy, g.gy, sampler_ic, g.ic));
    end
    if (sample_defined[(cycle - SAMPLE_STAGES) % RING]) begin
      s = sample_expected[(cycle - SAMPLE_STAGES) % RING];
      count_check(1, sampler_ip == 12'(s.ip) && sampler_residual == 10'(s.residual),
        $sformatf("sample ip %0d/%0d residual %0d/%0d", sampler_ip, s.ip, sampler_residual, s.residual));
    end
  endtask

  // Draw the next sample input
  function automatic sample_in_t next_sample();
    sample_in_t in;
    in.p00 = draw_unsigned(8);
    in.p01 = draw_unsigned(8);
    in.p10 = draw_unsigned(8);
    in.p11 = draw_unsigned(8);
    in.fx = draw_unsigned(8);
    in.fy = draw_unsigned(8);
    in.ic = $urandom_range(0, 1) ? (draw_unsigned(10) <<< 2) : draw_unsigned(12);
    in.shift = $urandom_range(0, 3) == 0 ? $urandom_range(0, 31) : $urandom_range(0, 4);
    return in;
  endfunction

  // -------------------------------------------------------------------------
  // lane_terms

  logic signed [8:0]   terms_gx;
  logic signed [8:0]   terms_gy;
  logic [15:0]         terms_rho;
  logic signed [15:0]  terms_xn;
  logic signed [15:0]  terms_yn;
  logic signed [15:0]  terms_xx;
  logic signed [15:0]  terms_yy;
  logic signed [15:0]  terms_xy;
  logic [4:0]          terms_shift;
  logic [5:0][9:0]     terms_out;

  lane_terms u_terms (
    .clk        (clk),
    .rst        (rst),
    .gx         (terms_gx),
    .gy         (terms_gy),
    .rho        (terms_rho),
    .xn         (terms_xn),
    .yn         (terms_yn),
    .xx         (terms_xx),
    .yy         (terms_yy),
    .xy         (terms_xy),
    .term_shift (terms_shift),
    .terms      (terms_out)
  );

  terms_out_t terms_expected [RING];
  bit         terms_defined [RING];

  // Apply one window to the terms unit
  task automatic drive_terms(terms_in_t in, terms_out_t expected);
    terms_gx = 9'(in.gx);
    terms_gy = 9'(in.gy);
    terms_rho = 16'(in.rho);
    terms_xn = 16'(in.xn);
    terms_yn = 16'(in.yn);
    terms_xx = 16'(in.xx);
    terms_yy = 16'(in.yy);
    terms_xy = 16'(in.xy);
    terms_shift = 5'(in.shift);
    terms_expected[cycle % RING] = expected;
    terms_defined[cycle % RING] = 1'b1;
  endtask

  // Compare the six terms
  task automatic check_terms();
    terms_out_t e;
    bit ok;
    string text;
    if (terms_defined[(cycle - TERMS_STAGES) % RING]) begin
      e = terms_expected[(cycle - TERMS_STAGES) % RING];
      ok = 1'b1;
      text = "terms";
      for (int k = 0; k < 6; k++) begin
        ok = ok && terms_out[k] == 10'(e.c[k]);
        text = {text, $sformatf(" C%0d %0d/%0d", k, $signed(terms_out[k]), e.c[k])};
      end
      count_check(2, ok, text);
    end
  endtask

  // Draw the next terms input
  function automatic terms_in_t next_terms();
    terms_in_t in;
    in.gx = draw_signed(9);
    in.gy = draw_signed(9);
    in.rho = draw_unsigned(16);
    in.xn = draw_signed(16);
    in.yn = draw_signed(16);
    in.xx = $urandom_range(0, 1) ? draw_unsigned(15) : draw_signed(16);
    in.yy = $urandom_range(0, 1) ? draw_unsigned(15) : draw_signed(16);
    in.xy = draw_signed(16);
    in.shift = $urandom_range(0, 3) == 0 ? $urandom_range(0, 31) : $urandom_range(4, 14);
    return in;
  endfunction

  // -------------------------------------------------------------------------
  // lane_products

  logic                products_in_valid;
  logic [5:0][9:0]     products_terms;
  logic [9:0]          products_residual;
  logic                products_out_valid;
  logic [26:0][19:0]   products_out;

  lane_products u_products (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (products_in_valid),
    .terms     (products_terms),
    .residual  (products_residual),
    .out_valid (products_out_valid),
    .products  (products_out)
  );

  products_out_t products_expected [RING];

  // Apply one window to the products unit
  task automatic drive_products(products_in_t in, products_out_t expected);
    products_in_valid = in.valid;
    for (int k = 0; k < 6; k++) begin
      products_terms[k] = 10'(in.c[k]);
    end
    products_residual = 10'(in.residual);
    products_expected[cycle % RING] = expected;
  endtask

  // Compare the 27 products
  task automatic check_products();
    products_out_t e;
    bit ok;
    int first;
    e = products_expected[(cycle - PRODUCT_STAGES) % RING];
    ok = products_out_valid == e.valid;
    first = -1;
    for (int n = 0; n < 27; n++) begin
      if (products_out[n] != 20'(e.p[n]) && first < 0) begin
        first = n;
      end
    end
    count_check(3, ok && first < 0, $sformatf("valid %0d/%0d first wrong product %0d", products_out_valid, e.valid, first));
  endtask

  // Draw the next products input
  function automatic products_in_t next_products();
    products_in_t in;
    in.valid = $urandom_range(0, 5) != 0;
    for (int k = 0; k < 6; k++) begin
      in.c[k] = draw_signed(10);
    end
    in.residual = draw_signed(10);
    return in;
  endfunction

  // -------------------------------------------------------------------------
  // depth_update

  logic                depth_in_valid;
  logic                depth_has_window;
  logic                depth_served;
  logic                depth_no_previous;
  logic signed [9:0]   depth_residual;
  logic signed [8:0]   depth_gx;
  logic signed [8:0]   depth_gy;
  logic signed [19:0]  depth_au;
  logic signed [19:0]  depth_av;
  logic [15:0]         depth_rho;
  logic [7:0]          depth_gain;
  logic [4:0]          depth_shift;
  logic [15:0]         depth_rho_init;
  logic [15:0]         depth_rho_min;
  logic [15:0]         depth_rho_max;
  logic signed [19:0]  depth_tz;
  logic [15:0]         depth_focal;
  logic                depth_rho_valid;
  logic [15:0]         depth_rho_new;
  logic                depth_ttc_valid;
  logic [15:0]         depth_ttc;

  depth_update u_depth (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (depth_in_valid),
    .has_window  (depth_has_window),
    .served      (depth_served),
    .no_previous (depth_no_previous),
    .residual    (depth_residual),
    .gx          (depth_gx),
    .gy          (depth_gy),
    .au          (depth_au),
    .av          (depth_av),
    .rho         (depth_rho),
    .depth_gain  (depth_gain),
    .depth_shift (depth_shift),
    .rho_init    (depth_rho_init),
    .rho_min     (depth_rho_min),
    .rho_max     (depth_rho_max),
    .tz          (depth_tz),
    .focal       (depth_focal),
    .rho_valid   (depth_rho_valid),
    .rho_new     (depth_rho_new),
    .ttc_valid   (depth_ttc_valid),
    .ttc         (depth_ttc)
  );

  depth_out_t depth_expected [RING];
  depth_in_t  depth_stimulus;
  int         depth_batch_left = 0;
  int         depth_idle = 0;

  // Apply one pixel to the depth update
  task automatic drive_depth(depth_in_t in, depth_out_t expected);
    depth_in_valid = in.valid;
    depth_has_window = in.has_window;
    depth_served = in.served;
    depth_no_previous = in.no_previous;
    depth_residual = 10'(in.residual);
    depth_gx = 9'(in.gx);
    depth_gy = 9'(in.gy);
    depth_au = 20'(in.au);
    depth_av = 20'(in.av);
    depth_rho = 16'(in.rho);
    depth_gain = 8'(in.gain);
    depth_shift = 5'(in.shift);
    depth_rho_init = 16'(in.rho_init);
    depth_rho_min = 16'(in.rho_min);
    depth_rho_max = 16'(in.rho_max);
    depth_tz = 20'(in.tz);
    depth_focal = 16'(in.focal);
    depth_expected[cycle % RING] = expected;
  endtask

  // Compare the new inverse depth and the time-to-contact
  task automatic check_depth();
    depth_out_t r;
    depth_out_t t;
    bit ok;
    r = depth_expected[(cycle - DEPTH_STAGES) % RING];
    t = depth_expected[(cycle - DEPTH_STAGES - TTC_STAGES) % RING];
    ok = depth_rho_valid == r.valid && depth_ttc_valid == t.valid;
    ok = ok && (!r.valid || depth_rho_new == 16'(r.rho_new));
    ok = ok && (!t.valid || depth_ttc == 16'(t.ttc));
    count_check(4, ok, $sformatf("rho_valid %0d/%0d rho' %0d/%0d ttc_valid %0d/%0d ttc %0d/%0d",
      depth_rho_valid, r.valid, depth_rho_new, r.rho_new, depth_ttc_valid, t.valid, depth_ttc, t.ttc));
  endtask

  // Draw the next depth update input
  // tz is the final pass's motion and changes only in the middle of an idle
  // gap, once the pipeline has drained.
  function automatic depth_in_t next_depth(depth_in_t previous, ref int batch_left, ref int idle);
    depth_in_t in;
    in = previous;
    if (batch_left == 0 && idle == 0) begin
      batch_left = BATCH;
      idle = 2 * (DEPTH_STAGES + TTC_STAGES);
    end
    if (idle == DEPTH_STAGES + TTC_STAGES) begin
      in.tz = $urandom_range(0, 3) == 0 ? draw_signed(20) : signed_field(random_word(), $urandom_range(2, 20));
    end
    in.valid = idle == 0 && $urandom_range(0, 7) != 0;
    if (idle > 0) begin
      idle--;
    end else begin
      batch_left--;
    end
    in.has_window = $urandom_range(0, 7) != 0;
    in.served = $urandom_range(0, 7) != 0;
    in.no_previous = $urandom_range(0, 15) == 0;
    in.residual = draw_signed(10);
    in.gx = draw_signed(9);
    in.gy = draw_signed(9);
    in.au = $urandom_range(0, 1) ? draw_signed(20) : signed_field(random_word(), $urandom_range(2, 16));
    in.av = $urandom_range(0, 1) ? draw_signed(20) : signed_field(random_word(), $urandom_range(2, 16));
    in.rho = draw_unsigned(16);
    in.gain = draw_unsigned(8);
    in.shift = $urandom_range(0, 2) == 0 ? $urandom_range(0, 31) : $urandom_range(8, 20);
    in.rho_init = draw_unsigned(16);
    in.rho_min = $urandom_range(0, 3) == 0 ? draw_unsigned(16) : draw_unsigned(8);
    in.rho_max = $urandom_range(0, 3) == 0 ? draw_unsigned(16) : 65535 - draw_unsigned(8);
    in.focal = draw_unsigned(16);
    return in;
  endfunction

  // -------------------------------------------------------------------------
  // Directed inputs: windows traced by the reference model and the corners
  // where a rounding increment meets a saturation limit

  typedef struct {
    bit            warp_on;
    warp_in_t      warp;
    warp_out_t     warp_out;
    bit            gradient_on;
    longint        c [4];
    gradient_out_t gradient;
    bit            sample_on;
    sample_in_t    sample;
    sample_out_t   sample_out;
    bit            terms_on;
    terms_in_t     terms;
    terms_out_t    terms_out;
    bit            products_on;
    products_in_t  products;
    products_out_t products_out;
    bit            depth_on;
    depth_in_t     depth;
    depth_out_t    depth_out;
  } slot_t;

  slot_t directed [$];
  int    model_window_count = 0;

  // Queue one directed slot between idle gaps
  // The gaps drain every pipeline and let the motion change, as between passes.
  task automatic queue_slot(slot_t slot);
    slot_t idle;
    idle = slot;
    idle.warp_on = 1'b0;
    idle.gradient_on = 1'b0;
    idle.sample_on = 1'b0;
    idle.terms_on = 1'b0;
    idle.products_on = 1'b0;
    idle.depth_on = 1'b0;
    idle.warp.valid = 1'b0;
    idle.products.valid = 1'b0;
    idle.depth.valid = 1'b0;
    repeat (DEPTH_STAGES + TTC_STAGES + WARP_STAGES) directed.push_back(idle);
    directed.push_back(slot);
    repeat (DEPTH_STAGES + TTC_STAGES + WARP_STAGES) directed.push_back(idle);
  endtask

  // Fill a slot with inputs whose results come from the reference functions
  function automatic slot_t reference_slot(warp_in_t warp, depth_in_t depth);
    slot_t slot;
    slot.warp_on = 1'b1;
    slot.warp = warp;
    slot.warp_out = warp_reference(warp);
    slot.depth_on = 1'b1;
    slot.depth = depth;
    slot.depth_out = depth_reference(depth);
    slot.gradient_on = 1'b0;
    slot.sample_on = 1'b0;
    slot.terms_on = 1'b0;
    slot.products_on = 1'b0;
    slot.products.valid = 1'b0;
    return slot;
  endfunction

  // Queue the corners that random inputs reach too rarely
  task automatic queue_corners();
    warp_in_t warp;
    depth_in_t depth;
    warp = '{valid: 1'b1, level: 3, x: 0, y: 63, rho: 40000, cx2: 2033, cy2: 6, inv_f: 16562, tw: '{-3000, 2000, -9000, 4000, -5000, 700}};
    depth = '{valid: 1'b1, has_window: 1'b1, served: 1'b1, no_previous: 1'b0, residual: 100, gx: 16, gy: 1, au: -524288, av: -100,
              rho: 30000, gain: 200, shift: 10, rho_init: 2048, rho_min: 64, rho_max: 65535, tz: -3000, focal: 2560};
    // xn * yn has the quotient -32769 and rounds up to xy = -32768
    queue_slot(reference_slot(warp, depth));
    // a has the quotient -32769 and rounds up to -32768
    depth.residual = -512;
    depth.gain = 255;
    depth.shift = 0;
    queue_slot(reference_slot(warp, depth));
    // rne(xn * tz, 14) - tx has the quotient -2^19 - 1 and rounds up to -2^19
    warp = '{valid: 1'b1, level: 3, x: 255, y: 5, rho: 65535, cx2: 0, cy2: 100, inv_f: 65535, tw: '{18, -7, -262143, 300, -200, 100}};
    depth.gx = -256;
    depth.gy = -256;
    depth.au = -524288;
    depth.av = -524288;
    depth.shift = 31;
    queue_slot(reference_slot(warp, depth));
    // Saturated xy, xx and au with rotations that tie when rounded at bit 14
    warp = '{valid: 1'b1, level: 3, x: 255, y: 127, rho: 65535, cx2: 0, cy2: 0, inv_f: 65535, tw: '{-524288, 524287, 524287, 24576, -8192, 40960}};
    queue_slot(reference_slot(warp, depth));
    warp.tw = '{524287, -524288, -524288, -8192, 24576, -40960};
    warp.x = 0;
    warp.cx2 = 2047;
    queue_slot(reference_slot(warp, depth));
    warp.tw = '{0, 0, 0, 8192, 8192, 8192};
    warp.level = 0;
    warp.y = 0;
    warp.cy2 = 2047;
    queue_slot(reference_slot(warp, depth));
    // The largest closing rate and inverse depth
    depth.tz = -524288;
    depth.rho = 65535;
    depth.served = 1'b0;
    depth.focal = 65535;
    queue_slot(reference_slot(warp, depth));
    depth.focal = 1;
    depth.tz = -1;
    depth.rho = 1;
    queue_slot(reference_slot(warp, depth));
  endtask

  // Read the traced windows, one a line, into directed slots
  // Each line holds 56 fields in the order that model_windows.tcl writes.
  task automatic read_model_windows(string path);
    int file;
    int read_count;
    longint f [56];
    slot_t slot;
    bit final_pass;
    bit served;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the model windows %s", path);
    end
    forever begin
      read_count = 0;
      for (int n = 0; n < 56; n++) begin
        read_count += $fscanf(file, "%d", f[n]);
      end
      if (read_count <= 0) begin
        break;
      end
      if (read_count != 56) begin
        $fatal(1, "model windows %s: window %0d has %0d fields, not 56", path, model_window_count, read_count);
      end
      final_pass = f[0] != 0;
      served = f[1] != 0;
      slot.warp_on = 1'b1;
      slot.warp = '{valid: 1'b1, level: int'(f[2]), x: f[3], y: f[4], rho: f[5], cx2: f[12], cy2: f[13], inv_f: f[14],
                    tw: '{f[6], f[7], f[8], f[9], f[10], f[11]}};
      slot.warp_out = '{valid: 1'b1, xn: f[15], yn: f[16], xx: f[17], yy: f[18], xy: f[19], au: f[20], av: f[21],
                        ix: f[22], iy: f[23], fx: f[24], fy: f[25], in_frame: f[26] != 0};
      slot.gradient_on = 1'b1;
      slot.c = '{f[27], f[28], f[29], f[30]};
      slot.gradient = '{gx: f[31], gy: f[32], ic: f[33]};
      slot.sample_on = served;
      slot.sample = '{p00: f[34], p01: f[35], p10: f[36], p11: f[37], fx: f[24], fy: f[25], ic: f[33], shift: int'(f[40])};
      slot.sample_out = '{ip: f[38], residual: f[39]};
      slot.terms_on = !final_pass && served;
      slot.terms = '{gx: f[31], gy: f[32], rho: f[5], xn: f[15], yn: f[16], xx: f[17], yy: f[18], xy: f[19], shift: int'(f[41])};
      slot.terms_out.c = '{f[42], f[43], f[44], f[45], f[46], f[47]};
      slot.products_on = !final_pass && served;
      slot.products = '{valid: 1'b1, c: '{f[42], f[43], f[44], f[45], f[46], f[47]}, residual: f[39]};
      slot.products_out = products_reference(slot.products);
      slot.depth_on = final_pass;
      slot.depth = '{valid: 1'b1, has_window: 1'b1, served: served, no_previous: 1'b0, residual: f[39], gx: f[31], gy: f[32],
                     au: f[20], av: f[21], rho: f[5], gain: f[48], shift: int'(f[49]), rho_init: f[50], rho_min: f[51],
                     rho_max: f[52], tz: f[8], focal: f[53]};
      slot.depth_out = '{valid: 1'b1, rho_new: f[54], ttc: f[55]};
      check_references(slot);
      queue_slot(slot);
      model_window_count++;
    end
    $fclose(file);
  endtask

  // Check the reference functions themselves against a traced window
  task automatic check_references(slot_t slot);
    warp_out_t w;
    gradient_out_t g;
    sample_out_t s;
    terms_out_t t;
    depth_out_t d;
    w = warp_reference(slot.warp);
    count_check(0, w == slot.warp_out, "reference warp differs from the model");
    g = gradient_reference(slot.c[0], slot.c[1], slot.c[2], slot.c[3]);
    s = sample_reference(slot.sample);
    count_check(1, g == slot.gradient && (!slot.sample_on || s == slot.sample_out), "reference sampler differs from the model");
    if (slot.terms_on) begin
      t = terms_reference(slot.terms);
      count_check(2, t == slot.terms_out, $sformatf("reference terms differ from the model: %p / %p", t.c, slot.terms_out.c));
    end
    if (slot.depth_on) begin
      d = depth_reference(slot.depth);
      count_check(4, d == slot.depth_out, $sformatf("reference depth update differs from the model: rho' %0d/%0d ttc %0d/%0d",
        d.rho_new, slot.depth_out.rho_new, d.ttc, slot.depth_out.ttc));
    end
  endtask

  // Apply a directed slot to every unit
  task automatic drive_slot(slot_t slot);
    slot.warp.valid = slot.warp_on;
    slot.products.valid = slot.products_on;
    slot.depth.valid = slot.depth_on;
    drive_warp(slot.warp, slot.warp_on ? slot.warp_out : '{valid: 1'b0, default: 0});
    drive_gradient(slot.c[0], slot.c[1], slot.c[2], slot.c[3], slot.gradient);
    gradient_defined[cycle % RING] = slot.gradient_on;
    drive_sample(slot.sample, slot.sample_out);
    sample_defined[cycle % RING] = slot.sample_on;
    drive_terms(slot.terms, slot.terms_out);
    terms_defined[cycle % RING] = slot.terms_on;
    drive_products(slot.products, products_reference(slot.products));
    drive_depth(slot.depth, slot.depth_on ? slot.depth_out : '{valid: 1'b0, default: 0});
  endtask

  // -------------------------------------------------------------------------
  // Test sequence

  initial begin
    string model_path;
    int directed_count;
    if ($value$plusargs("cycles=%d", cycles)) begin
      $display("running %0d random cycles", cycles);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    warp_stimulus.tw = '{0, 0, 0, 0, 0, 0};
    depth_stimulus.tz = 0;
    for (int n = 0; n < RING; n++) begin
      warp_expected[n].valid = 1'b0;
      products_expected[n].valid = 1'b0;
      depth_expected[n].valid = 1'b0;
      gradient_defined[n] = 1'b0;
      sample_defined[n] = 1'b0;
      terms_defined[n] = 1'b0;
    end
    queue_corners();
    if ($value$plusargs("model=%s", model_path)) begin
      read_model_windows(model_path);
      $display("read %0d windows traced by the reference model from %s", model_window_count, model_path);
    end
    directed_count = directed.size();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    $display("directed inputs: corners and traced windows");
    wait (directed.size() == 0);
    repeat (RING) @(negedge clk);
    drive_random = 1'b1;
    $display("random and corner-case inputs on all five units");
    while (cycle < cycles + RING + directed_count) begin
      @(negedge clk);
      if (cycle % 100000 == 0) begin
        $display("cycle %0d", cycle);
      end
    end
    drive_random = 1'b0;
    repeat (RING) @(negedge clk);
    for (int u = 0; u < 5; u++) begin
      $display("%-14s %0d passed, %0d failed (reference: %0d ties, %0d saturations)", unit_name[u], passed[u], failed[u],
        tie_count[u], saturation_count[u]);
    end
    $display("time-to-contact: %0d scaled down, %0d scaled up, %0d limited to 0xFFFE", ttc_scaled_down, ttc_scaled_up, ttc_limited);
    $display("%0d passed, %0d failed", passed.sum(), failed.sum());
    if (failed.sum() != 0) begin
      $fatal(1, "lane unit mismatches");
    end
    $finish;
  end

  // Check every unit, then drive the next inputs
  always @(negedge clk) begin
    gradient_out_t gradient_result;
    sample_in_t sample_in;
    terms_in_t terms_in;
    products_in_t products_in;
    longint c [4];
    if (!rst) begin
      check_warp();
      check_sampler();
      check_terms();
      check_products();
      check_depth();
    end
    if (!rst && directed.size() != 0) begin
      drive_slot(directed.pop_front());
    end else if (drive_random) begin
      reference_unit = 0;
      warp_stimulus = next_warp(warp_stimulus, warp_batch_left, warp_idle);
      drive_warp(warp_stimulus, warp_reference(warp_stimulus));
      reference_unit = 1;
      for (int k = 0; k < 4; k++) begin
        c[k] = draw_unsigned(8);
      end
      drive_gradient(c[0], c[1], c[2], c[3], gradient_reference(c[0], c[1], c[2], c[3]));
      sample_in = next_sample();
      drive_sample(sample_in, sample_reference(sample_in));
      reference_unit = 2;
      terms_in = next_terms();
      drive_terms(terms_in, terms_reference(terms_in));
      reference_unit = 3;
      products_in = next_products();
      drive_products(products_in, products_reference(products_in));
      reference_unit = 4;
      depth_stimulus = next_depth(depth_stimulus, depth_batch_left, depth_idle);
      drive_depth(depth_stimulus, depth_reference(depth_stimulus));
      reference_unit = 5;
    end else begin
      gradient_defined[cycle % RING] = 1'b0;
      sample_defined[cycle % RING] = 1'b0;
      terms_defined[cycle % RING] = 1'b0;
      warp_stimulus.valid = 1'b0;
      drive_warp(warp_stimulus, warp_reference(warp_stimulus));
      products_in.valid = 1'b0;
      drive_products(products_in, products_reference(products_in));
      depth_stimulus.valid = 1'b0;
      drive_depth(depth_stimulus, depth_reference(depth_stimulus));
    end
  end

endmodule
