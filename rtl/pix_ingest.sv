// Pixel stream ingest and pyramid
module pix_ingest
  import tateyama_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  pix_tdata,
  input  logic         pix_tvalid,
  input  logic         pix_tlast,
  input  logic         pix_tuser,
  input  logic         accept,
  output logic         pix_tready,
  output logic         frame_start,
  output logic         frame_done,
  output logic         malformed,
  output logic         wr_valid,
  output logic [1:0]   wr_level,
  output logic [6:0]   wr_row,
  output logic [2:0]   wr_word,
  output logic [255:0] wr_data
);

  localparam logic [4:0] LAST_BEAT = 5'(BEATS_PER_LINE - 1);
  localparam logic [6:0] LAST_LINE = 7'(L0_HEIGHT - 1);
  localparam logic [6:0] L2_LAST_ROW = 7'(L0_HEIGHT / 4 - 1);
  localparam logic [2:0] L2_LAST_WORD = 3'd1;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    DRAIN
  } ingest_state_t;

  ingest_state_t state;
  ingest_state_t next_state;
  logic [4:0]    beat;
  logic [6:0]    line;
  logic [4:0]    next_beat;
  logic [6:0]    next_line;

  logic [63:0]   in_data;
  logic          in_valid;
  logic          in_last;
  logic          in_user;

  logic          keep;
  logic [4:0]    keep_beat;
  logic [6:0]    keep_line;
  logic          start;
  logic          broken;
  logic          broken_twice;
  logic          flush;
  logic          owed;
  logic          accepted;
  logic          end_next;
  logic          last_written;

  logic          r1_valid;
  logic [63:0]   r1_data;
  logic [4:0]    r1_beat;
  logic [6:0]    r1_line;
  logic [2:0][63:0] l0_assembly;

  logic          r2_valid;
  logic [3:0][8:0] r2_pair;
  logic [4:0]    r2_beat;
  logic [6:0]    r2_line;
  logic [BEATS_PER_LINE-1:0][3:0][8:0] l1_line_delay;

  logic          r3_valid;
  logic [3:0][9:0] r3_sum;
  logic [4:0]    r3_beat;
  logic [5:0]    r3_row;

  logic          r4_valid;
  logic [3:0][7:0] r4_pixel;
  logic [4:0]    r4_beat;
  logic [5:0]    r4_row;
  logic [6:0][31:0] l1_assembly;

  logic          r5_valid;
  logic [1:0][8:0] r5_pair;
  logic [4:0]    r5_beat;
  logic [5:0]    r5_row;
  logic [BEATS_PER_LINE-1:0][1:0][8:0] l2_line_delay;

  logic          r6_valid;
  logic [1:0][9:0] r6_sum;
  logic [4:0]    r6_beat;
  logic [4:0]    r6_row;

  logic          r7_valid;
  logic [1:0][7:0] r7_pixel;
  logic [4:0]    r7_beat;
  logic [4:0]    r7_row;
  logic [14:0][15:0] l2_assembly;

  logic          l0_ready;
  logic          l1_ready;
  logic          l2_ready;
  logic [255:0]  l1_word;
  logic [255:0]  l2_word;
  logic          l1_pending;
  logic [255:0]  l1_data;
  logic [5:0]    l1_row;
  logic [1:0]    l1_index;
  logic          l2_pending;
  logic [255:0]  l2_data;
  logic [4:0]    l2_row;
  logic          l2_index;
  logic          take_l0;
  logic          take_l1;
  logic          take_l2;

  // Register the stream inputs
  assign accepted = pix_tvalid & pix_tready;

  always_ff @(posedge clk) begin
    in_data <= pix_tdata;
    in_last <= pix_tlast;
    in_user <= pix_tuser;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accepted;
    end
  end

  // Check each beat against the frame position
  always_comb begin
    next_state = state;
    next_beat = beat;
    next_line = line;
    keep = 1'b0;
    keep_beat = beat;
    keep_line = line;
    start = 1'b0;
    broken = 1'b0;
    broken_twice = 1'b0;

    if (in_valid && in_user) begin
      broken = state == FRAME;
      next_state = IDLE;
      if (in_last) begin
        broken_twice = state == FRAME;
        broken = 1'b1;
      end else begin
        start = 1'b1;
        keep = 1'b1;
        keep_beat = '0;
        keep_line = '0;
        next_beat = 5'd1;
        next_line = '0;
        next_state = FRAME;
      end
    end else if (in_valid && state == FRAME) begin
      if (in_last != (beat == LAST_BEAT)) begin
        broken = 1'b1;
        next_state = IDLE;
      end else begin
        keep = 1'b1;
        next_beat = beat + 5'd1;
        if (beat == LAST_BEAT) begin
          next_beat = '0;
          next_line = line + 7'd1;
        end
        if (beat == LAST_BEAT && line == LAST_LINE) begin
          next_state = DRAIN;
        end
      end
    end else if (state == DRAIN && last_written) begin
      next_state = IDLE;
    end
  end

  // Drop the frame in flight when it breaks
  assign flush = broken & (state == FRAME);

  // Close the port after the last beat
  assign end_next = (next_state == FRAME) & (next_beat == LAST_BEAT) & (next_line == LAST_LINE);

  always_ff @(posedge clk) begin
    beat <= next_beat;
    line <= next_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pix_tready <= 1'b0;
      frame_start <= 1'b0;
      malformed <= 1'b0;
      owed <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      state <= next_state;
      case (next_state)
        IDLE:    pix_tready <= accept | (accepted & pix_tuser);
        FRAME:   pix_tready <= !(accepted & end_next);
        default: pix_tready <= 1'b0;
      endcase
      frame_start <= start;
      malformed <= broken | owed;
      owed <= (broken & broken_twice) | (owed & broken);
      frame_done <= state == DRAIN && last_written;
    end
  end

  // Stage 1: kept beats with their position
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    r1_data <= in_data;
    r1_beat <= keep_beat;
    r1_line <= keep_line;
  end

  // Assemble L0 words from four beats
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (r1_valid && r1_beat[1:0] == 2'(k)) begin
        l0_assembly[k] <= r1_data;
      end
    end
  end

  assign l0_ready = r1_valid & (r1_beat[1:0] == 2'd3);

  // Stage 2: horizontal pair sums for L1
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid & !flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      r2_pair[i] <= {1'b0, r1_data[16*i +: 8]} + {1'b0, r1_data[16*i+8 +: 8]};
    end
    r2_beat <= r1_beat;
    r2_line <= r1_line;
  end

  // Hold the even line's pair sums for one line
  always_ff @(posedge clk) begin
    if (r2_valid) begin
      l1_line_delay <= {l1_line_delay[BEATS_PER_LINE-2:0], r2_pair};
    end
  end

  // Stage 3: vertical sums on odd lines
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid & r2_line[0] & !flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      r3_sum[i] <= {1'b0, l1_line_delay[BEATS_PER_LINE-1][i]} + {1'b0, r2_pair[i]};
    end
    r3_beat <= r2_beat;
    r3_row <= r2_line[6:1];
  end

  // Stage 4: round to nearest even, four L1 pixels
  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid & !flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      r4_pixel[i] <= r3_sum[i][9:2] + {7'd0, r3_sum[i][1] & (r3_sum[i][0] | r3_sum[i][2])};
    end
    r4_beat <= r3_beat;
    r4_row <= r3_row;
  end

  // Assemble L1 words from eight beats
  always_ff @(posedge clk) begin
    for (int k = 0; k < 7; k++) begin
      if (r4_valid && r4_beat[2:0] == 3'(k)) begin
        l1_assembly[k] <= r4_pixel;
      end
    end
  end

  assign l1_ready = r4_valid & ((r4_beat[2:0] == 3'd7) | (r4_beat == LAST_BEAT));

  // Keep the upper half of the last L1 word zero
  always_comb begin
    if (r4_beat == LAST_BEAT) begin
      l1_word = {128'd0, r4_pixel, l1_assembly[2:0]};
    end else begin
      l1_word = {r4_pixel, l1_assembly};
    end
  end

  // Stage 5: horizontal pair sums for L2
  always_ff @(posedge clk) begin
    if (rst) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid & !flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      r5_pair[j] <= {1'b0, r4_pixel[2*j]} + {1'b0, r4_pixel[2*j+1]};
    end
    r5_beat <= r4_beat;
    r5_row <= r4_row;
  end

  // Hold the even L1 row's pair sums for one row
  always_ff @(posedge clk) begin
    if (r5_valid) begin
      l2_line_delay <= {l2_line_delay[BEATS_PER_LINE-2:0], r5_pair};
    end
  end

  // Stage 6: vertical sums on odd L1 rows
  always_ff @(posedge clk) begin
    if (rst) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid & r5_row[0] & !flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      r6_sum[j] <= {1'b0, l2_line_delay[BEATS_PER_LINE-1][j]} + {1'b0, r5_pair[j]};
    end
    r6_beat <= r5_beat;
    r6_row <= r5_row[5:1];
  end

  // Stage 7: round to nearest even, two L2 pixels
  always_ff @(posedge clk) begin
    if (rst) begin
      r7_valid <= 1'b0;
    end else begin
      r7_valid <= r6_valid & !flush;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      r7_pixel[j] <= r6_sum[j][9:2] + {7'd0, r6_sum[j][1] & (r6_sum[j][0] | r6_sum[j][2])};
    end
    r7_beat <= r6_beat;
    r7_row <= r6_row;
  end

  // Assemble L2 words from sixteen beats
  always_ff @(posedge clk) begin
    for (int k = 0; k < 15; k++) begin
      if (r7_valid && r7_beat[3:0] == 4'(k)) begin
        l2_assembly[k] <= r7_pixel;
      end
    end
  end

  assign l2_ready = r7_valid & ((r7_beat[3:0] == 4'd15) | (r7_beat == LAST_BEAT));

  // Keep all but the first quarter of the last L2 word zero
  always_comb begin
    if (r7_beat == LAST_BEAT) begin
      l2_word = {192'd0, r7_pixel, l2_assembly[2:0]};
    end else begin
      l2_word = {r7_pixel, l2_assembly};
    end
  end

  // Hold finished L1 and L2 words until the write port is free
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_pending <= 1'b0;
      l2_pending <= 1'b0;
    end else if (flush) begin
      l1_pending <= 1'b0;
      l2_pending <= 1'b0;
    end else begin
      l1_pending <= l1_ready | (l1_pending & !take_l1);
      l2_pending <= l2_ready | (l2_pending & !take_l2);
    end
  end

  always_ff @(posedge clk) begin
    if (l1_ready) begin
      l1_data <= l1_word;
      l1_row <= r4_row;
      l1_index <= r4_beat[4:3];
    end
    if (l2_ready) begin
      l2_data <= l2_word;
      l2_row <= r7_row;
      l2_index <= r7_beat[4];
    end
  end

  // Pick one write a cycle, L0 first
  assign take_l0 = l0_ready;
  assign take_l1 = l1_pending & !l0_ready;
  assign take_l2 = l2_pending & !l0_ready & !l1_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= (take_l0 | take_l1 | take_l2) & !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (take_l0) begin
      wr_level <= 2'd0;
      wr_row <= r1_line;
      wr_word <= r1_beat[4:2];
      wr_data <= {r1_data, l0_assembly};
    end else if (take_l1) begin
      wr_level <= 2'd1;
      wr_row <= {1'b0, l1_row};
      wr_word <= {1'b0, l1_index};
      wr_data <= l1_data;
    end else if (take_l2) begin
      wr_level <= 2'd2;
      wr_row <= {2'd0, l2_row};
      wr_word <= {2'd0, l2_index};
      wr_data <= l2_data;
    end
  end

  // Finish the frame with its last L2 word
  assign last_written = wr_valid & (wr_level == 2'd2) & (wr_row == L2_LAST_ROW) & (wr_word == L2_LAST_WORD);

  // A finished word must not meet a full holding register
  a_l1_hold: assert property (@(posedge clk) disable iff (rst) !(l1_ready && l1_pending && !take_l1));
  a_l2_hold: assert property (@(posedge clk) disable iff (rst) !(l2_ready && l2_pending && !take_l2));
  a_owed: assert property (@(posedge clk) disable iff (rst) !(owed && broken_twice));

endmodule
