// Assertion bad-input bench
module assertions_tb;
  import tateyama_pkg::*;

  localparam int WAIT_CYCLES = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;
  string case_name = "";
  bit legal = 1'b0;

  always #1 clk = ~clk;

  // Accumulators
  logic                                          products_valid = 1'b0;
  logic [0:0][ACCUMULATORS-1:0][PRODUCT_WIDTH-1:0] products = '0;
  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0]        acc;

  accum_array #(.LANES(1)) u_accum (
    .clk           (clk),
    .rst           (rst),
    .clear         (rst),
    .products_valid(products_valid),
    .products      (products),
    .acc           (acc)
  );

  // Solver
  logic solver_start = 1'b0;
  logic solver_busy;
  logic solver_done;
  logic solver_failed;

  ldl_solver u_solver (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .start       (solver_start),
    .acc         (acc),
    .level_config('0),
    .damping     (31'h10000),
    .motion_clear(1'b0),
    .busy        (solver_busy),
    .done        (solver_done),
    .failed      (solver_failed),
    .theta       (),
    .tw          ()
  );

  // Pass control at one lane
  logic frame_start = 1'b0;
  logic frame_done = 1'b0;
  logic issue_valid;

  pass_control #(.LANES(1)) u_control (
    .clk             (clk),
    .rst             (rst),
    .pending_config  ('0),
    .config_valid    (1'b1),
    .active_config   (),
    .accept          (),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .malformed       (1'b0),
    .current_group   (),
    .level           (),
    .final_pass      (),
    .no_previous     (),
    .level_config    (),
    .pass_start      (),
    .issue_valid     (issue_valid),
    .issue_x         (),
    .issue_last_x    (),
    .issue_y         (),
    .issue_force     (),
    .entry_valid     (),
    .entry_x         (),
    .entry_y         (),
    .entry_has_window(),
    .acc_clear       (),
    .solver_start    (),
    .motion_clear    (),
    .solver_done     (1'b0),
    .solver_failed   (1'b0),
    .credit_ok       (1'b1),
    .credit_take     (),
    .record_start    (),
    .record_busy     (1'b0),
    .failed_count    (),
    .lane_enable     ()
  );

  // Depth update
  logic               depth_valid = 1'b0;
  logic [15:0]        ttc;
  logic               ttc_valid;

  depth_update u_depth (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (depth_valid),
    .has_window (1'b1),
    .served     (1'b0),
    .no_previous(1'b0),
    .residual   ('0),
    .gx         ('0),
    .gy         ('0),
    .au         ('0),
    .av         ('0),
    .rho        (16'd1),
    .depth_gain ('0),
    .depth_shift('0),
    .rho_init   (16'd1),
    .rho_min    (16'd0),
    .rho_max    (16'hFFFF),
    .tz         (-20'sd5),
    .focal      (16'd1),
    .rho_valid  (),
    .rho_new    (),
    .ttc_valid  (ttc_valid),
    .ttc        (ttc)
  );

  // Raise a signal for one cycle from the next falling edge
  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // Offer a negative sum to accumulator 11, the square of C2
  task automatic negative_square();
    products[0][11] = legal ? 20'd1 : '1;
    $display("assertions_tb: sum of %0d offered to accumulator 11", $signed(products[0][11]));
    pulse(products_valid);
    products = '0;
  endtask

  // Start the solver again in the middle of a solve
  task automatic start_in_solve();
    pulse(solver_start);
    repeat (3) @(negedge clk);
    if (!solver_busy) begin
      $display("assertions_tb: the solver is not busy three cycles after its start");
      $finish;
    end
    solver_start = !legal;
    $display("assertions_tb: start %0s while the solver is busy", legal ? "held low" : "offered");
    @(negedge clk);
    solver_start = 1'b0;
  endtask

  // Send pass control back to idle while its first final-pass windows travel
  task automatic idle_in_pass();
    pulse(frame_start);
    pulse(frame_done);
    while (!issue_valid) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
    if (!legal) begin
      force u_control.state = u_control.state.first();
    end
    $display("assertions_tb: pass control %0s with windows in flight", legal ? "left alone" : "forced to idle");
    @(negedge clk);
    release u_control.state;
  endtask

  // Send a product k = 5 through a reciprocal table cut to 1
  task automatic small_reciprocal();
    if (!legal) begin
      force u_depth.reciprocal_5 = 9'd1;
    end
    $display("assertions_tb: k = 5 with the reciprocal %0s", legal ? "from the table" : "forced to 1");
    pulse(depth_valid);
    while (!ttc_valid) begin
      @(negedge clk);
    end
    $display("assertions_tb: time-to-contact %h", ttc);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    legal = $test$plusargs("legal");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    $display("assertions_tb: case %s", case_name);
    case (case_name)
      "square_sum": negative_square();
      "start_idle": start_in_solve();
      "level_unread": idle_in_pass();
      "small_product": small_reciprocal();
      default: begin
        $display("assertions_tb: unknown case %s", case_name);
        $finish;
      end
    endcase

    // Reaching the end means that the assertion stayed silent
    repeat (WAIT_CYCLES) @(negedge clk);
    $display("assertions_tb: no assertion fired in case %s", case_name);
    $finish;
  end

endmodule
