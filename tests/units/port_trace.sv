// Port trace logger

module port_trace (
  input logic        clk,
  input logic        pclk,
  input logic        pix_tready,
  input logic [63:0] res_tdata,
  input logic        res_tvalid,
  input logic        res_tlast,
  input logic        res_tuser,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        irq
);

  int     trace;
  longint clk_cycles = 0;
  longint pclk_cycles = 0;
  string  path;

  initial begin
    trace = 0;
    if ($value$plusargs("port_trace=%s", path)) trace = $fopen(path, "w");
  end

  // Log every clk output at each edge
  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (trace != 0) begin
      $fwrite(trace, "c %0d %b %b %h %b %b\n", clk_cycles, pix_tready, res_tvalid, res_tdata, res_tlast, res_tuser);
    end
  end

  // Log every pclk output at each edge
  always @(posedge pclk) begin
    pclk_cycles <= pclk_cycles + 1;
    if (trace != 0) begin
      $fwrite(trace, "p %0d %b %h %b %b\n", pclk_cycles, apb_pready, apb_prdata, apb_pslverr, irq);
    end
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule

bind tateyama_emu port_trace u_port_trace (.*);
