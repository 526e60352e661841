// Accumulator array unit test
module accum_tb;
  import tateyama_pkg::*;

  parameter int LANES = 2;

  localparam int RANDOM_CYCLES = 20000;

  logic                                                  clk = 1'b0;
  logic                                                  rst;
  logic                                                  clear;
  logic [LANES-1:0]                                      products_valid;
  logic [LANES-1:0][ACCUMULATORS-1:0][PRODUCT_WIDTH-1:0] products;
  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0]                acc;

  accum_array #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .clear          (clear),
    .products_valid (products_valid),
    .products       (products),
    .acc            (acc)
  );

  always #1 clk = ~clk;

  longint unsigned random_state;
  int              errors = 0;
  int              checked = 0;
  bit              model_sum_valid;
  longint          model_sum [ACCUMULATORS];
  logic [47:0]     model_acc [ACCUMULATORS];
  bit              model_known;

  function automatic longint unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int draw_below(int limit);
    return int'(draw() % longint'(limit));
  endfunction

  // Draw a product as lane_products gives it: C_i * C_j or C_k * R
  // A square term takes C_i * C_i, because the array asserts that the sums of
  // those places are never negative.
  function automatic logic [PRODUCT_WIDTH-1:0] draw_product(input int place);
    longint first;
    longint second;
    case (draw_below(4))
      0: begin
        first = draw_below(2) == 0 ? -512 : 511;
        second = draw_below(2) == 0 ? -512 : 511;
      end
      default: begin
        first = longint'(draw_below(1024)) - 512;
        second = longint'(draw_below(1024)) - 512;
      end
    endcase
    for (int i = 0; i < TERMS; i++) begin
      if (place == i * TERMS - i * (i - 1) / 2) begin
        second = first;
      end
    end
    return PRODUCT_WIDTH'(first * second);
  endfunction

  // Step the model beside the array
  always @(posedge clk) begin
    if (model_known) begin
      for (int n = 0; n < ACCUMULATORS; n++) begin
        if (clear) begin
          model_acc[n] <= '0;
        end else if (model_sum_valid) begin
          model_acc[n] <= model_acc[n] + 48'(model_sum[n]);
        end
      end
    end
    model_sum_valid <= !rst && (|products_valid);
    for (int n = 0; n < ACCUMULATORS; n++) begin
      model_sum[n] = 0;
      for (int l = 0; l < LANES; l++) begin
        if (products_valid[l]) begin
          model_sum[n] += longint'(signed'(products[l][n]));
        end
      end
    end
  end

  // Compare every accumulator after each edge
  always @(negedge clk) begin
    if (model_known) begin
      for (int n = 0; n < ACCUMULATORS; n++) begin
        if (acc[n] !== model_acc[n]) begin
          $error("accumulator %0d is %h, expected %h", n, acc[n], model_acc[n]);
          errors++;
        end
      end
      checked++;
    end
  end

  // Drive one cycle of products between edges
  task automatic drive(input int valid_chance, input int clear_chance);
    @(negedge clk);
    clear = draw_below(100) < clear_chance;
    for (int l = 0; l < LANES; l++) begin
      products_valid[l] = draw_below(100) < valid_chance;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int n = 0; n < ACCUMULATORS; n++) begin
        if (products_valid[l] || products_valid == '0) begin
          products[l][n] = draw_product(n);
        end else begin
          products[l][n] = '0;
        end
      end
    end
  endtask

  // Load accumulators in the gap between edges
  // Reaching the top of 48 bits from real sums takes far too many cycles, so
  // the test writes start values straight into the registers.
  task automatic preload(input logic [47:0] value [ACCUMULATORS]);
    @(negedge clk);
    for (int n = 0; n < ACCUMULATORS; n++) begin
      dut.acc[n] = value[n];
      model_acc[n] = value[n];
    end
  endtask

  function automatic logic [47:0] draw_boundary();
    logic [47:0] value;
    case (draw_below(5))
      0: value = 48'h7fff_ffff_ffff - 48'(draw_below(1 << 20));
      1: value = 48'h8000_0000_0000 + 48'(draw_below(1 << 20));
      2: value = {24'(draw()), 24'hff_ffff - 24'(draw_below(1 << 20))};
      3: value = {24'(draw()), 24'(draw_below(1 << 20))};
      default: value = 48'hffff_ffff_ffff - 48'(draw_below(1 << 20));
    endcase
    return value;
  endfunction

  logic [47:0] start_values [ACCUMULATORS];

  initial begin
    if (!$value$plusargs("seed=%d", random_state)) begin
      random_state = 64'd1;
    end
    random_state = random_state * 64'h9e37_79b9_7f4a_7c15 + 64'd1;
    $display("accum_tb: %0d lanes, seed state %0h", LANES, random_state);

    model_known = 1'b0;
    rst = 1'b1;
    clear = 1'b0;
    products_valid = '0;
    products = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Clear from the unknown state after reset
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    for (int n = 0; n < ACCUMULATORS; n++) begin
      model_acc[n] = '0;
    end
    model_known = 1'b1;

    $display("accum_tb: random sums with clear and hold");
    repeat (RANDOM_CYCLES) drive(70, 2);

    $display("accum_tb: long passes with idle cycles");
    for (int pass = 0; pass < 4; pass++) begin
      drive(0, 100);
      repeat (5000) drive(95, 0);
      repeat (draw_below(10)) drive(0, 0);
    end

    $display("accum_tb: carries across bit 24 and the wrap at 48 bits");
    for (int round = 0; round < 400; round++) begin
      for (int n = 0; n < ACCUMULATORS; n++) begin
        start_values[n] = draw_boundary();
      end
      preload(start_values);
      repeat (20) drive(90, 0);
    end

    $display("accum_tb: sums held while no lane is valid");
    repeat (2000) drive(10, 0);

    @(negedge clk);
    $display("accum_tb: %0d cycles compared, %0d errors", checked, errors);
    if (errors != 0) begin
      $fatal(1, "accum_tb: FAIL");
    end
    $display("accum_tb: PASS");
    $finish;
  end

endmodule
