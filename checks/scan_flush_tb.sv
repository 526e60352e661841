// Scan chain flush bench
`timescale 1ns / 1ps

module scan_flush_tb;
  import scan_chains_pkg::*;

  // Clock half periods
  localparam realtime CLK_HALF = 0.3545ns;
  localparam realtime PCLK_HALF = 5ns;

  // Pattern layout
  localparam int MARGIN = 32;
  localparam int WALKING_BIT = 8;
  localparam int PROGRESS_CYCLES = 1000;
  localparam int DETAIL_LIMIT = 4;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] res_tdata;
  logic [31:0] apb_prdata;
  logic        pix_tready;
  logic        res_tvalid;
  logic        res_tlast;
  logic        res_tuser;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;

  int mismatches [CHAINS];
  int compared [CHAINS];

  tateyama_emu dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pix_tdata  (64'd0),
    .pix_tvalid (1'b0),
    .pix_tready (pix_tready),
    .pix_tlast  (1'b0),
    .pix_tuser  (1'b0),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (1'b1),
    .res_tlast  (res_tlast),
    .res_tuser  (res_tuser),
    .pclk       (pclk),
    .presetn    (1'b1),
    .apb_paddr  (12'd0),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq        (irq),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Bits shifted into a chain, a walking one and then 0011
  function automatic int pattern_bits(input int length);
    return 2 * (length + MARGIN);
  endfunction

  function automatic logic pattern_bit(input int length, input int position);
    if (position < length + MARGIN) begin
      return logic'(position == WALKING_BIT);
    end
    return logic'(((position - length - MARGIN) % 4) >= 2);
  endfunction

  // Shift every traced chain of one clock and compare its output
  // The bit that enters before edge t leaves after edge t + length - 1,
  // inverted when the chain inverts.
  task automatic shift_domain(input bit on_pclk);
    int cycles = 0;
    string clock_name = on_pclk ? "pclk" : "clk";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > 0 && CHAIN_ON_PCLK[chain] == on_pclk) begin
        cycles = (cycles > pattern_bits(CHAIN_LENGTH[chain]) + CHAIN_LENGTH[chain] - 1)
               ? cycles : pattern_bits(CHAIN_LENGTH[chain]) + CHAIN_LENGTH[chain] - 1;
      end
    end
    $display("scan: shifting %0d cycles on %s", cycles, clock_name);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive each chain's next bit while the clock is low
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_LENGTH[chain] > 0 && CHAIN_ON_PCLK[chain] == on_pclk) begin
          scan_in[chain] = (cycle < pattern_bits(CHAIN_LENGTH[chain]))
                         ? pattern_bit(CHAIN_LENGTH[chain], cycle) : 1'b0;
        end
      end

      // Pulse the clock
      if (on_pclk) begin
        #(PCLK_HALF) pclk = 1'b1;
        #(PCLK_HALF) pclk = 1'b0;
      end else begin
        #(CLK_HALF) clk = 1'b1;
        #(CLK_HALF) clk = 1'b0;
      end

      // Compare each chain's output bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        if (CHAIN_LENGTH[chain] == 0 || CHAIN_ON_PCLK[chain] != on_pclk) continue;
        position = cycle - CHAIN_LENGTH[chain] + 1;
        if (position < 0 || position >= pattern_bits(CHAIN_LENGTH[chain])) continue;
        expected = pattern_bit(CHAIN_LENGTH[chain], position) ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= DETAIL_LIMIT) begin
            $display("scan: chain %0d bit %0d expected %b got %b", chain, position, expected, scan_out[chain]);
          end
        end
      end

      if (cycle % PROGRESS_CYCLES == PROGRESS_CYCLES - 1) begin
        $display("scan: %s cycle %0d of %0d", clock_name, cycle + 1, cycles);
      end
    end
  endtask

  // Run both clocks' chains side by side and report each chain
  initial begin
    int failed;
    failed = 0;
    $display("scan: %0d chains", CHAINS);
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("scan: chain %0d SKIPPED, no traced order", chain);
      end else if (mismatches[chain] != 0 || compared[chain] != pattern_bits(CHAIN_LENGTH[chain])) begin
        $display("scan: chain %0d FAIL, %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]);
        failed++;
      end else begin
        $display("scan: chain %0d PASS, %0d bits through %0d flops", chain, compared[chain], CHAIN_LENGTH[chain]);
      end
    end
    $display("scan: SIMULATION %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
