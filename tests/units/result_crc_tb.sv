// Result CRC unit bench
`timescale 1ns/1ps

module result_crc_tb;

  localparam logic [31:0] CHECK_VALUE = 32'hCBF4_3926;
  localparam int FRAME_BEATS = 9605;

  // CRC of a frame whose byte k of beat i is (8i + k) mod 256, from zlib.crc32
  localparam logic [31:0] COUNTING_FRAME_CRC = 32'h548F_C1CF;

  // Clock cycles from the last beat to ready, counting the beat's own
  localparam int READY_CYCLES = 3;

  // Shortest frame sent
  // The unit counts frames a byte at a time and reads the count at the last
  // beat, so a frame must be long enough for a carry through all four bytes.
  localparam int MIN_BEATS = 5;

  typedef enum int {TAKE_PROMPT, TAKE_RANDOM, TAKE_NEVER} take_mode_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] res_tdata = '0;
  logic        res_tvalid = 1'b0;
  logic        res_tready = 1'b0;
  logic        res_tlast = 1'b0;
  logic        res_tuser = 1'b0;
  logic        peer_ready = 1'b0;
  logic        taken = 1'b0;
  logic        ready;
  logic [31:0] frame;
  logic [31:0] value;

  result_crc dut (
    .clk       (clk),
    .rst       (rst),
    .res_tdata (res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tlast (res_tlast),
    .res_tuser (res_tuser),
    .peer_ready(peer_ready),
    .taken     (taken),
    .ready     (ready),
    .frame     (frame),
    .value     (value)
  );

  always #1 clk = ~clk;

  // Named checks
  typedef enum int {
    CHECK_REFERENCE, KNOWN_FRAME, READY_LATENCY, STALLS, BACK_TO_BACK, RESET_MID_FRAME, PEER_DROP, REPLACE
  } named_check_t;
  localparam int NAMED_CHECKS = 8;
  string check_names [NAMED_CHECKS] = '{
    "check_value", "known_frame", "ready_latency", "stalls", "back_to_back", "reset_mid_frame", "peer_drop",
    "replace"
  };
  int named_passed [NAMED_CHECKS] = '{default: 0};
  int named_failed [NAMED_CHECKS] = '{default: 0};
  int errors = 0;
  named_check_t phase = CHECK_REFERENCE;
  take_mode_t take_mode = TAKE_PROMPT;

  function automatic void expect_named(input named_check_t name, input bit condition, input string what);
    if (condition) begin
      named_passed[name]++;
    end else begin
      named_failed[name]++;
      errors++;
      if (named_failed[name] <= 5) begin
        $display("ERROR at %0t ps: %s: %s", $time, check_names[name], what);
      end
    end
  endfunction

  // Byte-wise reference, least significant bit first
  function automatic logic [31:0] crc_byte(input logic [31:0] remainder, input logic [7:0] data);
    remainder ^= {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      remainder = remainder[0] ? (remainder >> 1) ^ 32'hEDB8_8320 : remainder >> 1;
    end
    return remainder;
  endfunction

  function automatic logic [31:0] crc_beat(input logic [31:0] remainder, input logic [63:0] data);
    for (int k = 0; k < 8; k++) begin
      remainder = crc_byte(remainder, data[8*k +: 8]);
    end
    return remainder;
  endfunction

  function automatic logic [63:0] counting_beat(input int beat);
    logic [63:0] data;
    for (int k = 0; k < 8; k++) begin
      data[8*k +: 8] = 8'((8 * beat + k) % 256);
    end
    return data;
  endfunction

  // Cycle model of the outputs
  // It is updated at each rising edge from the inputs that the edge samples,
  // and compared with the unit at each falling edge. A beat takes effect
  // READY_CYCLES - 1 edges after the edge that accepts it.
  typedef struct {
    longint      due;
    bit          first;
    bit          last;
    logic [31:0] number;
    logic [31:0] crc;
  } beat_event_t;

  beat_event_t pending [$];
  longint      edges = 0;
  bit          model_in_frame = 1'b0;
  logic [31:0] model_remainder = '1;
  logic [31:0] model_count = '0;
  logic [31:0] model_current = '0;
  bit          model_ready = 1'b0;
  logic [31:0] model_frame = '0;
  logic [31:0] model_value = '0;
  longint      last_accept_edge = -1;
  int          finished = 0;
  int          dropped = 0;

  always @(posedge clk) begin
    beat_event_t event_now;
    bit          due;
    edges++;
    due = 1'b0;
    if (rst) begin
      pending.delete();
      model_in_frame = 1'b0;
      model_count = '0;
      model_ready = 1'b0;
    end else begin
      if (pending.size() > 0 && pending[0].due == edges) begin
        event_now = pending.pop_front();
        due = 1'b1;
      end

      // Update the waiting CRC
      // A new frame's first beat drops a CRC that still waits, as the unit
      // does, since the unit's value is its live remainder.
      if (!peer_ready) begin
        if (model_ready || (due && event_now.last)) begin
          dropped++;
        end
        model_ready = 1'b0;
      end else if (due && event_now.last) begin
        if (model_ready && !taken) begin
          dropped++;
        end
        model_ready = 1'b1;
        model_frame = event_now.number;
        model_value = event_now.crc;
        finished++;
      end else if (taken || (due && event_now.first)) begin
        if (model_ready && !taken) begin
          dropped++;
        end
        model_ready = 1'b0;
      end

      // Fold an accepted beat
      if (res_tvalid && res_tready) begin
        if (res_tuser) begin
          model_in_frame = 1'b1;
          model_remainder = '1;
          model_current = model_count;
          model_count++;
        end
        if (model_in_frame) begin
          model_remainder = crc_beat(model_remainder, res_tdata);
          pending.push_back('{edges + READY_CYCLES - 1, res_tuser, res_tlast, model_current, ~model_remainder});
          if (res_tlast) begin
            model_in_frame = 1'b0;
            last_accept_edge = edges;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    if (edges > 0) begin
      expect_named(phase, ready === model_ready && (!model_ready || (frame === model_frame && value === model_value)),
                   $sformatf("ready %b frame %0d value %h, expected ready %b frame %0d value %h",
                             ready, frame, value, model_ready, model_frame, model_value));
    end
  end

  // Crossing side, taking a waiting CRC for one cycle
  initial begin
    int delay;
    delay = 0;
    forever begin
      @(negedge clk);
      taken = 1'b0;
      if (ready && take_mode == TAKE_PROMPT) begin
        taken = 1'b1;
      end else if (ready && take_mode == TAKE_RANDOM) begin
        if (delay == 0) begin
          taken = 1'b1;
          delay = $urandom_range(0, 6);
        end else begin
          delay--;
        end
      end
    end
  end

  // Offer one beat after random idle cycles, and hold it while the DMA stalls
  task automatic send_beat(input logic [63:0] data, input bit user, input bit last, input int gap_percent,
                           input int stall_percent);
    bit accepted;
    while ($urandom_range(0, 99) < gap_percent) begin
      res_tvalid = 1'b0;
      res_tdata = {$urandom, $urandom};
      res_tuser = 1'($urandom);
      res_tlast = 1'($urandom);
      res_tready = 1'($urandom);
      @(negedge clk);
    end
    res_tvalid = 1'b1;
    res_tdata = data;
    res_tuser = user;
    res_tlast = last;
    do begin
      res_tready = $urandom_range(0, 99) >= stall_percent;
      accepted = res_tready;
      @(negedge clk);
    end while (!accepted);
  endtask

  task automatic stream_idle();
    res_tvalid = 1'b0;
    res_tuser = 1'b0;
    res_tlast = 1'b0;
    res_tready = 1'b1;
  endtask

  // Send a frame of counting or random beats
  task automatic send_frame(input int beats, input bit counting = 1'b0, input int gap_percent = 0,
                            input int stall_percent = 0);
    for (int beat = 0; beat < beats; beat++) begin
      send_beat(counting ? counting_beat(beat) : {$urandom, $urandom}, beat == 0, beat == beats - 1, gap_percent,
                stall_percent);
    end
    stream_idle();
  endtask

  // Wait for ready and give the edge count at which it was seen
  task automatic wait_ready(input int limit, output bit seen, output longint seen_edge);
    seen = 1'b0;
    seen_edge = -1;
    for (int cycle = 0; cycle <= limit && !seen; cycle++) begin
      if (ready) begin
        seen = 1'b1;
        seen_edge = edges;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  task automatic idle(input int cycles);
    stream_idle();
    repeat (cycles) @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    stream_idle();
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
  endtask

  // Send a frame with nothing waiting, and measure when ready rises
  task automatic latency_frame(input int beats);
    bit seen;
    longint seen_edge;
    res_tvalid = 1'b0;
    for (int beat = 0; beat < beats; beat++) begin
      res_tvalid = 1'b1;
      res_tdata = {$urandom, $urandom};
      res_tuser = beat == 0;
      res_tlast = beat == beats - 1;
      res_tready = 1'b1;
      @(negedge clk);
      expect_named(READY_LATENCY, !ready, $sformatf("ready high with beat %0d of %0d offered", beat, beats));
    end
    stream_idle();
    wait_ready(8, seen, seen_edge);
    expect_named(READY_LATENCY, seen && seen_edge - last_accept_edge == READY_CYCLES - 1,
                 $sformatf("ready rose %0d cycles after the last beat, expected %0d", seen_edge - last_accept_edge + 1,
                           READY_CYCLES));
    idle(3);
  endtask

  initial begin
    int seed;
    int beats;
    int cut;
    bit seen;
    longint seen_edge;
    logic [31:0] reference;
    logic [31:0] first_frame;
    logic [31:0] first_value;
    string digits;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("result CRC unit bench, seed %0d", seed);

    $display("step 1: reference CRC of the check string");
    phase = CHECK_REFERENCE;
    digits = "123456789";
    reference = '1;
    for (int i = 0; i < digits.len(); i++) begin
      reference = crc_byte(reference, digits[i]);
    end
    expect_named(CHECK_REFERENCE, ~reference === CHECK_VALUE,
                 $sformatf("reference gives %h for the check string, expected %h", ~reference, CHECK_VALUE));
    reference = '1;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      reference = crc_beat(reference, counting_beat(beat));
    end
    expect_named(CHECK_REFERENCE, ~reference === COUNTING_FRAME_CRC,
                 $sformatf("reference gives %h for the counting frame, expected %h", ~reference, COUNTING_FRAME_CRC));

    $display("step 2: one frame of %0d counting beats", FRAME_BEATS);
    phase = KNOWN_FRAME;
    peer_ready = 1'b1;
    take_mode = TAKE_PROMPT;
    apply_reset(4);
    idle(2);
    send_frame(FRAME_BEATS, 1'b1);
    wait_ready(8, seen, seen_edge);
    expect_named(KNOWN_FRAME, seen, "ready did not rise after the last beat");
    expect_named(KNOWN_FRAME, value === COUNTING_FRAME_CRC,
                 $sformatf("value %h, expected %h", value, COUNTING_FRAME_CRC));
    expect_named(KNOWN_FRAME, frame === 32'd0, $sformatf("frame %0d, expected 0", frame));
    idle(4);

    $display("step 3: ready latency of isolated frames");
    phase = READY_LATENCY;
    for (int i = 0; i < 40; i++) begin
      latency_frame(i < 8 ? i + MIN_BEATS : $urandom_range(MIN_BEATS, 60));
    end

    $display("step 4: frames with idle cycles and DMA stalls");
    phase = STALLS;
    take_mode = TAKE_RANDOM;
    for (int i = 0; i < 300; i++) begin
      send_frame(i % 50 == 49 ? FRAME_BEATS : $urandom_range(MIN_BEATS, 300), 1'($urandom), $urandom_range(0, 60),
                 $urandom_range(0, 60));
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 12));
      end
    end
    idle(12);

    $display("step 5: back-to-back frames");
    phase = BACK_TO_BACK;
    for (int mode = 0; mode < 2; mode++) begin
      take_mode = mode == 0 ? TAKE_PROMPT : TAKE_RANDOM;
      for (int i = 0; i < 400; i++) begin
        beats = i < 100 ? MIN_BEATS : (i < 200 ? $urandom_range(MIN_BEATS, MIN_BEATS + 2) : $urandom_range(MIN_BEATS, 40));
        send_frame(beats, 1'($urandom));
      end
      send_frame(FRAME_BEATS, 1'b1);
      send_frame(FRAME_BEATS);
      idle(12);
    end

    $display("step 6: rst in mid-frame and behind the last beat");
    phase = RESET_MID_FRAME;
    take_mode = TAKE_PROMPT;
    for (int i = 0; i < 60; i++) begin
      repeat ($urandom_range(1, 3)) send_frame($urandom_range(MIN_BEATS, 20));
      beats = $urandom_range(2, 200);
      cut = $urandom_range(1, beats - 1);
      for (int beat = 0; beat < cut; beat++) begin
        send_beat({$urandom, $urandom}, beat == 0, 1'b0, $urandom_range(0, 30), $urandom_range(0, 30));
      end
      if (i % 3 == 0) begin
        // Cut the frame right behind its last beat
        send_beat({$urandom, $urandom}, 1'b0, 1'b1, 0, 0);
        stream_idle();
      end
      apply_reset($urandom_range(1, 4));
      for (int cycle = 0; cycle < 10; cycle++) begin
        expect_named(RESET_MID_FRAME, !ready, "ready for a frame that rst cut");
        @(negedge clk);
      end
      send_frame($urandom_range(MIN_BEATS, 20), 1'b0, 20, 20);
      wait_ready(8, seen, seen_edge);
      expect_named(RESET_MID_FRAME, seen && frame === 32'd0,
                   $sformatf("first frame after rst: ready %b frame %0d, expected frame 0", seen, frame));
      idle(4);
    end

    // A waiting CRC is cleared by rst
    take_mode = TAKE_NEVER;
    for (int i = 0; i < 10; i++) begin
      send_frame($urandom_range(MIN_BEATS, 20));
      wait_ready(8, seen, seen_edge);
      expect_named(RESET_MID_FRAME, seen, "ready did not rise before rst");
      repeat ($urandom_range(0, 5)) @(negedge clk);
      apply_reset($urandom_range(1, 3));
      idle(1);
      expect_named(RESET_MID_FRAME, !ready, "a waiting CRC stayed ready through rst");
    end

    $display("step 7: peer_ready low drops a CRC");
    phase = PEER_DROP;
    take_mode = TAKE_NEVER;
    for (int i = 0; i < 40; i++) begin
      send_frame($urandom_range(MIN_BEATS, 30));
      wait_ready(8, seen, seen_edge);
      expect_named(PEER_DROP, seen, "ready did not rise with peer_ready high");
      repeat ($urandom_range(0, 5)) @(negedge clk);
      peer_ready = 1'b0;
      repeat ($urandom_range(1, 4)) @(negedge clk);
      expect_named(PEER_DROP, !ready, "ready stayed high with peer_ready low");
      peer_ready = 1'b1;
      for (int cycle = 0; cycle < 8; cycle++) begin
        @(negedge clk);
        expect_named(PEER_DROP, !ready, "a dropped CRC came back with peer_ready");
      end

      // Finish a frame while peer_ready is low
      peer_ready = 1'b0;
      send_frame($urandom_range(MIN_BEATS, 30), 1'b0, 20, 20);
      idle(READY_CYCLES + 2);
      expect_named(PEER_DROP, !ready, "ready rose with peer_ready low");
      peer_ready = 1'b1;
      idle(4);
      expect_named(PEER_DROP, !ready, "a CRC finished with peer_ready low came back");

      // Let peer_ready rise before the frame ends
      peer_ready = 1'b0;
      beats = $urandom_range(MIN_BEATS, 10);
      for (int beat = 0; beat < beats; beat++) begin
        send_beat({$urandom, $urandom}, beat == 0, beat == beats - 1, 0, 0);
        peer_ready = 1'b1;
      end
      stream_idle();
      wait_ready(8, seen, seen_edge);
      expect_named(PEER_DROP, seen, "no ready for a frame that ended with peer_ready high");
      take_mode = TAKE_PROMPT;
      idle(3);
      take_mode = TAKE_NEVER;
    end
    peer_ready = 1'b1;

    $display("step 8: a newer CRC replaces a waiting one");
    phase = REPLACE;
    for (int i = 0; i < 40; i++) begin
      take_mode = TAKE_NEVER;
      send_frame($urandom_range(MIN_BEATS, 30), 1'b0, 20, 20);
      wait_ready(8, seen, seen_edge);
      expect_named(REPLACE, seen, "ready did not rise for the first frame");
      first_frame = frame;
      first_value = value;
      repeat ($urandom_range(0, 20)) @(negedge clk);
      expect_named(REPLACE, ready && frame === first_frame && value === first_value,
                   "the waiting CRC changed before the next frame");
      send_frame($urandom_range(MIN_BEATS, 30), 1'b0, 20, 20);
      repeat (READY_CYCLES - 1) @(negedge clk);
      wait_ready(8, seen, seen_edge);
      expect_named(REPLACE, seen && frame === first_frame + 1 && value === model_value,
                   $sformatf("waiting CRC %h of frame %0d, expected the newer %h of frame %0d", value, frame,
                             model_value, first_frame + 1));
      take_mode = TAKE_PROMPT;
      idle(3);
      expect_named(REPLACE, !ready, "ready stayed high after the newer CRC was taken");
    end

    idle(4);
    $display("CRCs finished %0d, dropped %0d", finished, dropped);
    foreach (check_names[i]) begin
      $display("check %s: %0d passed, %0d failed", check_names[i], named_passed[i], named_failed[i]);
      if (named_passed[i] + named_failed[i] == 0) begin
        errors++;
        $display("ERROR: %s never ran", check_names[i]);
      end
    end
    if (errors != 0) begin
      $fatal(1, "FAIL result_crc_tb: %0d errors", errors);
    end
    $display("PASS result_crc_tb");
    $finish;
  end

endmodule
