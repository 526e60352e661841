// Port trace logger for the result CRC comparison

module crc_port_trace (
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
  input logic        irq,
  input logic [15:0] scan_out,
  input logic [11:0] apb_paddr,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic        crc_enable
);

  localparam int WIDTH = 135;

  int           trace;
  longint       clk_cycles = 0;
  longint       pclk_cycles = 0;
  string        path;
  logic [WIDTH-1:0] current;
  logic [WIDTH-1:0] newest = '0;
  logic [WIDTH-1:0] settled = '0;
  time          newest_time = 0;

  initial begin
    trace = 0;
    if ($value$plusargs("port_trace=%s", path)) trace = $fopen(path, "w");
  end

  assign current = {pix_tready, res_tvalid, res_tdata, res_tlast, res_tuser, scan_out, apb_prdata, apb_pready,
                    apb_pslverr, irq, apb_psel, apb_penable, apb_pwrite, apb_paddr, crc_enable};

  // Keep the values of the time step before the current one
  // The bench changes the APB inputs on a falling pclk edge, which can fall
  // on a rising clk edge. A line then takes the values from before that
  // time step, so that its inputs and combinational outputs stay consistent
  // whatever order the simulator runs the processes of the step in.
  always @(current) begin
    if ($time != newest_time) begin
      settled = newest;
      newest_time = $time;
    end
    newest = current;
  end

  // Write every output, the transfer in progress and INT_ENABLE bit 3
  function automatic void write_line(input string clock, input longint count);
    logic [WIDTH-1:0] line;
    line = newest_time == $time ? settled : newest;
    $fwrite(trace, "%s %0d %b %b %h %b %b %h %h %b %b %b %b %b %b %h %b\n", clock, count,
            line[134], line[133], line[132:69], line[68], line[67], line[66:51], line[50:19], line[18], line[17],
            line[16], line[15], line[14], line[13], line[12:1], line[0]);
  endfunction

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (trace != 0) write_line("c", clk_cycles);
  end

  always @(posedge pclk) begin
    pclk_cycles <= pclk_cycles + 1;
    if (trace != 0) write_line("p", pclk_cycles);
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule
