// SRAM wrapper, 256 words of 256 bits
module sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic gated_clk;

  // Clock the macro only in access cycles
  clock_gate u_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  fakeram7_256x256 u_macro (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (gated_clk),
    .ce_in  (ce)
  );

endmodule
