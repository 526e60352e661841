// Four-state reset bench
`timescale 1ns / 1ps

module reset_check_tb;

  // Clock half periods
  localparam realtime CLK_HALF = 0.3545ns;
  localparam realtime PCLK_HALF = 5ns;

  // Both resets low for their shortest legal time, 16 clk and 4 pclk cycles
  localparam realtime RESET_LOW = 40ns;
  localparam int WATCH_PCLK_CYCLES = 32;

  localparam int CONTROLS = 8;
  localparam string CONTROL_NAMES [CONTROLS] = '{"pix_tready", "res_tvalid", "res_tlast", "res_tuser",
                                                 "apb_pready", "apb_pslverr", "irq", "scan_out"};

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic [63:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tuser;
  logic        res_tready;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic        scan_en;
  logic [15:0] scan_in;

  logic        pix_tready;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tuser;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;

  logic        watching = 1'b0;
  realtime     first_unknown [CONTROLS];
  bit          seen_unknown [CONTROLS];
  int          samples = 0;
  int          unknown_data_samples = 0;

  tateyama_emu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser),
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks from time zero
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF) pclk = !pclk;
  end

  // Gather the control outputs, one bit each
  function automatic logic [CONTROLS-1:0] controls();
    return {^scan_out, irq, apb_pslverr, apb_pready, res_tuser, res_tlast, res_tvalid, pix_tready};
  endfunction

  // Note the first unknown value of each control output
  task automatic sample();
    logic [CONTROLS-1:0] values = controls();
    samples++;
    if ($isunknown({res_tdata, apb_prdata})) begin
      unknown_data_samples++;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(values[index]) && !seen_unknown[index]) begin
        seen_unknown[index] = 1'b1;
        first_unknown[index] = $realtime;
        $display("reset: %s unknown at %0.3f ns", CONTROL_NAMES[index], $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      sample();
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      sample();
    end
  end

  // Reset from the unknown start, then watch the outputs
  initial begin
    int failed;
    failed = 0;
    pix_tdata = '0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    res_tready = 1'b1;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("reset: both resets low for %0.1f ns", RESET_LOW / 1ns);

    #(RESET_LOW);
    rst_n = 1'b1;
    presetn = 1'b1;
    watching = 1'b1;
    $display("reset: released at %0.3f ns", $realtime);
    sample();

    repeat (WATCH_PCLK_CYCLES) @(posedge pclk);
    watching = 1'b0;
    $display("reset: watched %0d samples over %0d pclk cycles", samples, WATCH_PCLK_CYCLES);
    $display("reset: after release pix_tready %b, res_tvalid %b, apb_pready %b, irq %b",
             pix_tready, res_tvalid, apb_pready, irq);
    $display("reset: data outputs res_tdata and apb_prdata unknown in %0d of %0d samples, not judged",
             unknown_data_samples, samples);

    for (int index = 0; index < CONTROLS; index++) begin
      if (seen_unknown[index]) begin
        $display("reset: %s FAIL, unknown from %0.3f ns", CONTROL_NAMES[index], first_unknown[index]);
        failed++;
      end else begin
        $display("reset: %s PASS", CONTROL_NAMES[index]);
      end
    end
    $display("reset: SIMULATION %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
