// Clock gate duty counter

module gate_duty (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned open = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) open <= open + 1;
  end

  final begin
    $display("DUTY %m %0d of %0d cycles %0.3f%%", open, cycles, cycles == 0 ? 0.0 : 100.0 * open / cycles);
  end

endmodule

// Count every gate of the design
bind clock_gate gate_duty u_duty (
  .clk   (clk),
  .enable(enable)
);
