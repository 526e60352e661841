// Lane products
module lane_products
  import tateyama_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [5:0][9:0]   terms,
  input  logic [9:0]        residual,
  output logic              out_valid,
  output logic [26:0][19:0] products
);

  logic signed [9:0] term [TERMS];
  logic signed [9:0] gated_residual;

  // Check the stage count against the package
  initial assert (PRODUCT_STAGES == 1);

  // Zero the operands of a window that is not served
  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      term[k] = in_valid ? $signed(terms[k]) : 10'sd0;
    end
  end

  assign gated_residual = in_valid ? $signed(residual) : 10'sd0;

  // Multiply the term pairs and the terms by the residual
  // Pair (i, j) with i <= j goes to place i * 6 - i * (i - 1) / 2 + j - i,
  // the row-by-row order of the upper triangle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TERMS; i++) begin
      for (int j = i; j < TERMS; j++) begin
        products[i * TERMS - i * (i - 1) / 2 + j - i] <= term[i] * term[j];
      end
      products[MATRIX_TERMS + i] <= term[i] * gated_residual;
    end
  end

  // Register the valid bit
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
