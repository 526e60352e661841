// Solver multiplier with rounding at bit 24
module solver_multiplier (
  input  logic               clk,
  input  logic signed [31:0] multiplicand,
  input  logic signed [31:0] multiplier,
  output logic signed [39:0] product_high,
  output logic               round_up,
  output logic               settled
);

  logic signed [16:0] half [2];
  logic signed [4:0]  nibble [8];
  logic signed [21:0] piece [2][8];
  logic signed [33:0] part [2][2];
  logic signed [63:0] product;

  logic signed [21:0] piece_next [2][8];
  logic signed [33:0] part_next [2][2];
  logic signed [39:0] product_high_next;
  logic               round_up_next;

  // Split the operands into signed pieces
  // The upper half and the top nibble keep the sign, the lower ones get a
  // zero above them.
  assign half[0] = {1'b0, multiplicand[15:0]};
  assign half[1] = {multiplicand[31], multiplicand[31:16]};

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      nibble[k] = {1'b0, multiplier[4 * k +: 4]};
    end
    nibble[7] = {multiplier[31], multiplier[31:28]};
  end

  // Form sixteen half by nibble products
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 8; k++) begin
        piece_next[h][k] = half[h] * nibble[k];
      end
    end
  end

  // Join them into four half by half products
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int q = 0; q < 2; q++) begin
        part_next[h][q] = (34'(piece[h][4 * q + 3]) <<< 12) + (34'(piece[h][4 * q + 2]) <<< 8) + (34'(piece[h][4 * q + 1]) <<< 4) + 34'(piece[h][4 * q]);
      end
    end
  end

  // Sum the half by half products
  assign product = (64'(part[1][1]) <<< 32) + (64'(part[1][0]) <<< 16) + (64'(part[0][1]) <<< 16) + 64'(part[0][0]);

  // Round off the product
  // The increment of round to nearest even is left to the carry-in of the
  // accumulator, which saves an adder and a stage here.
  assign product_high_next = product[63:24];
  assign round_up_next = product[23] & (product[24] | (|product[22:0]));

  // Advance the three stages
  always_ff @(posedge clk) begin
    piece <= piece_next;
    part <= part_next;
    product_high <= product_high_next;
    round_up <= round_up_next;
  end

  // Report whether every register would keep its value
  always_comb begin
    settled = {product_high_next, round_up_next} === {product_high, round_up};
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 8; k++) begin
        settled &= piece_next[h][k] === piece[h][k];
      end
      for (int q = 0; q < 2; q++) begin
        settled &= part_next[h][q] === part[h][q];
      end
    end
  end

endmodule
