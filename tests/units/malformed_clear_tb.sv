// Malformed count cleared by a bus reset
module malformed_clear_tb;
  import tateyama_pkg::*;

  logic        pclk = 1'b0;
  logic        clk = 1'b0;
  logic        prst = 1'b1;
  logic        preset_sync_n = 1'b0;
  logic        rst = 1'b1;
  logic        rst_sync_n = 1'b0;
  logic        malformed = 1'b0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  config_t     core_config;
  logic        config_valid;
  string       mode;

  always #5 pclk = !pclk;
  always #0.3545 clk = !clk;

  apb_regs dut (
    .pclk         (pclk),
    .prst         (prst),
    .preset_sync_n(preset_sync_n),
    .apb_paddr    (12'h0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'h0),
    .apb_prdata   (prdata),
    .apb_pready   (pready),
    .apb_pslverr  (pslverr),
    .irq          (irq),
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .rst_sync_n   (rst_sync_n),
    .record       ('0),
    .record_valid (1'b0),
    .malformed    (malformed),
    .core_config  (core_config),
    .config_valid (config_valid)
  );

  // Pulse malformed for one core cycle
  task automatic pulse();
    @(negedge clk) malformed = 1'b1;
    @(negedge clk) malformed = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("reset=%s", mode)) mode = "bus";
    $display("unit: clear the pending count with the %s reset", mode);

    // Release both resets
    repeat (4) @(posedge pclk);
    preset_sync_n = 1'b1;
    rst_sync_n = 1'b1;
    @(posedge pclk) prst = 1'b0;
    @(posedge clk) rst = 1'b0;
    repeat (20) @(posedge pclk);

    // Leave three events pending behind a transfer
    pulse();
    repeat (4) @(negedge clk);
    if (!dut.malformed_busy) $fatal(1, "unit: event crossing not busy after the first event");
    repeat (3) pulse();
    repeat (2) @(negedge clk);
    $display("unit: pending %0d, crossing busy %0b", dut.malformed_pending, dut.malformed_busy);
    if (dut.malformed_pending != 16'd3) $fatal(1, "unit: pending count is not 3");

    // Reset one side while the count waits
    if (mode == "core") begin
      @(negedge clk) rst = 1'b1;
    end else begin
      @(negedge pclk);
      preset_sync_n = 1'b0;
      prst = 1'b1;
    end
    repeat (20) @(negedge clk);
    $display("unit: pending %0d after the reset", dut.malformed_pending);
    if (dut.malformed_pending != 16'd0) $fatal(1, "unit: pending count not cleared");
    $display("UNIT PASS");
    $finish;
  end
endmodule
