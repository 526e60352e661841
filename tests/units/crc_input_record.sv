// Input recorder for the result CRC's trace comparison
//
// Bound to the top, it writes every input port of the design, clocks and
// resets included, at the end of each time step in which one of them
// changed: one line per step, the picoseconds since the step before and the
// 136 input bits in hex. crc_replay_tb drives a design from such a file, so
// that the base and the patched design see the same stimulus.

module crc_input_record (
  input logic        clk,
  input logic        pclk,
  input logic        rst_n,
  input logic        presetn,
  input logic [63:0] pix_tdata,
  input logic        pix_tvalid,
  input logic        pix_tlast,
  input logic        pix_tuser,
  input logic        res_tready,
  input logic [11:0] apb_paddr,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [31:0] apb_pwdata,
  input logic        scan_en,
  input logic [15:0] scan_in
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WIDTH = 136;

  int               record;
  string            path;
  logic [WIDTH-1:0] current;
  logic [WIDTH-1:0] pending;
  time              pending_time = 0;
  time              written_time = 0;
  longint           lines = 0;

  assign current = {clk, pclk, rst_n, presetn, pix_tdata, pix_tvalid, pix_tlast, pix_tuser, res_tready, apb_paddr,
                    apb_psel, apb_penable, apb_pwrite, apb_pwdata, scan_en, scan_in};

  // Write the values that a time step ended with
  function automatic void write_pending();
    $fwrite(record, "%0d %h\n", pending_time - written_time, pending);
    written_time = pending_time;
    lines++;
  endfunction

  initial begin
    record = 0;
    if ($value$plusargs("input_record=%s", path)) begin
      record = $fopen(path, "w");
      if (record == 0) $fatal(1, "crc_input_record: cannot write %s", path);
    end
    pending = current;
  end

  // A change in a later step than the pending one closes the pending step
  always @(current) begin
    if (record != 0 && $time != pending_time) begin
      write_pending();
      pending_time = $time;
    end
    pending = current;
  end

  final begin
    if (record != 0) begin
      write_pending();
      $fclose(record);
    end
  end

endmodule
