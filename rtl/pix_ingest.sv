// Pixel stream ingest and pyramid
module pix_ingest
  import tateyama_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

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

  logic          pyramid_enable;
  logic          pyramid_clk;
  logic [2:0]    pyramid_countdown;
  logic [2:0]    pyramid_countdown_next;

  logic          r1_valid_next;
  logic [63:0]   r1_data_next;
  logic [4:0]    r1_beat_next;
  logic [6:0]    r1_line_next;
  logic [2:0][63:0] l0_assembly_next;

  logic          r2_valid_next;
  logic [3:0][8:0] r2_pair_next;
  logic [4:0]    r2_beat_next;
  logic [6:0]    r2_line_next;
  logic [BEATS_PER_LINE-1:0][3:0][8:0] l1_line_delay_next;

  logic          r3_valid_next;
  logic [3:0][9:0] r3_sum_next;
  logic [4:0]    r3_beat_next;
  logic [5:0]    r3_row_next;

  logic          r4_valid_next;
  logic [3:0][7:0] r4_pixel_next;
  logic [4:0]    r4_beat_next;
  logic [5:0]    r4_row_next;
  logic [6:0][31:0] l1_assembly_next;

  logic          r5_valid_next;
  logic [1:0][8:0] r5_pair_next;
  logic [4:0]    r5_beat_next;
  logic [5:0]    r5_row_next;
  logic [BEATS_PER_LINE-1:0][1:0][8:0] l2_line_delay_next;

  logic          r6_valid_next;
  logic [1:0][9:0] r6_sum_next;
  logic [4:0]    r6_beat_next;
  logic [4:0]    r6_row_next;

  logic          r7_valid_next;
  logic [1:0][7:0] r7_pixel_next;
  logic [4:0]    r7_beat_next;
  logic [4:0]    r7_row_next;
  logic [14:0][15:0] l2_assembly_next;

  logic          l1_pending_next;
  logic [255:0]  l1_data_next;
  logic [5:0]    l1_row_next;
  logic [1:0]    l1_index_next;
  logic          l2_pending_next;
  logic [255:0]  l2_data_next;
  logic [4:0]    l2_row_next;
  logic          l2_index_next;

  logic          wr_valid_next;
  logic [1:0]    wr_level_next;
  logic [6:0]    wr_row_next;
  logic [2:0]    wr_word_next;
  logic [255:0]  wr_data_next;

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

  // Gate the stages behind the port
  // The countdown keeps the clock running until the last accepted beat has
  // passed the seven free-running stages, and a reset (16 cycles or more)
  // lets them settle the same way. An L1 word waits only behind L0 words,
  // whose beats keep the countdown running, so it needs no term.
  assign pyramid_enable = rst
                        | in_valid
                        | (pyramid_countdown != '0)
                        | l2_pending
                        | wr_valid;

  clock_gate u_pyramid_gate (
    .clk        (clk),
    .enable     (pyramid_enable),
    .test_enable(scan_en),
    .gated_clk  (pyramid_clk)
  );

  // Check that every stage register holds while the gate is closed
  // The case equality counts an unknown as held, since the assemblies and
  // line delays stay unknown in four-state runs until the first frame.
  a_pyramid_hold: assert property (@(posedge clk) !pyramid_enable |->
    ({pyramid_countdown_next,
      r1_valid_next, r1_data_next, r1_beat_next, r1_line_next, l0_assembly_next,
      r2_valid_next, r2_pair_next, r2_beat_next, r2_line_next, l1_line_delay_next,
      r3_valid_next, r3_sum_next, r3_beat_next, r3_row_next,
      r4_valid_next, r4_pixel_next, r4_beat_next, r4_row_next, l1_assembly_next,
      r5_valid_next, r5_pair_next, r5_beat_next, r5_row_next, l2_line_delay_next,
      r6_valid_next, r6_sum_next, r6_beat_next, r6_row_next,
      r7_valid_next, r7_pixel_next, r7_beat_next, r7_row_next, l2_assembly_next,
      l1_pending_next, l1_data_next, l1_row_next, l1_index_next,
      l2_pending_next, l2_data_next, l2_row_next, l2_index_next,
      wr_valid_next, wr_level_next, wr_row_next, wr_word_next, wr_data_next} ===
     {pyramid_countdown,
      r1_valid, r1_data, r1_beat, r1_line, l0_assembly,
      r2_valid, r2_pair, r2_beat, r2_line, l1_line_delay,
      r3_valid, r3_sum, r3_beat, r3_row,
      r4_valid, r4_pixel, r4_beat, r4_row, l1_assembly,
      r5_valid, r5_pair, r5_beat, r5_row, l2_line_delay,
      r6_valid, r6_sum, r6_beat, r6_row,
      r7_valid, r7_pixel, r7_beat, r7_row, l2_assembly,
      l1_pending, l1_data, l1_row, l1_index,
      l2_pending, l2_data, l2_row, l2_index,
      wr_valid, wr_level, wr_row, wr_word, wr_data}));

  // Restart the countdown on each accepted beat
  always_comb begin
    if (rst) begin
      pyramid_countdown_next = '0;
    end else if (in_valid) begin
      pyramid_countdown_next = SETTLE_CYCLES;
    end else if (pyramid_countdown != '0) begin
      pyramid_countdown_next = pyramid_countdown - 3'd1;
    end else begin
      pyramid_countdown_next = pyramid_countdown;
    end
  end

  always_ff @(posedge pyramid_clk) begin
    pyramid_countdown <= pyramid_countdown_next;
  end

  // Stage 1: kept beats with their position
  // Load the data on accepted beats only. in_data follows the port in every
  // cycle and would otherwise keep all stages behind it changing.
  always_comb begin
    r1_valid_next = rst ? 1'b0 : keep;
    r1_data_next = in_valid ? in_data : r1_data;
    r1_beat_next = keep_beat;
    r1_line_next = keep_line;
  end

  always_ff @(posedge pyramid_clk) begin
    r1_valid <= r1_valid_next;
    r1_data <= r1_data_next;
    r1_beat <= r1_beat_next;
    r1_line <= r1_line_next;
  end

  // Assemble L0 words from four beats
  always_comb begin
    l0_assembly_next = l0_assembly;
    for (int k = 0; k < 3; k++) begin
      if (r1_valid && r1_beat[1:0] == 2'(k)) begin
        l0_assembly_next[k] = r1_data;
      end
    end
  end

  always_ff @(posedge pyramid_clk) begin
    l0_assembly <= l0_assembly_next;
  end

  assign l0_ready = r1_valid & (r1_beat[1:0] == 2'd3);

  // Stage 2: horizontal pair sums for L1
  always_comb begin
    r2_valid_next = rst ? 1'b0 : r1_valid & !flush;
    for (int i = 0; i < 4; i++) begin
      r2_pair_next[i] = {1'b0, r1_data[16*i +: 8]} + {1'b0, r1_data[16*i+8 +: 8]};
    end
    r2_beat_next = r1_beat;
    r2_line_next = r1_line;
  end

  always_ff @(posedge pyramid_clk) begin
    r2_valid <= r2_valid_next;
    r2_pair <= r2_pair_next;
    r2_beat <= r2_beat_next;
    r2_line <= r2_line_next;
  end

  // Hold the even line's pair sums for one line
  always_comb begin
    l1_line_delay_next = l1_line_delay;
    if (r2_valid) begin
      l1_line_delay_next = {l1_line_delay[BEATS_PER_LINE-2:0], r2_pair};
    end
  end

  always_ff @(posedge pyramid_clk) begin
    l1_line_delay <= l1_line_delay_next;
  end

  // Stage 3: vertical sums on odd lines
  always_comb begin
    r3_valid_next = rst ? 1'b0 : r2_valid & r2_line[0] & !flush;
    for (int i = 0; i < 4; i++) begin
      r3_sum_next[i] = {1'b0, l1_line_delay[BEATS_PER_LINE-1][i]} + {1'b0, r2_pair[i]};
    end
    r3_beat_next = r2_beat;
    r3_row_next = r2_line[6:1];
  end

  always_ff @(posedge pyramid_clk) begin
    r3_valid <= r3_valid_next;
    r3_sum <= r3_sum_next;
    r3_beat <= r3_beat_next;
    r3_row <= r3_row_next;
  end

  // Stage 4: round to nearest even, four L1 pixels
  always_comb begin
    r4_valid_next = rst ? 1'b0 : r3_valid & !flush;
    for (int i = 0; i < 4; i++) begin
      r4_pixel_next[i] = r3_sum[i][9:2] + {7'd0, r3_sum[i][1] & (r3_sum[i][0] | r3_sum[i][2])};
    end
    r4_beat_next = r3_beat;
    r4_row_next = r3_row;
  end

  always_ff @(posedge pyramid_clk) begin
    r4_valid <= r4_valid_next;
    r4_pixel <= r4_pixel_next;
    r4_beat <= r4_beat_next;
    r4_row <= r4_row_next;
  end

  // Assemble L1 words from eight beats
  always_comb begin
    l1_assembly_next = l1_assembly;
    for (int k = 0; k < 7; k++) begin
      if (r4_valid && r4_beat[2:0] == 3'(k)) begin
        l1_assembly_next[k] = r4_pixel;
      end
    end
  end

  always_ff @(posedge pyramid_clk) begin
    l1_assembly <= l1_assembly_next;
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
  always_comb begin
    r5_valid_next = rst ? 1'b0 : r4_valid & !flush;
    for (int j = 0; j < 2; j++) begin
      r5_pair_next[j] = {1'b0, r4_pixel[2*j]} + {1'b0, r4_pixel[2*j+1]};
    end
    r5_beat_next = r4_beat;
    r5_row_next = r4_row;
  end

  always_ff @(posedge pyramid_clk) begin
    r5_valid <= r5_valid_next;
    r5_pair <= r5_pair_next;
    r5_beat <= r5_beat_next;
    r5_row <= r5_row_next;
  end

  // Hold the even L1 row's pair sums for one row
  always_comb begin
    l2_line_delay_next = l2_line_delay;
    if (r5_valid) begin
      l2_line_delay_next = {l2_line_delay[BEATS_PER_LINE-2:0], r5_pair};
    end
  end

  always_ff @(posedge pyramid_clk) begin
    l2_line_delay <= l2_line_delay_next;
  end

  // Stage 6: vertical sums on odd L1 rows
  always_comb begin
    r6_valid_next = rst ? 1'b0 : r5_valid & r5_row[0] & !flush;
    for (int j = 0; j < 2; j++) begin
      r6_sum_next[j] = {1'b0, l2_line_delay[BEATS_PER_LINE-1][j]} + {1'b0, r5_pair[j]};
    end
    r6_beat_next = r5_beat;
    r6_row_next = r5_row[5:1];
  end

  always_ff @(posedge pyramid_clk) begin
    r6_valid <= r6_valid_next;
    r6_sum <= r6_sum_next;
    r6_beat <= r6_beat_next;
    r6_row <= r6_row_next;
  end

  // Stage 7: round to nearest even, two L2 pixels
  always_comb begin
    r7_valid_next = rst ? 1'b0 : r6_valid & !flush;
    for (int j = 0; j < 2; j++) begin
      r7_pixel_next[j] = r6_sum[j][9:2] + {7'd0, r6_sum[j][1] & (r6_sum[j][0] | r6_sum[j][2])};
    end
    r7_beat_next = r6_beat;
    r7_row_next = r6_row;
  end

  always_ff @(posedge pyramid_clk) begin
    r7_valid <= r7_valid_next;
    r7_pixel <= r7_pixel_next;
    r7_beat <= r7_beat_next;
    r7_row <= r7_row_next;
  end

  // Assemble L2 words from sixteen beats
  always_comb begin
    l2_assembly_next = l2_assembly;
    for (int k = 0; k < 15; k++) begin
      if (r7_valid && r7_beat[3:0] == 4'(k)) begin
        l2_assembly_next[k] = r7_pixel;
      end
    end
  end

  always_ff @(posedge pyramid_clk) begin
    l2_assembly <= l2_assembly_next;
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
  always_comb begin
    if (rst || flush) begin
      l1_pending_next = 1'b0;
      l2_pending_next = 1'b0;
    end else begin
      l1_pending_next = l1_ready | (l1_pending & !take_l1);
      l2_pending_next = l2_ready | (l2_pending & !take_l2);
    end
  end

  always_comb begin
    l1_data_next = l1_data;
    l1_row_next = l1_row;
    l1_index_next = l1_index;
    l2_data_next = l2_data;
    l2_row_next = l2_row;
    l2_index_next = l2_index;
    if (l1_ready) begin
      l1_data_next = l1_word;
      l1_row_next = r4_row;
      l1_index_next = r4_beat[4:3];
    end
    if (l2_ready) begin
      l2_data_next = l2_word;
      l2_row_next = r7_row;
      l2_index_next = r7_beat[4];
    end
  end

  always_ff @(posedge pyramid_clk) begin
    l1_pending <= l1_pending_next;
    l1_data <= l1_data_next;
    l1_row <= l1_row_next;
    l1_index <= l1_index_next;
    l2_pending <= l2_pending_next;
    l2_data <= l2_data_next;
    l2_row <= l2_row_next;
    l2_index <= l2_index_next;
  end

  // Pick one write a cycle, L0 first
  assign take_l0 = l0_ready;
  assign take_l1 = l1_pending & !l0_ready;
  assign take_l2 = l2_pending & !l0_ready & !l1_pending;

  always_comb begin
    wr_valid_next = rst ? 1'b0 : (take_l0 | take_l1 | take_l2) & !flush;
    wr_level_next = wr_level;
    wr_row_next = wr_row;
    wr_word_next = wr_word;
    wr_data_next = wr_data;
    if (take_l0) begin
      wr_level_next = 2'd0;
      wr_row_next = r1_line;
      wr_word_next = r1_beat[4:2];
      wr_data_next = {r1_data, l0_assembly};
    end else if (take_l1) begin
      wr_level_next = 2'd1;
      wr_row_next = {1'b0, l1_row};
      wr_word_next = {1'b0, l1_index};
      wr_data_next = l1_data;
    end else if (take_l2) begin
      wr_level_next = 2'd2;
      wr_row_next = {2'd0, l2_row};
      wr_word_next = {2'd0, l2_index};
      wr_data_next = l2_data;
    end
  end

  always_ff @(posedge pyramid_clk) begin
    wr_valid <= wr_valid_next;
    wr_level <= wr_level_next;
    wr_row <= wr_row_next;
    wr_word <= wr_word_next;
    wr_data <= wr_data_next;
  end

  // Finish the frame with its last L2 word
  assign last_written = wr_valid & (wr_level == 2'd2) & (wr_row == L2_LAST_ROW) & (wr_word == L2_LAST_WORD);

  // A finished word must not meet a full holding register
  a_l1_hold: assert property (@(posedge clk) disable iff (rst) !(l1_ready && l1_pending && !take_l1));
  a_l2_hold: assert property (@(posedge clk) disable iff (rst) !(l2_ready && l2_pending && !take_l2));
  a_owed: assert property (@(posedge clk) disable iff (rst) !(owed && broken_twice));

endmodule
