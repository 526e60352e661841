// LDL solver unit test
module solver_tb;
  import tateyama_pkg::*;

  localparam int CASES_PER_KIND = 60;
  localparam int IDLE_CYCLES = 40;

  logic                                   clk = 1'b0;
  logic                                   rst;
  logic                                   scan_en = 1'b0;
  logic                                   start;
  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] acc;
  level_config_t                          level_config;
  logic [30:0]                            damping;
  logic                                   motion_clear;
  logic                                   busy;
  logic                                   done;
  logic                                   failed;
  logic [TERMS-1:0][31:0]                 theta;
  logic [TERMS-1:0][19:0]                 tw;

  ldl_solver dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .acc          (acc),
    .level_config (level_config),
    .damping      (damping),
    .motion_clear (motion_clear),
    .busy         (busy),
    .done         (done),
    .failed       (failed),
    .theta        (theta),
    .tw           (tw)
  );

  logic               divide_start;
  logic signed [31:0] dividend;
  logic        [30:0] divisor;
  logic               divide_ready;
  logic               divide_done;
  logic signed [31:0] quotient;

  solver_divider divider (
    .clk      (clk),
    .rst      (rst),
    .start    (divide_start),
    .dividend (dividend),
    .divisor  (divisor),
    .ready    (divide_ready),
    .done     (divide_done),
    .quotient (quotient)
  );

  always #1 clk = ~clk;

  longint unsigned random_state;
  int              errors = 0;
  int              solves = 0;
  int              failures = 0;
  int              solve_cycles = -1;
  int              failure_cycles [TERMS] = '{default: -1};
  int              model_column;
  int              product_ties = 0;
  int              quotient_ties = 0;
  int              quotient_limits = 0;
  int              kind_solves = 0;
  int              kind_failures = 0;
  longint          model_theta [TERMS];
  string           case_name;
  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] sums;
  int              drawn_shift;
  int              drawn_step_shift;
  longint          drawn_damping;
  int              missing_term;

  // Draw from a xorshift generator
  function automatic longint unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint draw_signed(int bits);
    longint value;
    value = longint'(draw() & ((64'd1 << bits) - 1));
    if (value >= (64'sd1 <<< (bits - 1))) begin
      value -= 64'sd1 <<< bits;
    end
    return value;
  endfunction

  function automatic int draw_below(int limit);
    return int'(draw() % longint'(limit));
  endfunction

  // Round to nearest, ties to even
  function automatic longint rne(longint value, int shift);
    longint quotient;
    longint rest;
    longint half;
    if (shift == 0) begin
      return value;
    end
    quotient = value >>> shift;
    rest = value - (quotient <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (rest > half || (rest == half && quotient[0])) begin
      quotient += 1;
    end
    return quotient;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic longint narrow(longint value, int shift, int bits);
    return sat(rne(value, shift), bits);
  endfunction

  // Divide in Q8.24 with ties to even on magnitudes
  function automatic longint divide(longint a, longint d);
    longint magnitude;
    longint quotient;
    longint rest;
    magnitude = (a < 0 ? -a : a) <<< 24;
    quotient = magnitude / d;
    rest = magnitude % d;
    if (2 * rest == d) begin
      quotient_ties++;
    end
    if (2 * rest > d || (2 * rest == d && quotient[0])) begin
      quotient += 1;
    end
    if (quotient > 64'sh7fff_ffff) begin
      quotient_limits++;
    end
    return sat(a < 0 ? -quotient : quotient, 32);
  endfunction

  function automatic longint product_term(longint a, longint b);
    longint product;
    product = a * b;
    if ((product & 64'hff_ffff) == 64'h80_0000) begin
      product_ties++;
    end
    return rne(product, 24);
  endfunction

  function automatic int upper_place(int row, int column);
    int place;
    place = 0;
    for (int r = 0; r < row; r++) begin
      place += TERMS - r;
    end
    return place + column - row;
  endfunction

  function automatic int lower_place(int row, int column);
    int place;
    place = 0;
    for (int c = 0; c < column; c++) begin
      place += TERMS - 1 - c;
    end
    return place + row - column - 1;
  endfunction

  function automatic longint as_signed48(logic [47:0] word);
    return longint'(signed'(word));
  endfunction

  // Solve with 64-bit integers and compare
  task automatic check_solve(input logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] sums, input int shift,
                             input int step_shift, input longint damping_value);
    longint a [TERMS][TERMS];
    longint b [TERMS];
    longint d [TERMS];
    longint e [TERMS][TERMS];
    longint l [TERMS][TERMS];
    longint y [TERMS];
    longint z [TERMS];
    longint v [TERMS];
    longint s;
    int     n;
    int     columns;
    bit     model_failed;

    n = 0;
    for (int i = 0; i < TERMS; i++) begin
      for (int j = i; j < TERMS; j++) begin
        a[i][j] = narrow(as_signed48(sums[n]), shift, 32);
        a[j][i] = a[i][j];
        n++;
      end
    end
    for (int i = 0; i < TERMS; i++) begin
      b[i] = narrow(as_signed48(sums[MATRIX_TERMS + i]), shift, 32);
      a[i][i] = sat(a[i][i] + damping_value, 32);
    end

    model_failed = 1'b0;
    columns = TERMS;
    for (int j = 0; j < TERMS && !model_failed; j++) begin
      s = a[j][j];
      for (int k = 0; k < j; k++) begin
        s -= product_term(l[j][k], e[j][k]);
      end
      d[j] = sat(s, 32);
      if (d[j] <= 0) begin
        model_failed = 1'b1;
        columns = j;
      end else begin
        for (int i = j + 1; i < TERMS; i++) begin
          s = a[i][j];
          for (int k = 0; k < j; k++) begin
            s -= product_term(l[i][k], e[j][k]);
          end
          e[i][j] = sat(s, 32);
          l[i][j] = divide(e[i][j], d[j]);
        end
      end
    end

    if (!model_failed) begin
      for (int i = 0; i < TERMS; i++) begin
        s = b[i];
        for (int k = 0; k < i; k++) begin
          s -= product_term(l[i][k], y[k]);
        end
        y[i] = sat(s, 32);
        z[i] = divide(y[i], d[i]);
      end
      for (int i = TERMS - 1; i >= 0; i--) begin
        s = z[i];
        for (int k = i + 1; k < TERMS; k++) begin
          s -= product_term(l[k][i], v[k]);
        end
        v[i] = sat(s, 32);
      end
      for (int i = 0; i < TERMS; i++) begin
        model_theta[i] = sat(model_theta[i] - sat(v[i] <<< step_shift, 32), 32);
      end
    end

    // Compare the outcome
    model_column = columns;
    if (failed !== model_failed) begin
      $error("%s: failed is %b, expected %b", case_name, failed, model_failed);
      errors++;
    end
    for (int j = 0; j <= columns && j < TERMS; j++) begin
      if (longint'(signed'(dut.entry[upper_place(j, j)][31:0])) != d[j]) begin
        $error("%s: D%0d is %0d, expected %0d", case_name, j, signed'(dut.entry[upper_place(j, j)][31:0]), d[j]);
        errors++;
      end
    end
    for (int j = 0; j < columns; j++) begin
      for (int i = j + 1; i < TERMS; i++) begin
        if (longint'(signed'(dut.entry[upper_place(j, i)][31:0])) != e[i][j]) begin
          $error("%s: E%0d%0d is %0d, expected %0d", case_name, i, j, signed'(dut.entry[upper_place(j, i)][31:0]), e[i][j]);
          errors++;
        end
        if (longint'(signed'(dut.lower[lower_place(i, j)])) != l[i][j]) begin
          $error("%s: L%0d%0d is %0d, expected %0d", case_name, i, j, signed'(dut.lower[lower_place(i, j)]), l[i][j]);
          errors++;
        end
      end
    end
    if (!model_failed) begin
      for (int i = 0; i < TERMS; i++) begin
        if (longint'(signed'(dut.entry[MATRIX_TERMS + i][31:0])) != v[i]) begin
          $error("%s: v%0d is %0d, expected %0d", case_name, i, signed'(dut.entry[MATRIX_TERMS + i][31:0]), v[i]);
          errors++;
        end
      end
    end
    for (int i = 0; i < TERMS; i++) begin
      if (longint'(signed'(theta[i])) != model_theta[i]) begin
        $error("%s: theta%0d is %0d, expected %0d", case_name, i, signed'(theta[i]), model_theta[i]);
        errors++;
      end
      if (longint'(signed'(tw[i])) != narrow(model_theta[i], 12, 20)) begin
        $error("%s: tw%0d is %0d, expected %0d", case_name, i, signed'(tw[i]), narrow(model_theta[i], 12, 20));
        errors++;
      end
    end
    if (model_failed) begin
      failures++;
      kind_failures++;
    end
    solves++;
    kind_solves++;
  endtask

  // Run one solve on the port and time it
  // Inputs change and outputs are sampled at the falling edge. The count is
  // the number of rising edges after the one that takes start until done is
  // high.
  task automatic run_solve(input logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] sums, input int shift,
                           input int step_shift, input longint damping_value);
    int cycles;
    @(negedge clk);
    acc = sums;
    level_config = '0;
    level_config.normal_shift = 5'(shift);
    level_config.update_shift = 3'(step_shift);
    level_config.residual_shift = 5'(draw_below(32));
    level_config.term_shift = 5'(draw_below(32));
    damping = 31'(damping_value);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    acc = {ACCUMULATORS{48'h5a5a_a5a5_5a5a}};
    damping = '1;
    level_config = '1;
    cycles = 0;
    while (!done) begin
      if (!busy) begin
        $error("%s: busy is low before done", case_name);
        errors++;
      end
      cycles++;
      @(negedge clk);
    end
    if (busy) begin
      $error("%s: busy is high with done", case_name);
      errors++;
    end
    check_solve(sums, shift, step_shift, damping_value);

    // Check that the length of a solve depends only on where it stops
    if (model_column == TERMS) begin
      if (solve_cycles < 0) begin
        solve_cycles = cycles;
      end else if (cycles != solve_cycles) begin
        $error("%s: solve took %0d cycles, earlier ones %0d", case_name, cycles, solve_cycles);
        errors++;
      end
    end else if (failure_cycles[model_column] < 0) begin
      failure_cycles[model_column] = cycles;
    end else if (cycles != failure_cycles[model_column]) begin
      $error("%s: failure at column %0d took %0d cycles, earlier ones %0d", case_name, model_column, cycles,
             failure_cycles[model_column]);
      errors++;
    end
    repeat (draw_below(3)) @(negedge clk);
  endtask

  // Build normal equations from random constraint rows
  task automatic make_normal_equations(output logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] sums,
                                       input int windows, input int missing_term);
    longint c [TERMS];
    longint r;
    longint total [ACCUMULATORS];
    int     scale [TERMS];
    int     n;
    for (int k = 0; k < ACCUMULATORS; k++) begin
      total[k] = 0;
    end
    for (int k = 0; k < TERMS; k++) begin
      scale[k] = draw_below(6);
    end
    for (int w = 0; w < windows; w++) begin
      for (int k = 0; k < TERMS; k++) begin
        c[k] = k == missing_term ? 0 : draw_signed(10) >>> scale[k];
      end
      r = draw_signed(10);
      n = 0;
      for (int i = 0; i < TERMS; i++) begin
        for (int j = i; j < TERMS; j++) begin
          total[n] += c[i] * c[j];
          n++;
        end
      end
      for (int k = 0; k < TERMS; k++) begin
        total[MATRIX_TERMS + k] += c[k] * r;
      end
    end
    for (int k = 0; k < ACCUMULATORS; k++) begin
      sums[k] = 48'(total[k]);
    end
  endtask

  // Build A = L D L' from whole-number factors, so that A is positive definite
  task automatic make_factored(output logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] sums,
                               input int spread, input bit powers_of_two);
    longint factor [TERMS][TERMS];
    longint pivot [TERMS];
    longint total;
    int     n;
    for (int i = 0; i < TERMS; i++) begin
      if (powers_of_two) begin
        pivot[i] = draw_below(4) == 0 ? 64'sd1 <<< (24 + draw_below(6)) : 64'sd1 <<< (2 + draw_below(6));
      end else begin
        pivot[i] = 1 + longint'(draw_below(1 << draw_below(11)));
      end
      for (int j = 0; j < TERMS; j++) begin
        factor[i][j] = j < i ? longint'(draw_below(2 * spread + 1) - spread) : (i == j ? 1 : 0);
      end
    end
    n = 0;
    for (int i = 0; i < TERMS; i++) begin
      for (int j = i; j < TERMS; j++) begin
        total = 0;
        for (int k = 0; k < TERMS; k++) begin
          total += factor[i][k] * pivot[k] * factor[j][k];
        end
        if (powers_of_two && i != j) begin
          total += longint'(draw_below(3)) - 1;
        end
        sums[n] = 48'(total);
        n++;
      end
    end
    for (int k = 0; k < TERMS; k++) begin
      sums[MATRIX_TERMS + k] = 48'(draw_signed(8 + draw_below(32)));
    end
  endtask

  task automatic begin_kind(input string name);
    case_name = name;
    kind_solves = 0;
    kind_failures = 0;
    $display("solver_tb: %s", name);
  endtask

  task automatic end_kind();
    $display("solver_tb:   %0d cases, %0d failed, %0d errors so far", kind_solves, kind_failures, errors);
  endtask

  task automatic make_random_sums(output logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] sums, input int bits);
    for (int k = 0; k < ACCUMULATORS; k++) begin
      sums[k] = 48'(draw_signed(bits));
    end
  endtask

  function automatic longint draw_damping();
    case (draw_below(4))
      0: return 0;
      1: return longint'(draw_below(256));
      2: return 64'd65536;
      default: return longint'(draw() & 64'h7fff_ffff);
    endcase
  endfunction

  // Run the divider alone
  task automatic check_divide(input longint a, input longint d);
    @(negedge clk);
    dividend = 32'(a);
    divisor = 31'(d);
    divide_start = 1'b1;
    @(negedge clk);
    divide_start = 1'b0;
    while (!divide_done) begin
      @(negedge clk);
    end
    if (longint'(quotient) != divide(a, d)) begin
      $error("divider: %0d / %0d gives %0d, expected %0d", a, d, quotient, divide(a, d));
      errors++;
    end
    kind_solves++;
  endtask

  // Draw a dividend and divisor whose quotient is an exact half
  task automatic draw_tie(output longint a, output longint d);
    longint odd_factor;
    longint odd_multiple;
    odd_factor = 2 * longint'(draw_below(32)) + 1;
    odd_multiple = longint'(draw_below(30));
    odd_multiple = 2 * longint'(draw() % (64'd1 << (1 + odd_multiple)) / odd_factor / 2) + 1;
    d = odd_factor <<< 25;
    a = odd_factor * odd_multiple;
    if (draw_below(2) == 0) begin
      a = -a;
    end
  endtask

  // Accumulator sums around the edges of the 32-bit range after narrowing
  function automatic longint draw_edge(int shift);
    longint base;
    longint offset;
    case (draw_below(4))
      0: base = 64'sd2147483647;
      1: base = -64'sd2147483648;
      2: base = 64'sd2147483648;
      default: base = -64'sd2147483649;
    endcase
    offset = longint'(draw_below(3)) - 1;
    if (shift != 0) begin
      case (draw_below(3))
        0: offset = offset + (64'sd1 <<< (shift - 1));
        1: offset = offset - (64'sd1 <<< (shift - 1));
        default: offset = offset + draw_signed(shift);
      endcase
    end
    return (base <<< shift) + offset;
  endfunction

  // Compare one value of the array with the reference model's
  task automatic expect_value(input string name, input longint actual, input longint expected);
    if (actual != expected) begin
      $error("%s: %s is %0d, the model gives %0d", case_name, name, actual, expected);
      errors++;
    end
  endtask

  // Replay the reference model's passes from a vector file
  task automatic replay_model(input string path);
    int          file;
    string       word;
    string       name;
    int          frame;
    int          level;
    int          pass;
    int          shift;
    int          step_shift;
    longint      damping_value;
    int          failed_column;
    logic [47:0] word48;
    longint      d [TERMS];
    longint      e [15];
    longint      l [15];
    longint      v [TERMS];
    longint      expected_theta [TERMS];
    int          k;
    int          passes;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("model passes: cannot open %s", path);
      errors++;
      return;
    end
    passes = 0;
    while ($fscanf(file, "%s", word) == 1) begin
      if (word == "case") begin
        void'($fscanf(file, "%s", name));
        case_name = {"model case ", name};
        $display("solver_tb:   %s", case_name);
        @(negedge clk);
        motion_clear = 1'b1;
        @(negedge clk);
        motion_clear = 1'b0;
        for (int i = 0; i < TERMS; i++) begin
          model_theta[i] = 0;
        end
      end else if (word == "pass") begin
        void'($fscanf(file, "%d %d %d %d %d %d %d", frame, level, pass, shift, step_shift, damping_value, failed_column));
        void'($fscanf(file, "%s", word));
        for (int n = 0; n < ACCUMULATORS; n++) begin
          void'($fscanf(file, "%h", word48));
          sums[n] = word48;
        end
        void'($fscanf(file, "%s", word));
        for (int j = 0; j < TERMS; j++) begin
          void'($fscanf(file, "%d", d[j]));
        end
        void'($fscanf(file, "%s", word));
        for (int n = 0; n < 15; n++) begin
          void'($fscanf(file, "%d", e[n]));
        end
        void'($fscanf(file, "%s", word));
        for (int n = 0; n < 15; n++) begin
          void'($fscanf(file, "%d", l[n]));
        end
        void'($fscanf(file, "%s", word));
        for (int i = 0; i < TERMS; i++) begin
          void'($fscanf(file, "%d", v[i]));
        end
        void'($fscanf(file, "%s", word));
        if (word != "theta") begin
          $error("model passes: %s is not a vector file", path);
          errors++;
          break;
        end
        for (int i = 0; i < TERMS; i++) begin
          void'($fscanf(file, "%d", expected_theta[i]));
        end

        run_solve(sums, shift, step_shift, damping_value);
        case_name = $sformatf("model case %s frame %0d level %0d pass %0d", name, frame, level, pass);
        expect_value("failed", longint'(failed), longint'(failed_column < TERMS));
        for (int j = 0; j <= failed_column && j < TERMS; j++) begin
          expect_value($sformatf("D%0d", j), longint'(signed'(dut.entry[upper_place(j, j)][31:0])), d[j]);
        end
        k = 0;
        for (int i = 1; i < TERMS; i++) begin
          for (int j = 0; j < i; j++) begin
            if (j < failed_column) begin
              expect_value($sformatf("E%0d%0d", i, j), longint'(signed'(dut.entry[upper_place(j, i)][31:0])), e[k]);
              expect_value($sformatf("L%0d%0d", i, j), longint'(signed'(dut.lower[lower_place(i, j)])), l[k]);
            end
            k++;
          end
        end
        if (failed_column == TERMS) begin
          for (int i = 0; i < TERMS; i++) begin
            expect_value($sformatf("v%0d", i), longint'(signed'(dut.entry[MATRIX_TERMS + i][31:0])), v[i]);
          end
        end
        for (int i = 0; i < TERMS; i++) begin
          expect_value($sformatf("theta%0d", i), longint'(signed'(theta[i])), expected_theta[i]);
        end
        passes++;
      end else begin
        void'($fgets(word, file));
      end
    end
    $fclose(file);
    if (passes == 0) begin
      $error("model passes: %s holds no pass", path);
      errors++;
    end
  endtask

  // Clear the motion long after a solve, as the first frame after a malformed one does
  // The solver's clock gate has closed by then, so theta and tw clear only
  // through the gate's motion_clear term.
  task automatic check_idle_clear();
    int tries;
    tries = 0;
    while ((failed || theta == '0) && tries < 20) begin
      make_normal_equations(sums, 500, -1);
      run_solve(sums, 2, 1 + draw_below(7), 65536);
      tries++;
    end
    if (failed || theta == '0) begin
      $error("%s: no solve left a nonzero motion in %0d tries", case_name, tries);
      errors++;
      return;
    end

    // Sit idle while the accumulators change
    for (int c = 0; c < IDLE_CYCLES; c++) begin
      make_random_sums(acc, 48);
      @(negedge clk);
    end
    if (busy || dut.solver_enable) begin
      $error("%s: the solver clock is still enabled after %0d idle cycles", case_name, IDLE_CYCLES);
      errors++;
    end

    // Pulse motion_clear alone
    motion_clear = 1'b1;
    @(negedge clk);
    motion_clear = 1'b0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < TERMS; i++) begin
        if (theta[i] !== '0 || tw[i] !== '0) begin
          $error("%s: theta%0d is %0d and tw%0d is %0d %0d cycles after motion_clear", case_name, i,
                 signed'(theta[i]), i, signed'(tw[i]), c);
          errors++;
        end
      end
      @(negedge clk);
    end
    if (failed || done || busy) begin
      $error("%s: motion_clear changed done, failed or busy", case_name);
      errors++;
    end

    // Solve from zero motion
    for (int i = 0; i < TERMS; i++) begin
      model_theta[i] = 0;
    end
    for (int t = 0; t < 3; t++) begin
      make_normal_equations(sums, 500, -1);
      run_solve(sums, 2, 1 + draw_below(7), 65536);
    end
  endtask

  // Print the totals and the verdict
  task automatic finish_run();
    $display("solver_tb: %0d solves, %0d failed as expected, %0d cycles a solve", solves, failures, solve_cycles);
    $display("solver_tb: failures at columns 0 to 5 took %0d %0d %0d %0d %0d %0d cycles (-1 where none was seen)",
             failure_cycles[0], failure_cycles[1], failure_cycles[2], failure_cycles[3], failure_cycles[4],
             failure_cycles[5]);
    $display("solver_tb: %0d product ties, %0d quotient ties, %0d saturated quotients", product_ties, quotient_ties,
             quotient_limits);
    $display("solver_tb: %0d errors", errors);
    if (errors != 0) begin
      $fatal(1, "solver_tb: FAIL");
    end
    $display("solver_tb: PASS");
    $finish;
  endtask

  string vector_path;
  string case_choice;

  initial begin : main
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 64'd1;
    end
    random_state = random_state * 64'h9e37_79b9_7f4a_7c15 + 64'd1;
    $display("solver_tb: seed state %0h", random_state);

    rst = 1'b1;
    start = 1'b0;
    divide_start = 1'b0;
    dividend = '0;
    divisor = '0;
    motion_clear = 1'b0;
    acc = '0;
    level_config = '0;
    damping = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    for (int i = 0; i < TERMS; i++) begin
      model_theta[i] = 0;
      if (theta[i] !== '0 || tw[i] !== '0) begin
        $error("motion is not zero after reset");
        errors++;
      end
    end

    // Run one kind alone where the run names it
    if ($value$plusargs("case=%s", case_choice)) begin
      if (case_choice == "idle_clear") begin
        begin_kind("idle motion clear");
        check_idle_clear();
        end_kind();
      end else begin
        $error("unknown case %s", case_choice);
        errors++;
      end
      finish_run();
      disable main;
    end

    // Well-posed systems from constraint rows
    begin_kind("positive definite");
    for (int t = 0; t < CASES_PER_KIND; t++) begin
      make_normal_equations(sums, 20 + draw_below(3000), -1);
      drawn_shift = draw_below(6);
      drawn_step_shift = draw_below(8);
      drawn_damping = draw_damping();
      run_solve(sums, drawn_shift, drawn_step_shift, drawn_damping);
    end
    end_kind();

    // A term that never appears leaves a zero pivot
    begin_kind("singular");
    for (int t = 0; t < CASES_PER_KIND; t++) begin
      missing_term = draw_below(TERMS);
      make_normal_equations(sums, 20 + draw_below(500), missing_term);
      drawn_shift = draw_below(3);
      drawn_step_shift = draw_below(8);
      drawn_damping = t % 2 == 0 ? 0 : draw_damping();
      run_solve(sums, drawn_shift, drawn_step_shift, drawn_damping);
    end
    end_kind();

    // Random symmetric matrices are mostly indefinite
    begin_kind("indefinite");
    for (int t = 0; t < CASES_PER_KIND; t++) begin
      make_random_sums(sums, 20 + draw_below(12));
      drawn_shift = draw_below(4);
      drawn_step_shift = draw_below(8);
      drawn_damping = draw_damping();
      run_solve(sums, drawn_shift, drawn_step_shift, drawn_damping);
    end
    end_kind();

    // Scaled-up sums saturate the narrowing, the steps and the motion
    begin_kind("saturating");
    for (int t = 0; t < CASES_PER_KIND; t++) begin
      int scale;
      make_normal_equations(sums, 20 + draw_below(3000), -1);
      scale = draw_below(17);
      for (int k = 0; k < ACCUMULATORS; k++) begin
        sums[k] = sums[k] << scale;
      end
      drawn_shift = draw_below(scale + 3);
      drawn_damping = draw_damping();
      run_solve(sums, drawn_shift, 7, drawn_damping);
    end
    end_kind();

    // Large multipliers saturate the quotients
    begin_kind("large multipliers");
    for (int t = 0; t < CASES_PER_KIND; t++) begin
      make_factored(sums, 300, 1'b0);
      run_solve(sums, 0, draw_below(8), 0);
    end
    end_kind();

    // Pivots that are powers of two give exact halves to round
    begin_kind("ties");
    for (int t = 0; t < CASES_PER_KIND; t++) begin
      make_factored(sums, 3, 1'b1);
      run_solve(sums, 0, draw_below(8), 0);
    end
    end_kind();

    // Narrow sums at the saturation limits and exact halves
    begin_kind("narrowing");
    for (int t = 0; t < CASES_PER_KIND; t++) begin
      drawn_shift = draw_below(17);
      for (int k = 0; k < ACCUMULATORS; k++) begin
        sums[k] = 48'(draw_edge(drawn_shift));
      end
      sums[0] = 48'(64'sd1 <<< (drawn_shift + 30));
      drawn_step_shift = draw_below(8);
      drawn_damping = draw_damping();
      run_solve(sums, drawn_shift, drawn_step_shift, drawn_damping);
    end
    end_kind();

    // Divide alone around ties and the overflow limit
    begin_kind("divider");
    for (int t = 0; t < 40 * CASES_PER_KIND; t++) begin
      longint a;
      longint d;
      case (t % 4)
        0: begin
          a = draw_signed(32);
          d = 1 + longint'(draw() % 64'h7fff_ffff);
        end
        1: draw_tie(a, d);
        2: begin
          d = longint'(draw_below(24));
          d = 1 + longint'(draw() % (64'd1 << (1 + d)));
          a = d * 128 + longint'(draw_below(5)) - 2;
          a = a > 64'sh7fff_ffff ? 64'sh7fff_ffff : a;
          if (draw_below(2) == 0) begin
            a = -a;
          end
        end
        default: begin
          a = draw_below(2) == 0 ? -64'sd2147483648 : draw_signed(1 + draw_below(32));
          d = longint'(draw_below(31));
          d = 1 + longint'(draw() % (64'd1 << (1 + d)));
        end
      endcase
      check_divide(a, d);
    end
    end_kind();

    // Solve real passes as the reference model did
    if ($value$plusargs("vectors=%s", vector_path)) begin
      begin_kind("model passes");
      replay_model(vector_path);
      end_kind();
    end

    // Clear the motion between solves
    begin_kind("motion clear");
    @(negedge clk);
    motion_clear = 1'b1;
    @(negedge clk);
    motion_clear = 1'b0;
    for (int i = 0; i < TERMS; i++) begin
      model_theta[i] = 0;
      if (theta[i] !== '0 || tw[i] !== '0) begin
        $error("motion is not zero after motion_clear");
        errors++;
      end
    end
    for (int t = 0; t < 4; t++) begin
      make_normal_equations(sums, 500, -1);
      run_solve(sums, 2, 1, 65536);
    end
    end_kind();

    begin_kind("idle motion clear");
    check_idle_clear();
    end_kind();

    finish_run();
  end

endmodule
