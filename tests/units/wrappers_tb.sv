// Wrapper unit bench
`timescale 1ps/1ps

module wrappers_tb;

  logic         clk = 1'b0;
  logic         scan_en;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [255:0] wdata;
  logic [255:0] rdata;
  logic         enable;
  logic         gated_clk;
  logic [3:0]   sync_in;
  logic [3:0]   sync_out;
  logic         rst_n_in;
  logic         rst_n_out;
  logic [255:0] model [256];
  int           errors = 0;
  int           gated_edges = 0;

  // clk at the 1.5 GHz grade's period
  localparam int CLK_PERIOD = 667;
  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  sram_256x256 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (ce),
    .we     (we),
    .addr   (addr),
    .wdata  (wdata),
    .rdata  (rdata)
  );

  clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  sync_2ff #(
    .WIDTH(4)
  ) u_sync (
    .clk(clk),
    .d  (sync_in),
    .q  (sync_out)
  );

  reset_sync u_reset (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .rst_n_out(rst_n_out)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // Count gated edges over a number of cycles
  task automatic count_edges(input int cycles, input int expected, input string what);
    int edges_before;
    edges_before = gated_edges;
    repeat (cycles) @(posedge clk);
    #1;
    if (gated_edges - edges_before != expected) begin
      fail($sformatf("%s: %0d gated edges, expected %0d", what, gated_edges - edges_before, expected));
    end
  endtask

  initial begin
    int seed;
    logic [255:0] expected;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("wrapper bench, seed %0d", seed);
    scan_en = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    enable = 1'b0;
    sync_in = '0;
    rst_n_in = 1'b1;

    $display("step 1: clock gate enable, test enable and a late enable change");
    @(negedge clk);
    count_edges(8, 0, "gate closed");
    @(negedge clk);
    enable = 1'b1;
    count_edges(8, 8, "gate open");
    @(negedge clk);
    enable = 1'b0;
    scan_en = 1'b1;
    count_edges(8, 8, "test enable");
    @(negedge clk);
    scan_en = 1'b0;
    @(posedge clk);
    #100;
    enable = 1'b1;
    #100;
    if (gated_clk !== 1'b0) begin
      fail("an enable raised while the clock is high reached the gated clock");
    end
    @(negedge clk);
    enable = 1'b0;

    $display("step 2: SRAM writes and reads through the gated clock");
    for (int i = 0; i < 256; i++) begin
      model[i] = {8{$urandom}};
      @(negedge clk);
      ce = 1'b1;
      we = 1'b1;
      addr = 8'(i);
      wdata = model[i];
    end
    @(negedge clk);
    we = 1'b0;
    for (int i = 0; i < 300; i++) begin
      addr = 8'($urandom);
      expected = model[addr];
      if ($urandom_range(0, 3) == 0) begin
        we = 1'b1;
        wdata = {8{$urandom}};
        model[addr] = wdata;
      end
      @(negedge clk);
      if (rdata !== expected) begin
        fail($sformatf("read of %0d: got %h", addr, rdata));
      end
      we = 1'b0;
    end
    ce = 1'b0;
    expected = rdata;
    we = 1'b1;
    wdata = ~model[5];
    addr = 8'd5;
    repeat (4) @(negedge clk);
    we = 1'b0;
    if (rdata !== expected) begin
      fail("the macro saw an edge with ce low");
    end
    ce = 1'b1;
    @(negedge clk);
    if (rdata !== model[5]) begin
      fail("a write with ce low reached the macro");
    end

    $display("step 3: two-flop synchronizer latency");
    @(negedge clk);
    sync_in = 4'hA;
    @(posedge clk);
    #1;
    if (sync_out === 4'hA) begin
      fail("synchronizer passed data in one edge");
    end
    @(posedge clk);
    #1;
    if (sync_out !== 4'hA) begin
      fail("synchronizer did not pass data in two edges");
    end

    $display("step 4: reset synchronizer asserts at once and releases on the second edge");
    @(negedge clk);
    #100;
    rst_n_in = 1'b0;
    #1;
    if (rst_n_out !== 1'b0) begin
      fail("reset output did not fall at once");
    end
    repeat (3) @(posedge clk);
    #100;
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0) begin
      fail("reset released on the first edge");
    end
    @(posedge clk);
    #1;
    if (rst_n_out !== 1'b1) begin
      fail("reset not released on the second edge");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL wrappers_tb: %0d errors", errors);
    end
    $display("PASS wrappers_tb");
    $finish;
  end

endmodule
