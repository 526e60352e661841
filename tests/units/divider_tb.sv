// Solver divider unit test
module divider_tb;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               start = 1'b0;
  logic signed [31:0] dividend = '0;
  logic        [30:0] divisor = '0;
  logic               ready;
  logic               done;
  logic signed [31:0] quotient;

  solver_divider dut (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .dividend (dividend),
    .divisor  (divisor),
    .ready    (ready),
    .done     (done),
    .quotient (quotient)
  );

  always #1 clk = ~clk;

  int errors = 0;
  int divisions = 0;
  int saturated = 0;

  // Run one division from the falling edge and compare its quotient
  task automatic check_division(input logic [31:0] a, input logic [31:0] d, input logic [31:0] expected);
    int cycles;
    @(negedge clk);
    dividend = a;
    divisor = d[30:0];
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!done && cycles < 40) begin
      @(negedge clk);
      cycles++;
    end
    divisions++;
    if (expected == 32'h7fff_ffff || expected == 32'h8000_0000) begin
      saturated++;
    end
    if (!done || quotient !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("divider_tb: %h / %h gives %h after %0d cycles, expected %h", a, d, quotient, cycles, expected);
      end
    end
  endtask

  initial begin
    string path;
    string line;
    int file;
    logic [31:0] a;
    logic [31:0] d;
    logic [31:0] expected;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "divider_tb: no +vectors file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "divider_tb: cannot read %s", path);
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Run every line of the vector file
    $display("divider_tb: divisions from %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "%h %h %h", a, d, expected) != 3) begin
        $fatal(1, "divider_tb: cannot parse line '%s'", line);
      end
      check_division(a, d, expected);
    end
    $fclose(file);

    $display("divider_tb: %0d divisions, %0d saturated, %0d errors", divisions, saturated, errors);
    if (divisions == 0 || errors != 0) begin
      $fatal(1, "divider_tb: FAIL");
    end
    $display("divider_tb: PASS");
    $finish;
  end

endmodule
