// Accumulator narrowing and damping
module solver_normalizer (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic        [4:0]  in_index,
  input  logic               in_diagonal,
  input  logic signed [47:0] in_value,
  input  logic        [4:0]  shift,
  input  logic        [30:0] damping,
  output logic               out_valid,
  output logic        [4:0]  out_index,
  output logic signed [31:0] out_value
);

  localparam logic signed [31:0] LARGEST = 32'sh7fff_ffff;
  localparam logic signed [31:0] SMALLEST = 32'sh8000_0000;

  logic signed [47:0] shifted;
  logic        [47:0] half_mask;
  logic        [47:0] below_mask;
  logic               half_bit;
  logic               sticky;
  logic               round_up;
  logic               valid_1;
  logic        [4:0]  index_1;
  logic               diagonal_1;
  logic signed [47:0] shifted_1;
  logic               round_up_1;
  logic signed [47:0] rounded;
  logic               valid_2;
  logic        [4:0]  index_2;
  logic               diagonal_2;
  logic signed [31:0] narrowed_2;
  logic signed [32:0] damped;

  // Round up past a half, or at a half to even
  assign shifted = in_value >>> shift;
  assign half_mask = 48'(1) << shift >> 1;
  assign below_mask = ~({48{1'b1}} << shift) >> 1;
  assign half_bit = |(in_value & half_mask);
  assign sticky = |(in_value & below_mask);
  assign round_up = half_bit & (sticky | shifted[0]);

  always_ff @(posedge clk) begin
    shifted_1 <= shifted;
    round_up_1 <= round_up;
    index_1 <= in_index;
    diagonal_1 <= in_diagonal;
  end

  // Round and saturate to 32 bits
  assign rounded = shifted_1 + 48'(round_up_1);

  always_ff @(posedge clk) begin
    if (rounded > 48'(LARGEST)) begin
      narrowed_2 <= LARGEST;
    end else if (rounded < 48'(SMALLEST)) begin
      narrowed_2 <= SMALLEST;
    end else begin
      narrowed_2 <= rounded[31:0];
    end
    index_2 <= index_1;
    diagonal_2 <= diagonal_1;
  end

  // Add damping to the diagonal
  assign damped = 33'(narrowed_2) + 33'(damping);

  always_ff @(posedge clk) begin
    if (!diagonal_2) begin
      out_value <= narrowed_2;
    end else if (damped > 33'(LARGEST)) begin
      out_value <= LARGEST;
    end else begin
      out_value <= damped[31:0];
    end
    out_index <= index_2;
  end

  // Track valid entries
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      out_valid <= valid_2;
    end
  end

endmodule
