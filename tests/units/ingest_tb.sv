// Pixel ingest unit bench
`timescale 1ps/1ps

module ingest_tb;
  import tateyama_pkg::*;

  localparam int LINES = L0_HEIGHT;
  localparam int COLUMNS = L0_WIDTH;
  localparam int BEATS = BEATS_PER_LINE;
  localparam int WORDS_IN_FRAME = 120 * 5 + 60 * 3 + 30 * 2;

  typedef enum int {
    EVENT_DONE,
    EVENT_MALFORMED
  } event_kind_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    logic        user;
    logic        first_good;
    logic        last_good;
  } beat_t;

  typedef logic [7:0] image_t [LINES][COLUMNS];

  class frame_image;
    image_t pixel;
  endclass

  logic         clk = 1'b0;
  logic         rst;
  logic [63:0]  pix_tdata;
  logic         pix_tvalid;
  logic         pix_tlast;
  logic         pix_tuser;
  logic         accept;
  logic         pix_tready;
  logic         frame_start;
  logic         frame_done;
  logic         malformed;
  logic         wr_valid;
  logic [1:0]   wr_level;
  logic [6:0]   wr_row;
  logic [2:0]   wr_word;
  logic [255:0] wr_data;

  beat_t        source[$];
  event_kind_t  expected_events[$];
  frame_image   expected_images[$];
  int           valid_percent = 100;
  int           errors = 0;
  int           frames_done = 0;
  int           malformed_seen = 0;
  int           starts_seen = 0;
  int           starts_expected = 0;
  int           writes_seen = 0;
  int           beats_taken = 0;
  bit           in_good_frame = 1'b0;
  bit           wait_for_done = 1'b0;
  bit           frame_open = 1'b0;
  logic [255:0] written[3][LINES][5];
  bit           was_written[3][LINES][5];
  int           accept_delay = -1;
  int           accept_hold = 0;
  logic [7:0]   l1 [60][80];
  logic [7:0]   l2 [30][40];

  // clk at the 1.5 GHz grade's period
  localparam int CLK_PERIOD = 667;
  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  pix_ingest dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser),
    .accept     (accept),
    .pix_tready (pix_tready),
    .frame_start(frame_start),
    .frame_done (frame_done),
    .malformed  (malformed),
    .wr_valid   (wr_valid),
    .wr_level   (wr_level),
    .wr_row     (wr_row),
    .wr_word    (wr_word),
    .wr_data    (wr_data)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // Round to nearest, ties to even, of a sum over four
  function automatic logic [7:0] mean4(input int sum);
    int quotient;
    int remainder;
    quotient = sum >> 2;
    remainder = sum & 3;
    if (remainder > 2 || (remainder == 2 && (quotient & 1) == 1)) begin
      quotient++;
    end
    return 8'(quotient);
  endfunction

  // Reference pyramid of a frame
  task automatic build_pyramid(input frame_image image);
    for (int y = 0; y < 60; y++) begin
      for (int x = 0; x < 80; x++) begin
        l1[y][x] = mean4(int'(image.pixel[2*y][2*x]) + int'(image.pixel[2*y][2*x+1]) + int'(image.pixel[2*y+1][2*x]) + int'(image.pixel[2*y+1][2*x+1]));
      end
    end
    for (int y = 0; y < 30; y++) begin
      for (int x = 0; x < 40; x++) begin
        l2[y][x] = mean4(int'(l1[2*y][2*x]) + int'(l1[2*y][2*x+1]) + int'(l1[2*y+1][2*x]) + int'(l1[2*y+1][2*x+1]));
      end
    end
  endtask

  // Expected word of a level, unused bytes zero
  function automatic logic [255:0] expected_word(input frame_image image, input int level, input int row, input int word);
    logic [255:0] result;
    int width;
    width = COLUMNS >> level;
    result = '0;
    for (int b = 0; b < 32; b++) begin
      int x;
      x = word * 32 + b;
      if (x < width) begin
        case (level)
          0: result[8*b +: 8] = image.pixel[row][x];
          1: result[8*b +: 8] = l1[row][x];
          default: result[8*b +: 8] = l2[row][x];
        endcase
      end
    end
    return result;
  endfunction

  function automatic frame_image random_image(input int style);
    frame_image image;
    image = new();
    for (int y = 0; y < LINES; y++) begin
      for (int x = 0; x < COLUMNS; x++) begin
        case (style)
          0: image.pixel[y][x] = 8'($urandom);
          1: image.pixel[y][x] = ($urandom_range(0, 1) == 1) ? 8'hFF : 8'h00;
          2: image.pixel[y][x] = 8'(x + 3 * y);
          default: image.pixel[y][x] = 8'($urandom_range(0, 3) + 8'd126);
        endcase
      end
    end
    return image;
  endfunction

  function automatic beat_t image_beat(input frame_image image, input int line, input int beat);
    beat_t result;
    for (int k = 0; k < 8; k++) begin
      result.data[8*k +: 8] = image.pixel[line][8*beat+k];
    end
    result.last = beat == BEATS - 1;
    result.user = line == 0 && beat == 0;
    result.first_good = 1'b0;
    result.last_good = 1'b0;
    return result;
  endfunction

  // Queue a well-formed frame
  task automatic add_good_frame(input frame_image image);
    beat_t beat;
    for (int line = 0; line < LINES; line++) begin
      for (int b = 0; b < BEATS; b++) begin
        beat = image_beat(image, line, b);
        beat.first_good = line == 0 && b == 0;
        beat.last_good = line == LINES - 1 && b == BEATS - 1;
        source.push_back(beat);
      end
    end
    expected_events.push_back(EVENT_DONE);
    expected_images.push_back(image);
    starts_expected++;
  endtask

  // Queue a frame that breaks at (line, beat) with the given fault
  task automatic add_broken_frame(input int stop_line, input int stop_beat, input string fault);
    frame_image image;
    beat_t beat;
    image = random_image(0);
    for (int line = 0; line < LINES; line++) begin
      for (int b = 0; b < BEATS; b++) begin
        beat = image_beat(image, line, b);
        if (line == stop_line && b == stop_beat) begin
          case (fault)
            "missing_last": beat.last = 1'b0;
            "extra_last": beat.last = 1'b1;
            "user_last": begin
              beat.user = 1'b1;
              beat.last = 1'b1;
            end
            default: ;
          endcase
          if (fault != "user") begin
            source.push_back(beat);
          end
          expected_events.push_back(EVENT_MALFORMED);
          if (fault == "user_last") begin
            expected_events.push_back(EVENT_MALFORMED);
          end
          starts_expected++;
          return;
        end
        source.push_back(beat);
      end
    end
  endtask

  task automatic add_junk(input int count, input bit user_last);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.data = {$urandom, $urandom};
      beat.last = 1'($urandom_range(0, 1));
      beat.user = 1'b0;
      beat.first_good = 1'b0;
      beat.last_good = 1'b0;
      source.push_back(beat);
    end
    if (user_last) begin
      beat.user = 1'b1;
      beat.last = 1'b1;
      source.push_back(beat);
      expected_events.push_back(EVENT_MALFORMED);
    end
  endtask

  // Stream source, one beat held until taken
  always @(posedge clk) begin
    if (rst) begin
      pix_tvalid <= 1'b0;
    end else begin
      bit present;
      if (in_good_frame && !pix_tready) begin
        fail("pix_tready fell inside a well-formed frame");
      end
      if (wait_for_done && pix_tready) begin
        fail("pix_tready high between the last beat and frame_done");
      end
      if (frame_done) begin
        wait_for_done = 1'b0;
      end
      present = pix_tvalid;
      if (pix_tvalid && pix_tready) begin
        beats_taken++;
        if (source[0].first_good) begin
          in_good_frame = 1'b1;
        end
        if (source[0].last_good) begin
          in_good_frame = 1'b0;
          wait_for_done = 1'b1;
        end
        void'(source.pop_front());
        present = 1'b0;
      end
      if (!present && source.size() > 0 && $urandom_range(1, 100) <= valid_percent) begin
        present = 1'b1;
      end
      pix_tvalid <= present;
      if (present) begin
        pix_tdata <= source[0].data;
        pix_tlast <= source[0].last;
        pix_tuser <= source[0].user;
      end else begin
        pix_tdata <= {$urandom, $urandom};
        pix_tlast <= 1'($urandom);
        pix_tuser <= 1'($urandom);
      end
    end
  end

  // Engine stand-in: hold accept until a frame starts, reopen after it
  always @(posedge clk) begin
    if (rst) begin
      accept <= 1'b0;
      accept_delay <= 20;
    end else begin
      if (frame_start) begin
        accept <= 1'b0;
        accept_delay <= -1;
      end else if ((frame_done || malformed) && accept_delay < 0) begin
        accept_delay <= accept_hold;
      end else if (accept_delay == 0) begin
        accept <= 1'b1;
        accept_delay <= -1;
      end else if (accept_delay > 0) begin
        accept_delay <= accept_delay - 1;
      end
    end
  end

  // Write and event monitor
  always @(posedge clk) begin
    if (!rst) begin
      if (frame_start) begin
        starts_seen++;
        frame_open = 1'b1;
        for (int l = 0; l < 3; l++) begin
          for (int r = 0; r < LINES; r++) begin
            for (int w = 0; w < 5; w++) begin
              was_written[l][r][w] = 1'b0;
            end
          end
        end
      end
      if (malformed) begin
        malformed_seen++;
        if (expected_events.size() == 0 || expected_events[0] != EVENT_MALFORMED) begin
          fail("unexpected malformed pulse");
        end else begin
          void'(expected_events.pop_front());
        end
        if (!frame_start) begin
          frame_open = 1'b0;
        end
      end
      if (wr_valid) begin
        writes_seen++;
        if (!frame_open) begin
          fail($sformatf("write outside a frame: level %0d row %0d word %0d", wr_level, wr_row, wr_word));
        end else if (wr_level > 2 || int'(wr_row) >= (LINES >> wr_level) || int'(wr_word) >= (wr_level == 0 ? 5 : wr_level == 1 ? 3 : 2)) begin
          fail($sformatf("write out of range: level %0d row %0d word %0d", wr_level, wr_row, wr_word));
        end else if (was_written[wr_level][wr_row][wr_word]) begin
          fail($sformatf("word written twice: level %0d row %0d word %0d", wr_level, wr_row, wr_word));
        end else begin
          was_written[wr_level][wr_row][wr_word] = 1'b1;
          written[wr_level][wr_row][wr_word] = wr_data;
        end
      end
      if (frame_done) begin
        frames_done++;
        frame_open = 1'b0;
        if (expected_events.size() == 0 || expected_events[0] != EVENT_DONE) begin
          fail("unexpected frame_done");
        end else begin
          frame_image image;
          logic [255:0] expected;
          int count;
          int mismatches;
          void'(expected_events.pop_front());
          image = expected_images.pop_front();
          build_pyramid(image);
          count = 0;
          mismatches = 0;
          for (int l = 0; l < 3; l++) begin
            for (int r = 0; r < (LINES >> l); r++) begin
              for (int w = 0; w < (l == 0 ? 5 : l == 1 ? 3 : 2); w++) begin
                if (!was_written[l][r][w]) begin
                  mismatches++;
                end else begin
                  expected = expected_word(image, l, r, w);
                  if (written[l][r][w] !== expected) begin
                    mismatches++;
                    if (mismatches < 4) begin
                      fail($sformatf("level %0d row %0d word %0d: got %h expected %h", l, r, w, written[l][r][w], expected));
                    end
                  end
                end
                count++;
              end
            end
          end
          if (count != WORDS_IN_FRAME || mismatches != 0) begin
            fail($sformatf("frame %0d: %0d of %0d words wrong or missing", frames_done, mismatches, count));
          end else begin
            $display("frame %0d matches the reference pyramid (%0d words)", frames_done, count);
          end
        end
      end
    end
  end

  task automatic run_until_empty(input int limit);
    int cycles;
    cycles = 0;
    while ((source.size() > 0 || expected_events.size() > 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (cycles >= limit) begin
      fail($sformatf("timeout with %0d beats and %0d events left", source.size(), expected_events.size()));
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    source.delete();
    expected_events.delete();
    expected_images.delete();
    in_good_frame = 1'b0;
    wait_for_done = 1'b0;
    frame_open = 1'b0;
    #1;
    rst = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("ingest bench, seed %0d", seed);
    rst = 1'b1;
    pix_tvalid = 1'b0;
    pix_tdata = '0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    repeat (16) @(posedge clk);
    #1;
    rst = 1'b0;

    $display("step 1: junk before the first frame, then full-rate frames");
    add_junk(30, 1'b0);
    add_good_frame(random_image(0));
    add_good_frame(random_image(1));
    run_until_empty(20000);

    $display("step 2: frames with random gaps and reference corner values");
    valid_percent = 40;
    accept_hold = 3;
    add_good_frame(random_image(2));
    add_good_frame(random_image(3));
    run_until_empty(40000);

    $display("step 3: malformed frames of each kind");
    valid_percent = 100;
    accept_hold = 0;
    add_broken_frame(7, 19, "missing_last");
    add_junk(5, 1'b0);
    add_broken_frame(3, 4, "extra_last");
    add_broken_frame(119, 19, "missing_last");
    add_broken_frame(60, 11, "user");
    add_good_frame(random_image(0));
    add_broken_frame(2, 7, "user_last");
    add_junk(3, 1'b1);
    add_junk(0, 1'b1);
    add_broken_frame(0, 1, "extra_last");
    add_good_frame(random_image(1));
    run_until_empty(40000);

    $display("step 4: malformed frames with gaps");
    valid_percent = 60;
    accept_hold = 5;
    add_broken_frame(45, 2, "user");
    add_good_frame(random_image(3));
    add_broken_frame(80, 19, "user_last");
    add_good_frame(random_image(0));
    run_until_empty(40000);

    $display("step 5: reset in mid-frame");
    valid_percent = 100;
    add_good_frame(random_image(0));
    repeat (1200) @(posedge clk);
    apply_reset(16);
    add_good_frame(random_image(2));
    run_until_empty(20000);

    if (starts_seen != starts_expected) begin
      fail($sformatf("frame_start pulses %0d, expected %0d", starts_seen, starts_expected));
    end
    $display("frames done %0d, malformed pulses %0d, frame starts %0d, writes %0d", frames_done, malformed_seen, starts_seen, writes_seen);
    if (errors != 0) begin
      $fatal(1, "FAIL ingest_tb: %0d errors", errors);
    end
    $display("PASS ingest_tb");
    $finish;
  end

endmodule
