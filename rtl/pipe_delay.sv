// Fixed delay line
module pipe_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (STAGES == 0) begin : g_wire
    assign q = d;
  end else begin : g_stages
    logic [STAGES-1:0][WIDTH-1:0] stage;

    // Shift one stage a cycle
    // Only valid bits take the reset, so data lines carry no reset logic.
    always_ff @(posedge clk) begin
      if (RESET && rst) begin
        stage <= '0;
      end else begin
        stage[0] <= d;
        for (int s = 1; s < STAGES; s++) begin
          stage[s] <= stage[s-1];
        end
      end
    end

    assign q = stage[STAGES-1];
  end

endmodule
