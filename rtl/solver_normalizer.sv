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
  output logic signed [31:0] out_value,
  output logic               settled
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

  logic               valid_1_next;
  logic        [4:0]  index_1_next;
  logic               diagonal_1_next;
  logic signed [47:0] shifted_1_next;
  logic               round_up_1_next;
  logic               valid_2_next;
  logic        [4:0]  index_2_next;
  logic               diagonal_2_next;
  logic signed [31:0] narrowed_2_next;
  logic               out_valid_next;
  logic        [4:0]  out_index_next;
  logic signed [31:0] out_value_next;

  // Round up past a half, or at a half to even
  assign shifted = in_value >>> shift;
  assign half_mask = 48'(1) << shift >> 1;
  assign below_mask = ~({48{1'b1}} << shift) >> 1;
  assign half_bit = |(in_value & half_mask);
  assign sticky = |(in_value & below_mask);
  assign round_up = half_bit & (sticky | shifted[0]);

  assign shifted_1_next = shifted;
  assign round_up_1_next = round_up;
  assign index_1_next = in_index;
  assign diagonal_1_next = in_diagonal;

  // Round and saturate to 32 bits
  assign rounded = shifted_1 + 48'(round_up_1);

  always_comb begin
    if (rounded > 48'(LARGEST)) begin
      narrowed_2_next = LARGEST;
    end else if (rounded < 48'(SMALLEST)) begin
      narrowed_2_next = SMALLEST;
    end else begin
      narrowed_2_next = rounded[31:0];
    end
  end

  assign index_2_next = index_1;
  assign diagonal_2_next = diagonal_1;

  // Add damping to the diagonal
  assign damped = 33'(narrowed_2) + 33'(damping);

  always_comb begin
    if (!diagonal_2) begin
      out_value_next = narrowed_2;
    end else if (damped > 33'(LARGEST)) begin
      out_value_next = LARGEST;
    end else begin
      out_value_next = damped[31:0];
    end
  end

  assign out_index_next = index_2;

  // Track valid entries
  always_comb begin
    if (rst) begin
      valid_1_next = 1'b0;
      valid_2_next = 1'b0;
      out_valid_next = 1'b0;
    end else begin
      valid_1_next = in_valid;
      valid_2_next = valid_1;
      out_valid_next = valid_2;
    end
  end

  // Advance the three stages
  always_ff @(posedge clk) begin
    shifted_1 <= shifted_1_next;
    round_up_1 <= round_up_1_next;
    index_1 <= index_1_next;
    diagonal_1 <= diagonal_1_next;
    narrowed_2 <= narrowed_2_next;
    index_2 <= index_2_next;
    diagonal_2 <= diagonal_2_next;
    out_value <= out_value_next;
    out_index <= out_index_next;
    valid_1 <= valid_1_next;
    valid_2 <= valid_2_next;
    out_valid <= out_valid_next;
  end

  // Report whether every register would keep its value
  assign settled = {shifted_1_next, round_up_1_next, index_1_next, diagonal_1_next, narrowed_2_next, index_2_next,
                    diagonal_2_next, out_value_next, out_index_next, valid_1_next, valid_2_next, out_valid_next}
                === {shifted_1, round_up_1, index_1, diagonal_1, narrowed_2, index_2,
                    diagonal_2, out_value, out_index, valid_1, valid_2, out_valid};

endmodule
