// Replay of recorded inputs, for the result CRC's trace comparison
//
// Drives the design from a file of crc_input_record (+replay=path): at each
// step the clocks change first and every other input after the clocked
// processes of that step, as the bench's drivers change them after an edge.
// The module and instance names are the bench's, so that a run from a
// random start, in builds that keep equal registers apart, gives every
// register of the design the value it had under the bench. Prints REPLAY
// DONE with the count of steps, or REPLAY FAIL.

module tateyama_emu_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [63:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic [63:0] res_tdata;
  logic        res_tvalid;
  logic        res_tready = 1'b0;
  logic        res_tlast;
  logic        res_tuser;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tateyama_emu dut (.*);

  string        path;
  int           file;
  int           fields;
  longint       delay;
  longint       steps = 0;
  logic [135:0] value;
  string        line;

  initial begin : replay
    if (!$value$plusargs("replay=%s", path)) begin
      $display("REPLAY FAIL: no +replay file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("REPLAY FAIL: cannot read %s", path);
      $finish;
    end
    while ($fgets(line, file) != 0) begin
      fields = $sscanf(line, "%d %h", delay, value);
      if (fields != 2 || line.len() < 3 || line[line.len() - 1] != "\n") begin
        $display("REPLAY FAIL: line %0d of %s is not a step", steps + 1, path);
        $finish;
      end else if (delay < 0 || (delay == 0 && steps != 0)) begin
        $display("REPLAY FAIL: step %0d has a delay of %0d ps", steps + 1, delay);
        $finish;
      end else begin
        #(delay);
        {clk, pclk} = value[135:134];
        {rst_n, presetn, pix_tdata, pix_tvalid, pix_tlast, pix_tuser, res_tready, apb_paddr, apb_psel, apb_penable,
         apb_pwrite, apb_pwdata, scan_en, scan_in} <= value[133:0];
        steps++;
      end
    end
    if (steps == 0) begin
      $display("REPLAY FAIL: %s holds no step", path);
      $finish;
    end
    $fclose(file);
    #1;
    $display("REPLAY DONE %0d steps", steps);
    $finish;
  end

endmodule
