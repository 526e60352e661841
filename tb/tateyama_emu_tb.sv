// Tateyama-EMU top-level testbench
`timescale 1ns / 1ps

module tateyama_emu_tb;

  // Register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_INT_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_INT_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_PASSES = 12'h02C;
  localparam logic [11:0] ADDR_DAMPING = 12'h03C;
  localparam logic [11:0] ADDR_RHO_INIT = 12'h044;
  localparam logic [11:0] ADDR_REC_FRAME = 12'h100;

  // Register values
  localparam logic [31:0] ID_VALUE = 32'h54454D55;
  localparam logic [11:0] UNMAPPED [0:8] = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h0FC, 12'h128, 12'h200, 12'h800, 12'hFFC};
  localparam logic [31:0] FRAME_DONE = 32'h1;
  localparam logic [31:0] MALFORMED = 32'h2;
  localparam logic [31:0] SOLVE_FAILED = 32'h4;
  localparam logic [31:0] ALL_STATUS = 32'h7;
  localparam int REGISTERS = 26;
  localparam int FIRST_RECORD_REGISTER = 16;

  // Stream sizes
  localparam int BEATS_PER_LINE = 20;
  localparam int FRAME_BEATS = 2400;
  localparam int MAP_BEATS = 9600;
  localparam int RECORD_BEATS = 5;
  localparam int RESULT_BEATS = MAP_BEATS + RECORD_BEATS;

  // Vector storage
  localparam string LANES_FOLDER = "lanes1";
  localparam int MAX_FRAMES = 8;
  localparam int MAX_PIXEL_BEATS = MAX_FRAMES * FRAME_BEATS;
  localparam int MAX_RESULT_BEATS = MAX_FRAMES * RESULT_BEATS;
  localparam int MAX_CONFIG_WRITES = 1024;

  // Time limits
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int STALL_CYCLES = 400000;
  localparam longint RUN_CYCLES = 4000000;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int BUSY_POLLS = 40;
  localparam int DETAIL_LIMIT = 60;
  localparam int MAP_DETAIL_LIMIT = 8;
  localparam real SLOW_PCLK_PERIOD_NS = 200.0;
  localparam int MALFORMED_BURST = 3000;
  localparam int STRAY_CYCLES = 200;

  // Map beats held back at the end of a frame
  // With these still to leave, the result FIFO has fewer free places than the
  // five that the frame's record needs.
  localparam int STALLED_BEATS = 31;

  // Release 1.2 checks
  // A flat frame after a flat frame has no gradients, so with DAMPING at 0
  // the first pivot of every solve is 0 and every solve of the frame fails.
  localparam logic [7:0] FLAT_LEVEL = 8'h5A;
  localparam int RACE_TRIES = 4;
  localparam int RACE_WINDOW = 6;
  localparam int RACE_LIMIT = 40000;
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_SETUP = 1;
  localparam int PHASE_ACCESS = 2;

  // Expected output of one frame
  localparam int EXPECT_VECTOR = 0;
  localparam int EXPECT_FIRST = 1;
  localparam int EXPECT_SHAPE = 2;
  localparam int EXPECT_NONE = 3;

  typedef struct {
    int kind;
    int output_index;
    logic [15:0] rho_init;
    int number;
    bit first;
    longint pixel_done_cycle;
  } frame_expect_t;

  // Result stall modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Reset kinds
  localparam int RESET_CORE = 0;
  localparam int RESET_BANK = 1;
  localparam int RESET_BOTH = 2;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real clk_period_ns = 0.709;
  real pclk_period_ns = PCLK_PERIOD_NS;
  real reset_min_ns = 40.0;

  // Pixel stream
  logic [63:0] pix_tdata = '0;
  logic pix_tvalid = 1'b0;
  logic pix_tready;
  logic pix_tlast = 1'b0;
  logic pix_tuser = 1'b0;

  // Result stream
  logic [63:0] res_tdata;
  logic res_tvalid;
  logic res_tready = 1'b0;
  logic res_tlast;
  logic res_tuser;

  // APB and interrupt
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  // Scan
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tateyama_emu dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .res_tdata(res_tdata),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tlast(res_tlast),
    .res_tuser(res_tuser),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  int detail_count = 0;
  int check_count = 0;
  bit report_only_new = 1'b0;
  int reported_new = 0;
  bit finished = 1'b0;
  event never;
  logic [31:0] random_state = 32'h1;

  // Vectors
  logic [31:0] meta [0:3];
  logic [67:0] pixel_beats [0:MAX_PIXEL_BEATS-1];
  logic [67:0] result_beats [0:MAX_RESULT_BEATS-1];
  logic [51:0] config_writes [0:MAX_CONFIG_WRITES-1];
  int frames_offered = 0;
  int pixel_lines = 0;
  int result_lines = 0;
  int config_lines = 0;
  int output_frames = 0;
  int stray_beats = 0;
  int stray_results = 0;
  int frame_first_beat [0:MAX_FRAMES-1];
  int frame_length [0:MAX_FRAMES-1];
  bit frame_good [0:MAX_FRAMES-1];
  int frame_output [0:MAX_FRAMES-1];

  // Clock-side monitor state
  longint cycle = 0;
  longint last_progress = 0;
  int bus_transfers = 0;
  int bus_transfers_seen = 0;
  logic pix_fire = 1'b0;
  longint pix_fire_cycle = 0;
  bit hold_ready = 1'b0;
  bit frame_abort = 1'b0;
  int frame_beats_accepted = 0;
  longint core_release_cycle = 0;
  longint frame_start_cycle = 0;
  realtime frame_start_time = 0;
  frame_expect_t expect_queue [$];
  int result_beat = 0;
  int frame_mismatches = 0;
  int frames_received = 0;
  longint max_latency = 0;
  int ready_mode = READY_HIGH;
  bit ready_state = 1'b1;
  int ready_run = 0;
  int core_reset_count = 0;
  int stall_seen_reset = 0;
  bit stall_prev = 1'b0;
  logic [65:0] stall_beat = '0;

  // Bus-side monitor state
  logic apb_done = 1'b0;
  logic [31:0] apb_done_rdata = '0;
  logic apb_done_error = 1'b0;
  logic apb_setup_sampled = 1'b0;
  bit apb_abort = 1'b0;
  bit apb_setup_presented = 1'b0;
  int apb_last_waits = 0;
  bit apb_last_completed = 1'b0;
  logic [15:0] working_rho_init = 16'h0800;
  logic [15:0] committed_rho_init = 16'h0800;
  bit bank_released = 1'b0;
  bit irq_allowed = 1'b1;
  int irq_rises = 0;
  logic irq_last = 1'b0;
  longint pclk_cycle = 0;
  logic [31:0] last_record_flags = '0;
  int last_record_number = -1;

  // Report a mismatch
  function automatic void fail(input string message);
    error_count++;
    if (finished) begin
      return;
    end
    detail_count++;
    if (detail_count <= DETAIL_LIMIT) begin
      $display("[%0.3f us] MISMATCH %s", $realtime / 1000.0, message);
    end else if (detail_count == DETAIL_LIMIT + 1) begin
      $display("[%0.3f us] further mismatches are counted only", $realtime / 1000.0);
    end
  endfunction

  // Count one passed check, or report it
  function automatic void check(input bit condition, input string message);
    check_count++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // Count one release 1.2 check, or report it
  // Under +report_only_new a failure is printed but does not fail the run, so
  // that the bench also runs on release 1.1 for the trace comparison.
  function automatic void check_new(input bit condition, input string name, input string message);
    check_count++;
    if (condition) begin
      return;
    end
    if (report_only_new) begin
      reported_new++;
      if (!finished) begin
        $display("[%0.3f us] REPORTED %s: %s", $realtime / 1000.0, name, message);
      end
    end else begin
      fail({name, ": ", message});
    end
  endfunction

  // Print progress
  function automatic void note(input string message);
    if (finished) begin
      return;
    end
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("[%0.3f us] %s: %0d checks, %0d mismatches, %0d result frames, %0d cycles",
             $realtime / 1000.0, test_name, check_count, error_count, frames_received, cycle);
    if (report_only_new) begin
      $display("[%0.3f us] %s: %0d failures of release 1.2 checks reported only", $realtime / 1000.0, test_name,
               reported_new);
    end
    if (error_count != 0) begin
      $error("%0d mismatches in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
    @(never);
  endtask

  // Draw pseudo-random numbers, the same in every simulator
  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Read the run options
  function automatic void read_options();
    real period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    report_only_new = $test$plusargs("report_only_new");
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period_ns = period;
    end
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    reset_min_ns = 16.0 * clk_period_ns;
    if (4.0 * PCLK_PERIOD_NS > reset_min_ns) begin
      reset_min_ns = 4.0 * PCLK_PERIOD_NS;
    end
  endfunction

  // Core clock from +period_ns
  initial begin : core_clock
    int period_ps;
    int high_ps;
    read_options();
    period_ps = int'(clk_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // Bus clock with a phase taken from the seed
  initial begin : bus_clock
    int offset_ps;
    read_options();
    offset_ps = 1 + int'((32'(seed) * 32'd7919 + 32'd1237) % 32'd9998);
    #(real'(offset_ps) / 1000.0);
    forever begin
      #(pclk_period_ns / 2.0) pclk = 1'b1;
      #(pclk_period_ns / 2.0) pclk = 1'b0;
    end
  end

  // Result stream expectations
  function automatic logic [15:0] mean_of_constant(input logic [15:0] rho);
    longint unsigned total;
    longint unsigned quotient;
    longint unsigned remainder;
    total = 64'd19200 * 64'(rho) * 64'd3495;
    quotient = total >> 26;
    remainder = total & ((64'd1 << 26) - 1);
    if (remainder > (64'd1 << 25) || (remainder == (64'd1 << 25) && quotient[0])) begin
      quotient++;
    end
    return quotient[15:0];
  endfunction

  function automatic logic [63:0] first_frame_beat(input int beat, input logic [15:0] rho, input int number);
    if (beat < MAP_BEATS) begin
      return {16'hFFFF, rho, 16'hFFFF, rho};
    end
    case (beat - MAP_BEATS)
      0: return {32'h1, 32'(number)};
      4: return {16'h0, mean_of_constant(rho), 32'h0};
      default: return 64'h0;
    endcase
  endfunction

  // Take one result beat
  function automatic void take_result_beat();
    frame_expect_t entry;
    logic [67:0] expected;
    bit expected_user;
    bit expected_last;
    int record_beat;
    if (expect_queue.size() == 0) begin
      stray_results++;
      fail($sformatf("result beat with no frame expected (tuser %b tlast %b data %h)", res_tuser, res_tlast, res_tdata));
      return;
    end
    entry = expect_queue[0];
    expected_user = (result_beat == 0);
    expected_last = (result_beat == RESULT_BEATS - 1);
    check(res_tuser === expected_user && res_tlast === expected_last,
          $sformatf("frame %0d beat %0d: tuser %b tlast %b, expected %b %b",
                    frames_received, result_beat, res_tuser, res_tlast, expected_user, expected_last));

    // Compare the data, printing a few map beats and every record beat
    record_beat = result_beat - MAP_BEATS;
    if (record_beat == 0) begin
      last_record_number = int'(res_tdata[31:0]);
      last_record_flags = res_tdata[63:32];
    end
    case (entry.kind)
      EXPECT_VECTOR, EXPECT_FIRST: begin
        if (entry.kind == EXPECT_VECTOR) begin
          expected = result_beats[entry.output_index * RESULT_BEATS + result_beat];
        end else begin
          expected[63:0] = first_frame_beat(result_beat, entry.rho_init, entry.number);
        end
        check_count++;
        if (res_tdata !== expected[63:0]) begin
          frame_mismatches++;
          if (record_beat >= 0 || frame_mismatches <= MAP_DETAIL_LIMIT) begin
            fail({entry.kind == EXPECT_FIRST ? "first frame" : "frame",
                  $sformatf(" %0d %0s %0d: data %h, expected %h", frames_received,
                            record_beat >= 0 ? "record beat" : "map beat",
                            record_beat >= 0 ? record_beat : result_beat, res_tdata, expected[63:0])});
          end else begin
            error_count++;
          end
        end
      end
      default: begin
        if (record_beat == 0) begin
          check(res_tdata[31:0] === 32'(entry.number) && res_tdata[32] === entry.first,
                $sformatf("frame %0d record: number and flags %h, expected number %0d and first %b",
                          frames_received, res_tdata, entry.number, entry.first));
        end
      end
    endcase

    // Close the frame
    result_beat++;
    if (expected_last) begin
      longint latency;
      latency = cycle - entry.pixel_done_cycle;
      if (latency > max_latency) begin
        max_latency = latency;
      end
      note($sformatf("result frame %0d complete, %0d cycles after its last pixel, %0d beats mismatched",
                     frames_received, latency, frame_mismatches));
      frame_mismatches = 0;
      void'(expect_queue.pop_front());
      result_beat = 0;
      frames_received++;
    end
  endfunction

  // Watch the core clock side
  always @(posedge clk) begin
    cycle <= cycle + 1;
    pix_fire <= 1'b0;
    if (rst_n !== 1'b1) begin
      if (pix_tready !== 1'b0) begin
        fail("pix_tready is not low while rst_n is low");
      end
      if (res_tvalid !== 1'b0) begin
        fail("res_tvalid is not low while rst_n is low");
      end
      stall_prev <= 1'b0;
    end else begin
      if (pix_tready !== 1'b0 && pix_tready !== 1'b1) begin
        fail("pix_tready is unknown");
      end
      if (res_tvalid !== 1'b0 && res_tvalid !== 1'b1) begin
        fail("res_tvalid is unknown");
      end

      // Record a pixel handshake
      if (pix_tvalid && pix_tready === 1'b1) begin
        pix_fire <= 1'b1;
        pix_fire_cycle <= cycle;
        last_progress <= cycle;
      end
      if (hold_ready && pix_tready !== 1'b1) begin
        fail("pix_tready fell inside a well-formed frame");
      end

      // Hold the result beat while stalled
      if (stall_prev && stall_seen_reset == core_reset_count) begin
        if (res_tvalid !== 1'b1 || {res_tuser, res_tlast, res_tdata} !== stall_beat) begin
          fail("result beat changed or withdrawn while res_tready was low");
        end
      end
      stall_prev <= res_tvalid === 1'b1 && res_tready !== 1'b1;
      stall_beat <= {res_tuser, res_tlast, res_tdata};
      stall_seen_reset <= core_reset_count;

      // Check a result handshake
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        take_result_beat();
        last_progress <= cycle;
      end
    end
    // Leave scan_out unchecked
    // The RTL ties it low, but after layout each bit is the last flop of a
    // chain and follows that flop in functional mode too.

    // Stop a run that makes no progress
    if (bus_transfers != bus_transfers_seen) begin
      bus_transfers_seen <= bus_transfers;
      last_progress <= cycle;
    end
    if (!finished && (cycle - last_progress > STALL_CYCLES || cycle > RUN_CYCLES)) begin
      detail_count = 0;
      fail($sformatf("watchdog: no stream or bus progress since cycle %0d", last_progress));
      finish_run();
    end
  end

  // Drive res_tready
  always @(negedge clk) begin
    if (ready_mode == READY_HIGH) begin
      res_tready <= 1'b1;
    end else if (ready_mode == READY_LOW) begin
      res_tready <= 1'b0;
    end else begin
      if (ready_run == 0) begin
        ready_state = !ready_state;
        if (ready_state) begin
          ready_run = random_range(1, 40);
        end else if (random_range(0, 15) == 0) begin
          ready_run = random_range(300, 3000);
        end else begin
          ready_run = random_range(1, 12);
        end
      end
      ready_run--;
      res_tready <= ready_state;
    end
  end

  // Watch the bus clock side
  always @(posedge pclk) begin
    apb_done <= 1'b0;
    if (apb_psel && !apb_penable) begin
      apb_setup_sampled <= 1'b1;
    end
    if (presetn !== 1'b1) begin
      if (apb_pready !== 1'b0) begin
        fail("apb_pready is not low while presetn is low");
      end
    end else begin
      if (apb_pready !== 1'b0 && apb_pready !== 1'b1) begin
        fail("apb_pready is unknown");
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        apb_done <= 1'b1;
        apb_done_rdata <= apb_prdata;
        apb_done_error <= apb_pslverr;
        bus_transfers++;
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
          fail("apb_pslverr is unknown");
        end
      end
    end
    if (bank_released && presetn === 1'b1) begin
      if (irq !== 1'b0 && irq !== 1'b1) begin
        fail("irq is unknown");
      end
      if (irq === 1'b1 && !irq_allowed) begin
        fail("spurious interrupt");
      end
      if (irq === 1'b1 && irq_last === 1'b0) begin
        irq_rises++;
      end
    end
    irq_last <= irq;
    pclk_cycle <= pclk_cycle + 1;
  end

  // Register table
  function automatic logic [11:0] register_address(input int index);
    if (index >= FIRST_RECORD_REGISTER) begin
      return 12'h100 + 12'(4 * (index - FIRST_RECORD_REGISTER));
    end
    case (index)
      0: return 12'h000;
      1: return 12'h004;
      2: return 12'h008;
      3: return 12'h00C;
      4: return 12'h010;
      default: return 12'h020 + 12'(4 * (index - 5));
    endcase
  endfunction

  function automatic logic [31:0] register_reset(input int index);
    case (index)
      0: return ID_VALUE;
      5: return 32'h00000A00;
      6: return 32'h0000CCCD;
      7: return 32'h0077009F;
      8: return 32'h0000003F;
      9: return 32'h00000829;
      10: return 32'h00010029;
      11: return 32'h00020029;
      12: return 32'h00010000;
      13: return 32'h00000C20;
      14: return 32'h00000800;
      15: return 32'hFFFF0040;
      default: return 32'h0;
    endcase
  endfunction

  // Bits that a write stores, zero for read-only registers
  function automatic logic [31:0] register_mask(input int index);
    case (index)
      4: return 32'h00000007;
      5: return 32'h0000FFFF;
      6: return 32'h0000FFFF;
      7: return 32'h07FF07FF;
      8: return 32'h0000003F;
      9: return 32'h00077FFF;
      10: return 32'h00077FFF;
      11: return 32'h00077FFF;
      12: return 32'h7FFFFFFF;
      13: return 32'h00001FFF;
      14: return 32'h0000FFFF;
      15: return 32'hFFFFFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit register_read_only(input int index);
    return index == 0 || index == 2 || index >= FIRST_RECORD_REGISTER;
  endfunction

  // Run one APB transfer
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit completed,
                              input bit chained = 1'b0);
    int waits;
    completed = 1'b0;
    read_data = '0;
    error = 1'b0;
    apb_last_completed = 1'b0;

    // Present the setup phase
    if (apb_setup_presented) begin
      apb_setup_presented = 1'b0;
      while (!apb_setup_sampled) begin
        @(negedge pclk);
      end
    end else begin
      if (!chained) begin
        @(negedge pclk);
      end
      if (apb_abort) begin
        return;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge pclk);
    end
    if (apb_abort) begin
      return;
    end

    // Wait in the access phase
    apb_penable = 1'b1;
    waits = 0;
    @(negedge pclk);
    while (!apb_done) begin
      if (apb_abort) begin
        return;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB transfer at %h not completed", address));
        break;
      end
      @(negedge pclk);
    end
    apb_last_waits = waits;
    completed = apb_done;
    apb_last_completed = completed;
    read_data = apb_done_rdata;
    error = apb_done_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
                           input bit chained = 1'b0);
    logic [31:0] read_data;
    logic error;
    bit completed;
    apb_transfer(1'b1, address, data, read_data, error, completed, chained);
    if (completed) begin
      check(error === expect_error, $sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
      if (error === 1'b0 && address[11:2] == ADDR_RHO_INIT[11:2]) begin
        working_rho_init = data[15:0];
      end
      if (error === 1'b0 && address[11:2] == ADDR_CTRL[11:2] && data[0]) begin
        committed_rho_init = working_rho_init;
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    logic error;
    bit completed;
    apb_transfer(1'b0, address, '0, data, error, completed);
    if (completed) begin
      check(error === expect_error, $sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (apb_last_completed) begin
      check(data === expected, $sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    end
  endtask

  // Read back a register after a write
  // The release 1.1 checks compare bits 1:0 of INT_ENABLE and the release 1.2
  // checks compare the rest, so that the older checks also pass on release 1.1.
  task automatic expect_written(input int index, input logic [11:0] address, input logic [31:0] expected,
                                input string what);
    logic [31:0] data;
    logic [31:0] older_bits;
    apb_read(address, data);
    if (!apb_last_completed) begin
      return;
    end
    older_bits = index == 4 ? 32'h3 : 32'hFFFFFFFF;
    check((data & older_bits) === (expected & older_bits),
          $sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    if (index == 4) begin
      check_new(data[2] === expected[2], "int_enable_readback",
                $sformatf("%s: INT_ENABLE reads %h, bit 2 expected %b", what, data, expected[2]));
      check_new(data[31:3] === 29'h0, "reserved_bits", $sformatf("%s: INT_ENABLE reads %h", what, data));
    end
  endtask

  // Commit the working set and wait for the copy
  task automatic commit_and_wait(input bit expect_error = 1'b0);
    apb_write(ADDR_CTRL, 32'h1, expect_error);
    commit_wait_only();
  endtask

  // Read every register against its reset value
  task automatic check_reset_values(input string when, input int skip = -1);
    for (int index = 0; index < REGISTERS; index++) begin
      if (index != skip) begin
        apb_expect(register_address(index), register_reset(index), {when, " reset value"});
      end
    end
  endtask

  // Load one case of vectors
  task automatic load_case(input string name);
    string folder;
    int frame;
    folder = {"tests/cases/", name, "/", LANES_FOLDER, "/"};
    foreach (meta[index]) begin
      meta[index] = '1;
    end
    foreach (config_writes[index]) begin
      config_writes[index] = '1;
    end
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[3] === '1 || meta[0] > MAX_FRAMES || meta[2] > MAX_PIXEL_BEATS || meta[3] > MAX_RESULT_BEATS) begin
      fail({"cannot use the vectors in ", folder});
      finish_run();
    end
    frames_offered = int'(meta[0]);
    pixel_lines = int'(meta[2]);
    result_lines = int'(meta[3]);
    check(meta[1] == 32'(LANES_FOLDER.substr(5, 5).atoi()), $sformatf("meta.hex gives LANES %0d", meta[1]));
    $readmemh({folder, "pixels.hex"}, pixel_beats, 0, pixel_lines - 1);
    $readmemh({folder, "results.hex"}, result_beats, 0, result_lines - 1);
    $readmemh({folder, "config.hex"}, config_writes);
    config_lines = 0;
    while (config_lines < MAX_CONFIG_WRITES && config_writes[config_lines][51:44] != 8'hFF) begin
      config_lines++;
    end

    // Split the pixels into frames at pix_tuser
    frame = -1;
    stray_beats = 0;
    for (int beat = 0; beat < pixel_lines; beat++) begin
      if (pixel_beats[beat][65]) begin
        frame++;
        if (frame < MAX_FRAMES) begin
          frame_first_beat[frame] = beat;
          frame_length[frame] = 0;
        end
      end
      if (frame < 0) begin
        stray_beats++;
      end else if (frame < MAX_FRAMES) begin
        frame_length[frame]++;
      end
    end
    check(frame + 1 == frames_offered, $sformatf("pixels.hex holds %0d frames, meta.hex %0d", frame + 1, frames_offered));
    check(stray_beats == 0, $sformatf("pixels.hex starts with %0d beats outside a frame", stray_beats));

    // Find the frames that give output
    output_frames = 0;
    for (int index = 0; index < frames_offered; index++) begin
      frame_good[index] = frame_length[index] == FRAME_BEATS;
      for (int beat = 0; beat < frame_length[index]; beat++) begin
        logic [67:0] word;
        word = pixel_beats[frame_first_beat[index] + beat];
        if (word[65] != (beat == 0) || word[64] != (beat % BEATS_PER_LINE == BEATS_PER_LINE - 1)) begin
          frame_good[index] = 1'b0;
        end
      end
      frame_output[index] = frame_good[index] ? output_frames : -1;
      if (frame_good[index]) begin
        output_frames++;
      end
    end
    check(output_frames * RESULT_BEATS == result_lines,
          $sformatf("results.hex holds %0d beats for %0d good frames", result_lines, output_frames));
    note($sformatf("case %s: %0d frames, %0d with output, %0d configuration writes",
                   name, frames_offered, output_frames, config_lines));
  endtask

  function automatic frame_expect_t vector_expect(input int frame);
    frame_expect_t entry;
    entry.kind = frame_good[frame] ? EXPECT_VECTOR : EXPECT_NONE;
    entry.output_index = frame_output[frame];
    entry.rho_init = '0;
    entry.number = 0;
    entry.first = 1'b0;
    entry.pixel_done_cycle = 0;
    return entry;
  endfunction

  function automatic frame_expect_t first_expect(input logic [15:0] rho, input int number);
    frame_expect_t entry;
    entry.kind = EXPECT_FIRST;
    entry.output_index = -1;
    entry.rho_init = rho;
    entry.number = number;
    entry.first = 1'b1;
    entry.pixel_done_cycle = 0;
    return entry;
  endfunction

  function automatic frame_expect_t shape_expect(input int number, input bit first);
    frame_expect_t entry;
    entry = first_expect('0, number);
    entry.kind = EXPECT_SHAPE;
    entry.first = first;
    return entry;
  endfunction

  function automatic frame_expect_t no_expect();
    frame_expect_t entry;
    entry = first_expect('0, 0);
    entry.kind = EXPECT_NONE;
    return entry;
  endfunction

  // Offer one beat, starting at a falling clock edge
  task automatic drive_beat(input logic [67:0] beat, input int gap);
    if (gap > 0) begin
      pix_tvalid = 1'b0;
      repeat (gap) @(negedge clk);
      if (frame_abort) begin
        return;
      end
    end
    pix_tvalid = 1'b1;
    pix_tdata = beat[63:0];
    pix_tlast = beat[64];
    pix_tuser = beat[65];
    do begin
      @(negedge clk);
    end while (!pix_fire && !frame_abort);
  endtask

  // Offer a run of beats from the vectors
  task automatic offer_beats(input int first, input int count, input int gap_percent, input bit good,
                             input bit first_presented, output bit completed);
    completed = 1'b0;
    frame_beats_accepted = 0;
    for (int beat = 0; beat < count; beat++) begin
      int gap;
      gap = 0;
      if (gap_percent > 0 && random_range(0, 99) < gap_percent) begin
        gap = random_range(0, 7) == 0 ? random_range(20, 60) : random_range(1, 4);
      end
      if (beat == 0 && first_presented) begin
        while (!pix_fire && !frame_abort) begin
          @(negedge clk);
        end
      end else begin
        drive_beat(pixel_beats[first + beat], gap);
      end
      if (frame_abort) begin
        return;
      end
      frame_beats_accepted++;
      if (beat == 0) begin
        frame_start_cycle = pix_fire_cycle;
        frame_start_time = $realtime;
        hold_ready = good;
      end
    end
    hold_ready = 1'b0;
    pix_tvalid = 1'b0;
    completed = 1'b1;
  endtask

  // Offer one frame of the loaded case and expect its output
  task automatic offer_frame(input int frame, input frame_expect_t entry, input int gap_percent = 0,
                             input bit first_presented = 1'b0);
    bit completed;
    @(negedge clk);
    offer_beats(frame_first_beat[frame], frame_length[frame], gap_percent, frame_good[frame], first_presented, completed);
    if (completed && entry.kind != EXPECT_NONE) begin
      entry.pixel_done_cycle = pix_fire_cycle;
      expect_queue.push_back(entry);
    end
  endtask

  // Offer beats that are not part of a frame
  task automatic offer_loose_beats(input int count, input bit with_user);
    @(negedge clk);
    for (int beat = 0; beat < count; beat++) begin
      logic [67:0] word;
      word = {2'b00, with_user, 1'(!with_user && random_range(0, 3) == 0), random_next(), random_next()};
      drive_beat(word, random_range(0, 1));
    end
    pix_tvalid = 1'b0;
  endtask

  // Apply the configuration writes for one frame
  task automatic apply_config_group(input int frame, input bit commit = 1'b1);
    bit any;
    any = 1'b0;
    for (int line = 0; line < config_lines; line++) begin
      if (int'(config_writes[line][51:44]) == frame) begin
        apb_write(config_writes[line][43:32], config_writes[line][31:0]);
        any = 1'b1;
      end
    end
    if (any && commit) begin
      commit_and_wait();
      note($sformatf("configuration for frame %0d committed", frame));
    end
  endtask

  // Wait until every expected result frame is out
  task automatic wait_results(input int max_cycles = 600000);
    longint start;
    start = cycle;
    while ((expect_queue.size() != 0 || result_beat != 0) && cycle - start < max_cycles) begin
      @(negedge clk);
    end
    check(expect_queue.size() == 0 && result_beat == 0,
          $sformatf("%0d result frames still missing", expect_queue.size()));
    repeat (20) @(negedge clk);
  endtask

  // Wait for pix_tready within the bound after rst_n rises
  task automatic wait_ready(input realtime release_time, input real bound_ns, input string what);
    while (pix_tready !== 1'b1 && $realtime - release_time < bound_ns + 2.0 * clk_period_ns) begin
      @(negedge clk);
    end
    check(pix_tready === 1'b1, $sformatf("%s: pix_tready not high %0.1f ns after rst_n rose", what, bound_ns));
  endtask

  function automatic real ready_bound_ns();
    return 8.0 * PCLK_PERIOD_NS + 8.0 * clk_period_ns;
  endfunction

  // Start both resets together
  // Fall after time 0, so that every simulator sees the edge
  task automatic power_on_reset();
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    bank_released = 1'b1;
    wait_ready(0.0, ready_bound_ns() + 4.0 * PCLK_PERIOD_NS + reset_min_ns, "power-on reset");
    if (pix_tready !== 1'b1) begin
      note("the design never became ready, so the run stops here");
      finish_run();
    end
  endtask

  // Hold rst_n low at a point inside a clock cycle, then present the first beat of a frame
  task automatic pulse_core_reset(input int frame, output realtime release_time);
    logic was_ready;
    logic was_valid;
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.3 * real'(random_range(0, 100)) / 100.0));
    was_ready = pix_tready;
    was_valid = res_tvalid;
    rst_n = 1'b0;
    core_reset_count++;
    hold_ready = 1'b0;
    expect_queue.delete();
    result_beat = 0;
    frame_mismatches = 0;
    last_record_number = -1;
    #0.001;
    check(pix_tready === 1'b0 && res_tvalid === 1'b0,
          $sformatf("pix_tready %b and res_tvalid %b did not fall with rst_n (were %b %b)",
                    pix_tready, res_tvalid, was_ready, was_valid));
    note($sformatf("rst_n asserted with pix_tready %b and res_tvalid %b", was_ready, was_valid));
    #(reset_min_ns - 0.001);

    // Release and offer the next frame at once
    rst_n = 1'b1;
    release_time = $realtime;
    core_release_cycle = cycle;
    if (frame >= 0) begin
      pix_tvalid = 1'b1;
      pix_tdata = pixel_beats[frame_first_beat[frame]][63:0];
      pix_tlast = pixel_beats[frame_first_beat[frame]][64];
      pix_tuser = pixel_beats[frame_first_beat[frame]][65];
    end
    frame_abort = 1'b1;
  endtask

  // Leave the bus idle
  task automatic bus_idle(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // Clear the interrupt status
  task automatic clear_interrupts();
    apb_write(ADDR_INT_STATUS, 32'h3);
  endtask

  // Wait for an interrupt status bit
  task automatic wait_status(input logic [31:0] bits, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_INT_STATUS, data);
      polls++;
    end while ((data & bits) != bits && polls < 200);
    check((data & bits) == bits, $sformatf("%s: INT_STATUS %h never showed %h", what, data, bits));
  endtask

  // Compare the record registers with a record of the vectors
  task automatic check_record_registers(input int output_index, input int first_register, input int last_register,
                                        input string what);
    logic [31:0] expected;
    logic [63:0] beat;
    for (int index = first_register; index <= last_register; index++) begin
      int word;
      word = index - FIRST_RECORD_REGISTER;
      beat = result_beats[output_index * RESULT_BEATS + MAP_BEATS + word / 2][63:0];
      expected = word % 2 == 0 ? beat[31:0] : beat[63:32];
      apb_expect(register_address(index), expected, what);
    end
  endtask

  // Run every frame of a case as the vectors give it
  task automatic run_frames(input int first_frame, input int last_frame, input int gap_percent = 0);
    for (int frame = first_frame; frame <= last_frame; frame++) begin
      apply_config_group(frame);
      offer_frame(frame, vector_expect(frame), gap_percent);
      note($sformatf("frame %0d offered (%0s)", frame, frame_good[frame] ? "well-formed" : "malformed"));
    end
  endtask

  // Run the workload and measure the frame latency
  task automatic run_workload(input string name);
    load_case(name);
    run_frames(0, frames_offered - 1);
    wait_results();
    if (name == "workload") begin
      $display("FIGURE frame_latency_cycles %0d", max_latency);
    end
  endtask

  // Stall the result stream and gap the pixels
  task automatic run_backpressure();
    load_case("quick");
    ready_mode = READY_RANDOM;
    run_frames(0, frames_offered - 1, 25);
    wait_results(2000000);
  endtask

  // Change the configuration while frames run
  task automatic run_commit();
    load_case("commit");
    apply_config_group(0);
    for (int frame = 0; frame < frames_offered; frame++) begin
      if (frame + 1 < frames_offered && frame % 2 == 1) begin

        // Commit the next group while this frame's pixels stream
        frame_beats_accepted = 0;
        fork
          offer_frame(frame, vector_expect(frame));
          begin
            while (frame_beats_accepted < FRAME_BEATS / 2) begin
              @(negedge clk);
            end
            apply_config_group(frame + 1);
          end
        join
        note($sformatf("frame %0d offered, next configuration committed during its pixels", frame));
      end else begin
        offer_frame(frame, vector_expect(frame));
        note($sformatf("frame %0d offered", frame));
        if (frame + 1 < frames_offered) begin
          apply_config_group(frame + 1);
          check(pix_tready === 1'b0, "run premise: the next configuration was committed only after the frame had finished");
        end
      end
    end
    wait_results();
  endtask

  // Offer a run of first beats back to back, then a beat with a stray pix_tlast
  // Each pix_tuser after the first drops the frame it interrupts, and the
  // pix_tlast on beat 1 drops the last one, so the run counts one malformed
  // frame a beat.
  task automatic malformed_burst(input int beats);
    @(negedge clk);
    for (int beat = 0; beat < beats; beat++) begin
      drive_beat({4'b0010, random_next(), random_next()}, 0);
    end
    drive_beat({4'b0001, random_next(), random_next()}, 0);
    pix_tvalid = 1'b0;
  endtask

  // Stop taking results with the last words of a frame still to come
  task automatic stall_frame_end(input int beats_left);
    while (!(expect_queue.size() != 0 && result_beat >= MAP_BEATS - beats_left)) begin
      @(negedge clk);
    end
    ready_mode = READY_LOW;
  endtask

  // Check the status counters and interrupts around malformed frames
  task automatic run_malformed();
    int records;
    int malformed;
    load_case("malformed");
    apb_write(ADDR_INT_ENABLE, 32'h3);

    // Offer loose beats before the first frame
    offer_loose_beats(37, 1'b0);
    note("37 beats outside a frame accepted");
    run_frames(0, frames_offered - 1);
    wait_results();
    records = output_frames;
    malformed = frames_offered - output_frames;
    wait_register(ADDR_STATUS, {16'(malformed), 16'(records)}, "STATUS after the vector frames");
    wait_status(FRAME_DONE | MALFORMED, "vector frames");
    check(irq === 1'b1, "irq low with both status bits set and enabled");
    clear_interrupts();
    apb_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after clearing");

    // Drop tlast on beat 19 of line 5, then offer a first frame
    begin
      @(negedge clk);
      for (int beat = 0; beat < FRAME_BEATS; beat++) begin
        logic [67:0] word;
        word = pixel_beats[frame_first_beat[0] + beat];
        if (beat == 5 * BEATS_PER_LINE + 19) begin
          word[64] = 1'b0;
        end
        drive_beat(word, 0);
      end
      pix_tvalid = 1'b0;
    end
    wait_status(MALFORMED, "missing tlast");
    offer_frame(0, first_expect(committed_rho_init, records));
    records++;
    malformed++;
    note("frame with a missing tlast dropped, next frame checked as a first frame");

    // Put tlast on beat 7 and stop after 300 beats
    @(negedge clk);
    for (int beat = 0; beat < 300; beat++) begin
      logic [67:0] word;
      word = pixel_beats[frame_first_beat[0] + beat];
      if (beat == 7) begin
        word[64] = 1'b1;
      end
      drive_beat(word, 0);
    end
    pix_tvalid = 1'b0;
    offer_loose_beats(25, 1'b0);
    offer_frame(0, first_expect(committed_rho_init, records));
    records++;
    malformed++;
    note("frame with an early tlast dropped, next frame checked as a first frame");

    // Cut a frame mid-line with the next frame's pix_tuser
    begin
      bit completed;
      @(negedge clk);
      offer_beats(frame_first_beat[0], 1010, 0, 1'b0, 1'b0, completed);
    end
    offer_frame(0, first_expect(committed_rho_init, records));
    records++;
    malformed++;
    note("frame cut by pix_tuser mid-line dropped, next frame checked as a first frame");
    wait_results();

    // Drop a beat that carries both pix_tuser and pix_tlast outside a frame
    @(negedge clk);
    drive_beat({4'b0011, random_next(), random_next()}, 0);
    pix_tvalid = 1'b0;
    malformed++;

    // Hold the end of a first frame's map so that its record waits for FIFO credits
    fork
      offer_frame(0, first_expect(committed_rho_init, records));
      stall_frame_end(STALLED_BEATS);
    join
    records++;
    note($sformatf("res_tready held low from map beat %0d", result_beat));

    // Break a frame with the same beat
    // The interrupted frame and the frame that the beat starts are both dropped.
    @(negedge clk);
    for (int beat = 0; beat < 40; beat++) begin
      drive_beat(pixel_beats[frame_first_beat[0] + beat], 0);
    end
    drive_beat({4'b0011, random_next(), random_next()}, 0);
    pix_tvalid = 1'b0;
    malformed += 2;
    note("beats with pix_tuser and pix_tlast dropped outside and inside a frame");

    // Offer a first frame while the earlier record still waits
    offer_frame(0, first_expect(committed_rho_init, records));
    records++;
    repeat (200) @(negedge clk);
    check(frames_received == records - 2 && result_beat >= MAP_BEATS - STALLED_BEATS,
          $sformatf("run premise: the stalled frame was still at map beat %0d when the next frame arrived", result_beat));
    ready_mode = READY_HIGH;
    wait_results();
    note("first frame waited behind the stalled record");
    wait_register(ADDR_STATUS, {16'(malformed), 16'(records)}, "STATUS after the stalled record");

    // Count malformed frames that arrive faster than the bank takes them
    malformed_burst(MALFORMED_BURST);
    malformed += MALFORMED_BURST;
    wait_register(ADDR_STATUS, {16'(malformed), 16'(records)}, "STATUS after a burst of malformed frames");
    note($sformatf("%0d malformed frames back to back counted", MALFORMED_BURST));

    // Repeat the burst with a slow bus clock
    // Each crossing to the bank then spans more than 512 clk cycles, so more
    // than 512 malformed frames wait for one transfer.
    pclk_period_ns = SLOW_PCLK_PERIOD_NS;
    malformed_burst(MALFORMED_BURST);
    malformed += MALFORMED_BURST;
    repeat (4000) @(negedge clk);
    pclk_period_ns = PCLK_PERIOD_NS;
    wait_register(ADDR_STATUS, {16'(malformed), 16'(records)}, "STATUS after a burst under a slow pclk");
    note($sformatf("%0d malformed frames counted with pclk at %0.0f ns", MALFORMED_BURST, SLOW_PCLK_PERIOD_NS));

    // Check the counters
    wait_register(ADDR_STATUS, {16'(malformed), 16'(records)}, "STATUS at the end");
    wait_status(FRAME_DONE | MALFORMED, "own malformed frames");
  endtask

  // Registers, errors, interrupts and the record snapshot
  task automatic run_apb();
    logic [31:0] data;
    logic [31:0] pattern;
    int malformed;
    int rises;
    logic refused;
    bit completed;
    load_case("quick");

    // Check reset values and plain reads
    check_reset_values("after reset");
    check(irq === 1'b0, "irq high after reset");
    apb_expect(ADDR_ID | 12'h3, ID_VALUE, "ID with address bits 1:0 set");

    // Write and read every writable register
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_mask(index) != 0) begin
        logic [11:0] address;
        address = register_address(index);
        apb_write(address, 32'hFFFFFFFF);
        expect_written(index, address, register_mask(index), "all ones");
        apb_write(address | 12'h2, 32'h0);
        expect_written(index, address | 12'h1, 32'h0, "all zeros through address bits 1:0");
        pattern = random_next();
        apb_write(address, pattern);
        expect_written(index, address, pattern & register_mask(index), "random pattern");
        apb_write(address, register_reset(index));
      end
    end
    check_reset_values("after restoring");
    check(irq === 1'b0, "irq high after register writes");
    note("reset values and write and read of every register checked");

    // Refuse unmapped addresses and read-only writes
    foreach (UNMAPPED[index]) begin
      logic [11:0] address;
      address = UNMAPPED[index];
      apb_read(address, data, 1'b1);
      check(data === 32'h0, $sformatf("unmapped read of %h returned %h", address, data));
      apb_write(address, 32'hFFFFFFFF, 1'b1);
    end
    for (int index = 0; index < REGISTERS; index++) begin
      if (register_read_only(index)) begin
        apb_write(register_address(index), 32'hA5A5A5A5, 1'b1);
      end
    end
    apb_write(ADDR_INT_STATUS, 32'hFFFFFFFF);
    apb_write(ADDR_CTRL, 32'h0);
    check_reset_values("after refused writes");
    note("unmapped addresses and read-only writes refused");

    // Run a frame and change the working set during it
    apb_write(ADDR_INT_ENABLE, FRAME_DONE);
    apply_config_group(0);
    offer_frame(0, vector_expect(0));
    for (int index = 5; index < FIRST_RECORD_REGISTER; index++) begin
      apb_write(register_address(index), random_next());
    end
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after working-set writes");
    note("working set changed during frame 0 without a commit");
    wait_results();
    wait_status(FRAME_DONE, "frame 0 record");
    check(irq === 1'b1, "irq low with FRAME_DONE set and enabled");

    // Check the status bits and their enables
    apb_write(ADDR_INT_STATUS, 32'h0);
    apb_expect(ADDR_INT_STATUS, FRAME_DONE, "INT_STATUS after writing 0");
    apb_write(ADDR_INT_STATUS, MALFORMED);
    apb_expect(ADDR_INT_STATUS, FRAME_DONE, "INT_STATUS after clearing the other bit");
    apb_write(ADDR_INT_ENABLE, MALFORMED);
    bus_idle(1);
    check(irq === 1'b0, "irq high with FRAME_DONE disabled");
    apb_write(ADDR_INT_ENABLE, FRAME_DONE);
    bus_idle(1);
    check(irq === 1'b1, "irq low with FRAME_DONE enabled again");
    apb_write(ADDR_INT_STATUS, FRAME_DONE);
    apb_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after W1C");
    bus_idle(1);
    check(irq === 1'b0, "irq high after W1C");
    apb_expect(ADDR_STATUS, 32'h1, "STATUS after one record");
    apb_expect(ADDR_REC_FRAME, 32'h0, "REC_FRAME of frame 0");
    check_record_registers(0, FIRST_RECORD_REGISTER + 1, REGISTERS - 1, "record of frame 0");
    note("interrupt status, enable and irq checked");

    // Take a snapshot and let a newer record arrive before reading it all
    offer_frame(1, vector_expect(1));
    wait_results();
    wait_status(FRAME_DONE, "frame 1 record");
    clear_interrupts();
    check_record_registers(1, FIRST_RECORD_REGISTER, FIRST_RECORD_REGISTER + 2, "snapshot of frame 1");
    offer_frame(2, vector_expect(2));
    wait_results();
    wait_status(FRAME_DONE, "frame 2 record");
    check_record_registers(1, FIRST_RECORD_REGISTER + 3, REGISTERS - 1, "snapshot of frame 1 after frame 2 arrived");
    check_record_registers(2, FIRST_RECORD_REGISTER, REGISTERS - 1, "snapshot of frame 2");
    apb_expect(ADDR_STATUS, 32'h3, "STATUS after three records");
    clear_interrupts();
    note("record snapshot held while a newer record arrived");

    // Clear MALFORMED without a break while malformed frames arrive
    apb_write(ADDR_INT_ENABLE, MALFORMED);
    rises = irq_rises;
    malformed = 0;
    fork
      begin
        @(negedge clk);
        for (int frame = 0; frame < 16; frame++) begin
          drive_beat({4'b0010, random_next(), random_next()}, frame == 0 ? 0 : random_range(380, 520));
          if (frame > 0) begin
            malformed++;
          end
        end
        pix_tvalid = 1'b0;
        repeat (1200) @(negedge clk);
        apb_abort = 1'b1;
      end
      begin
        while (!apb_abort) begin
          apb_write(ADDR_INT_STATUS, MALFORMED);
        end
      end
    join
    apb_abort = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_register(ADDR_STATUS, {16'(malformed), 16'h3}, "STATUS after malformed frames");
    check(irq_rises - rises == malformed,
          $sformatf("%0d MALFORMED interrupts for %0d malformed frames while W1C writes ran", irq_rises - rises, malformed));
    note($sformatf("%0d malformed frames against back-to-back W1C writes", malformed));

    // Refuse a commit while busy and keep the first set
    for (int index = 5; index < FIRST_RECORD_REGISTER; index++) begin
      apb_write(register_address(index), register_reset(index));
    end
    apb_write(ADDR_RHO_INIT, 32'h0000_0C35);
    apb_write(ADDR_CTRL, 32'h1);
    apb_write(ADDR_CTRL, 32'h1, 1'b1, 1'b1);
    apb_write(ADDR_RHO_INIT, 32'h0000_1357, 1'b0, 1'b1);
    apb_transfer(1'b1, ADDR_CTRL, 32'h1, data, refused, completed, 1'b1);
    check(completed, "third commit not completed");
    if (refused === 1'b0) begin
      committed_rho_init = 16'h1357;
    end
    note($sformatf("commit right after a working-set write while busy %0s", refused ? "refused" : "accepted"));
    commit_wait_only();
    apb_expect(ADDR_RHO_INIT, 32'h0000_1357, "working RHO_INIT after the refused commit");
    offer_frame(0, first_expect(refused ? 16'h0C35 : 16'h1357, 3));
    malformed++;
    wait_results();
    wait_register(ADDR_STATUS, {16'(malformed), 16'h4}, "STATUS at the end");
    note("commit while busy refused and the first set kept");

    solve_failed_case();
    solve_failed_race();
  endtask

  // Poll CTRL.BUSY until it clears
  task automatic commit_wait_only();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_CTRL, data);
      polls++;
    end while (data !== 32'h0 && polls < BUSY_POLLS);
    check(data === 32'h0, $sformatf("CTRL.BUSY still set after %0d reads", polls));
  endtask

  // Check when the frame offered at the release of rst_n was taken
  task automatic check_start_after_release(input realtime release_time);
    check(frame_start_cycle > core_release_cycle,
          "first beat taken in the first cycle after rst_n rose");
    check(frame_start_time - release_time <= ready_bound_ns() + clk_period_ns,
          $sformatf("first beat taken %0.1f ns after rst_n rose", frame_start_time - release_time));
    note($sformatf("frame offered at the release taken %0d cycles later",
                   frame_start_cycle - core_release_cycle));
  endtask

  // Poll a register until it shows a value
  task automatic wait_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(address, data);
      polls++;
    end while (data !== expected && polls < 100);
    check(data === expected, $sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  // Assert rst_n in a frame and in a result stream
  task automatic run_reset_core();
    realtime release_time;
    int trigger;
    logic [15:0] rho;
    load_case("quick");
    rho = 16'h0C35;
    apply_config_group(0, 1'b0);
    apb_write(ADDR_RHO_INIT, 32'(rho));
    commit_and_wait();
    offer_frame(0, first_expect(rho, 0));
    wait_results();

    // Cut a frame in its pixels
    trigger = random_range(1, FRAME_BEATS - 1);
    note($sformatf("rst_n at pixel beat %0d of a frame", trigger));
    fork
      offer_frame(1, no_expect());
      begin
        while (frame_beats_accepted < trigger) begin
          @(negedge clk);
        end
        pulse_core_reset(0, release_time);
      end
    join
    frame_abort = 1'b0;
    offer_frame(0, first_expect(rho, 0), 0, 1'b1);
    check_start_after_release(release_time);
    wait_results();
    apb_expect(ADDR_RHO_INIT, 32'(rho), "RHO_INIT kept through rst_n");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after rst_n");

    // Cut a result stream
    offer_frame(1, shape_expect(1, 1'b0));
    trigger = random_range(0, 9000);
    note($sformatf("rst_n at result beat %0d", trigger));
    fork
      offer_frame(0, no_expect());
      begin
        while (!(result_beat >= trigger && res_tvalid === 1'b1)) begin
          @(negedge clk);
        end
        pulse_core_reset(0, release_time);
      end
    join
    frame_abort = 1'b0;
    offer_frame(0, first_expect(rho, 0), 0, 1'b1);
    check_start_after_release(release_time);
    wait_results();
    wait_register(ADDR_STATUS, 32'h3, "STATUS after the cut result stream");

    solve_failed_core_reset();
  endtask

  // Assert presetn during a transfer and check the first transfer after it
  task automatic reset_bank_in_traffic(input string where);
    fork
      begin
        while (!apb_abort) begin
          apb_expect(ADDR_ID, ID_VALUE, "ID in traffic");
          apb_write(ADDR_INT_ENABLE, FRAME_DONE);
        end
      end
      begin
        logic was_ready;
        bus_idle(random_range(2, 12));
        @(posedge apb_penable);
        #(0.5 + 3.5 * real'(random_range(0, 100)) / 100.0);
        was_ready = apb_pready;
        presetn = 1'b0;
        #0.001;
        check(apb_pready === 1'b0, $sformatf("apb_pready did not fall with presetn (was %b)", was_ready));
        note($sformatf("presetn asserted %s in an access phase, apb_pready was %b", where, was_ready));
        #(reset_min_ns - 0.001);
        check(irq === 1'b0, "irq not cleared by presetn");

        // Release and start a write in the same cycle
        presetn = 1'b1;
        working_rho_init = 16'h0800;
        committed_rho_init = 16'h0800;
        apb_setup_sampled = 1'b0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = ADDR_INT_ENABLE;
        apb_pwdata = FRAME_DONE;
        apb_setup_presented = 1'b1;
        apb_abort = 1'b1;
      end
    join
    apb_abort = 1'b0;
    apb_write(ADDR_INT_ENABLE, FRAME_DONE);
    check(apb_last_waits <= 3, $sformatf("first transfer after presetn took %0d wait states", apb_last_waits));
    apb_expect(ADDR_INT_ENABLE, FRAME_DONE, "write in the first cycle after presetn");
    check_reset_values("after presetn", 4);
    check(irq === 1'b0, "irq high after presetn");
    apply_config_group(0);
  endtask

  task automatic run_reset_apb();
    int trigger;
    load_case("quick");
    apply_config_group(0);
    apb_write(ADDR_INT_ENABLE, FRAME_DONE);
    offer_frame(0, vector_expect(0));
    offer_frame(1, vector_expect(1));

    // Reset the bank while frame 1 runs its passes
    reset_bank_in_traffic("while frame 1 runs");
    wait_results();
    wait_register(ADDR_STATUS, 32'h1, "STATUS counts from presetn");
    wait_status(FRAME_DONE, "frame 1 after presetn");
    check_record_registers(1, FIRST_RECORD_REGISTER, REGISTERS - 1, "record of frame 1");

    // Reset the bank in the result stream of frame 2
    offer_frame(2, vector_expect(2));
    trigger = random_range(0, 9000);
    while (!(result_beat >= trigger && expect_queue.size() != 0)) begin
      @(negedge clk);
    end
    reset_bank_in_traffic($sformatf("at result beat %0d", trigger));
    wait_results();
    wait_register(ADDR_STATUS, 32'h1, "STATUS counts from the second presetn");
    wait_status(FRAME_DONE, "frame 2 after presetn");
    check_record_registers(2, FIRST_RECORD_REGISTER, REGISTERS - 1, "record of frame 2");

    solve_failed_bank_reset();
  endtask

  // Assert one or both resets at a set time after a commit starts
  task automatic reset_during_commit(input int kind, input int offset);
    realtime release_time;
    fork
      begin
        apb_write(ADDR_CTRL, 32'h1);
      end
      begin
        @(posedge apb_penable);
        #(real'(offset) * clk_period_ns);
        if (kind != RESET_BANK) begin
          rst_n = 1'b0;
          core_reset_count++;
        end
        if (kind != RESET_CORE) begin
          presetn = 1'b0;
          working_rho_init = 16'h0800;
        committed_rho_init = 16'h0800;
          apb_abort = 1'b1;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        #(reset_min_ns);
        rst_n = 1'b1;
        presetn = 1'b1;
        release_time = $realtime;
      end
    join
    apb_abort = 1'b0;
    if (kind != RESET_BANK) begin
      wait_ready(release_time, ready_bound_ns() + (kind == RESET_BOTH ? 4.0 * PCLK_PERIOD_NS : 0.0), "rst_n in a commit");
    end
  endtask

  // Check the bank after a reset in a commit
  task automatic after_commit_reset(input int kind, input int offset);
    logic [31:0] data;
    int polls;
    string what;
    what = $sformatf("reset kind %0d at offset %0d", kind, offset);

    // Look for a stale busy
    polls = 0;
    do begin
      apb_read(ADDR_CTRL, data);
      polls++;
    end while (data !== 32'h0 && polls < 8);
    check(data === 32'h0, {what, ": CTRL.BUSY stale"});
    if (kind != RESET_CORE) begin
      apb_expect(ADDR_INT_ENABLE, 32'h0, {what, ": INT_ENABLE"});
      apb_expect(ADDR_RHO_INIT, 32'h800, {what, ": RHO_INIT"});
      apb_write(ADDR_INT_ENABLE, 32'h3);
    end

    // Commit again and look for a spurious interrupt
    commit_and_wait();
    apb_expect(ADDR_INT_STATUS, 32'h0, {what, ": INT_STATUS"});
  endtask

  // Measure a commit, then sweep each reset kind over it
  task automatic run_reset_both();
    realtime start;
    int offsets;
    int step;
    int frames_since_reset;
    logic [15:0] rho;
    load_case("quick");
    check_reset_values("from a random start");
    apb_write(ADDR_INT_ENABLE, 32'h3);

    // Measure the commit handshake from its access phase
    fork
      apb_write(ADDR_CTRL, 32'h1);
      begin
        @(posedge apb_penable);
        start = $realtime;
      end
    join
    commit_wait_only();
    offsets = int'(($realtime - start) / clk_period_ns) + 8;
    step = 1;
    void'($value$plusargs("sweep_step=%d", step));
    note($sformatf("commit takes at most %0.1f ns, sweeping %0d clk cycles", $realtime - start, offsets));
    irq_allowed = 1'b0;
    frames_since_reset = 0;

    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int offset = 0; offset < offsets; offset += step) begin
        reset_during_commit(kind, offset);
        after_commit_reset(kind, offset);
      end
      if (kind != RESET_BANK) begin
        frames_since_reset = 0;
      end
      note($sformatf("reset kind %0d swept over %0d offsets", kind, offsets / step));

      // Show the last committed set in a first frame
      rho = 16'h0900 + 16'(kind * 16'h111);
      apb_write(ADDR_RHO_INIT, 32'(rho));
      commit_and_wait();
      irq_allowed = 1'b1;
      if (frames_since_reset != 0) begin
        offer_loose_beats(1, 1'b1);
      end
      offer_frame(0, first_expect(rho, frames_since_reset));
      frames_since_reset++;
      wait_results();
      wait_status(FRAME_DONE, "frame after the sweep");
      clear_interrupts();
      bus_idle(2);
      irq_allowed = 1'b0;
    end
  endtask

  // Offer a frame of one grey level
  task automatic offer_flat_frame(input bit expected = 1'b1);
    frame_expect_t entry;
    @(negedge clk);
    frame_beats_accepted = 0;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      drive_beat({2'b00, 1'(beat == 0), 1'(beat % BEATS_PER_LINE == BEATS_PER_LINE - 1), {8{FLAT_LEVEL}}}, 0);
      if (frame_abort) begin
        hold_ready = 1'b0;
        pix_tvalid = 1'b0;
        return;
      end
      frame_beats_accepted++;
      hold_ready = 1'b1;
    end
    hold_ready = 1'b0;
    pix_tvalid = 1'b0;
    if (expected) begin
      entry = shape_expect(last_record_number + 1 + expect_queue.size(), 1'b0);
      entry.pixel_done_cycle = pix_fire_cycle;
      expect_queue.push_back(entry);
    end
  endtask

  // Run two flat frames without damping, so that the second one's solves fail
  task automatic failed_solve_frames(input string what);
    apb_write(ADDR_DAMPING, 32'h0);
    commit_and_wait();
    offer_flat_frame();
    offer_flat_frame();
    wait_results();
    check(last_record_flags[1] === 1'b1,
          $sformatf("run premise: flat frame without damping gave flags %h, with no failed solve", last_record_flags));
    wait_status(FRAME_DONE, what);
  endtask

  // Release 1.2: SOLVE_FAILED over the failed-solve case
  task automatic solve_failed_case();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [31:0] flags;
    bit pending_checked;
    load_case("solve_failed");
    for (int index = 5; index < FIRST_RECORD_REGISTER; index++) begin
      apb_write(register_address(index), register_reset(index));
    end
    apb_write(ADDR_INT_ENABLE, 32'h0);

    // Drop one beat, so that frame 0 of the case has no previous frame
    @(negedge clk);
    drive_beat({4'b0011, random_next(), random_next()}, 0);
    pix_tvalid = 1'b0;
    wait_status(MALFORMED, "beat before the failed-solve case");

    // Run each frame alone and read the status before and after its record
    // A record without a failed solve leaves the bit as it was, so the W1C
    // checks alone judge the clear. The frame numbers go on from the earlier
    // frames of the run, so the record is compared by its number and flags.
    pending_checked = 1'b0;
    for (int frame = 0; frame < frames_offered; frame++) begin
      flags = result_beats[frame_output[frame] * RESULT_BEATS + MAP_BEATS][63:32];
      apb_write(ADDR_INT_STATUS, ALL_STATUS);
      apb_read(ADDR_INT_STATUS, earlier);
      apply_config_group(frame);
      offer_frame(frame, shape_expect(last_record_number + 1, frame == 0));
      wait_results();
      check(last_record_flags === flags,
            $sformatf("failed-solve case frame %0d: record flags %h, expected %h", frame, last_record_flags, flags));
      wait_status(FRAME_DONE, $sformatf("failed-solve case frame %0d", frame));
      apb_read(ADDR_INT_STATUS, data);
      check_new(data[2] === (flags[1] | earlier[2]), "solve_failed_set",
                $sformatf("frame %0d with flags %h: INT_STATUS %h, and %h earlier", frame, flags, data, earlier));
      if (flags[1] && !pending_checked) begin
        solve_failed_bits();
        pending_checked = 1'b1;
      end
    end
    check(pending_checked, "run premise: the failed-solve case has no record with a failed solve");
    apb_write(ADDR_INT_STATUS, ALL_STATUS);
    note($sformatf("SOLVE_FAILED followed over the %0d frames of the failed-solve case", frames_offered));
  endtask

  // Check W1C, the reserved bits and the enable with only SOLVE_FAILED pending
  task automatic solve_failed_bits();
    logic [31:0] data;
    logic [31:0] enables [5];
    enables = '{32'h0, 32'h3, 32'h7, 32'h3, SOLVE_FAILED};

    // Leave it through writes of 0 and of the other bits
    apb_write(ADDR_INT_STATUS, 32'h0);
    apb_read(ADDR_INT_STATUS, data);
    check_new(data[2] === 1'b1, "solve_failed_w1c", $sformatf("INT_STATUS %h after writing 0", data));
    apb_write(ADDR_INT_STATUS, FRAME_DONE | MALFORMED);
    apb_read(ADDR_INT_STATUS, data);
    check(data[1:0] === 2'b00, $sformatf("INT_STATUS %h after clearing bits 1:0", data));
    check_new(data[2] === 1'b1, "solve_failed_w1c", $sformatf("INT_STATUS %h after clearing bits 1:0", data));
    apb_write(ADDR_INT_STATUS, 32'hFFFFFFF8);
    apb_read(ADDR_INT_STATUS, data);
    check_new(data[2] === 1'b1, "solve_failed_w1c", $sformatf("INT_STATUS %h after writing 1 to bits 31:3", data));
    check_new(data[31:3] === 29'h0, "reserved_bits", $sformatf("INT_STATUS %h after writing 1 to bits 31:3", data));

    // Step the enable
    foreach (enables[index]) begin
      apb_write(ADDR_INT_ENABLE, enables[index]);
      bus_idle(1);
      check_new(irq === enables[index][2], "solve_failed_irq_enable",
                $sformatf("irq %b with only SOLVE_FAILED pending and INT_ENABLE %h", irq, enables[index]));
    end

    // Clear it, which drops irq on the same edge
    apb_write(ADDR_INT_STATUS, SOLVE_FAILED);
    check_new(irq === 1'b0, "solve_failed_w1c", "irq still high after the write that cleared SOLVE_FAILED");
    apb_read(ADDR_INT_STATUS, data);
    check_new(data[2] === 1'b0, "solve_failed_w1c", $sformatf("INT_STATUS %h after writing 1 to bit 2", data));
    apb_write(ADDR_INT_ENABLE, 32'h0);
    note("SOLVE_FAILED W1C, reserved bits and enable checked");
  endtask

  // Offer a failing flat frame from a pclk edge and write 1 to bit 2 of
  // INT_STATUS back to back around the edge, counted from the start, at which
  // its record arrived last time
  // With FRAME_DONE enabled alone, irq shows the edge at which the record
  // arrives, on both releases.
  task automatic race_frame(input longint target, output longint arrival, output bit met, output bit cleared);
    longint start;
    int phase;
    arrival = -1;
    met = 1'b0;
    cleared = 1'b0;
    @(negedge pclk);
    start = pclk_cycle;
    fork
      offer_flat_frame();
      begin
        phase = PHASE_IDLE;
        while (pclk_cycle - start < RACE_LIMIT) begin
          longint edge_count;
          @(negedge pclk);
          edge_count = pclk_cycle - start;

          // See what the edge just passed did
          if (arrival < 0 && irq === 1'b1) begin
            arrival = edge_count;
            met = phase == PHASE_ACCESS && apb_done === 1'b1;
          end else if (arrival >= 0 && phase == PHASE_ACCESS && apb_done === 1'b1) begin
            cleared = 1'b1;
          end

          // Plan the next edge, so that access phases fall on the target's parity
          if (phase == PHASE_SETUP) begin
            phase = PHASE_ACCESS;
          end else if (arrival < 0 && target >= 0 && edge_count + 2 >= target - RACE_WINDOW
                       && edge_count + 2 <= target + RACE_WINDOW && (edge_count + 2 - target) % 2 == 0) begin
            phase = PHASE_SETUP;
          end else begin
            phase = PHASE_IDLE;
          end
          apb_psel = phase != PHASE_IDLE;
          apb_penable = phase == PHASE_ACCESS;
          apb_pwrite = 1'b1;
          apb_paddr = ADDR_INT_STATUS;
          apb_pwdata = SOLVE_FAILED;
          if (arrival >= 0 && phase == PHASE_IDLE) begin
            break;
          end
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    wait_results();
  endtask

  // Release 1.2: a clear in the cycle of a failed-solve record leaves it set
  task automatic solve_failed_race();
    logic [31:0] data;
    longint target;
    longint arrival;
    bit met;
    bit cleared;
    int tries;
    apb_write(ADDR_INT_ENABLE, FRAME_DONE);
    failed_solve_frames("flat frames before the race");
    target = -1;
    met = 1'b0;
    for (tries = 0; tries < RACE_TRIES && !met; tries++) begin
      apb_write(ADDR_INT_STATUS, ALL_STATUS);
      race_frame(target, arrival, met, cleared);
      check(last_record_flags[1] === 1'b1,
            $sformatf("run premise: flat frame without damping gave flags %h, with no failed solve", last_record_flags));
      check(arrival >= 0, "irq did not show FRAME_DONE of a flat frame");
      apb_read(ADDR_INT_STATUS, data);
      if (met) begin
        check_new(data[2] === 1'b1, "solve_failed_event_wins",
                  $sformatf("INT_STATUS %h after a clear at the edge of a failed-solve record", data));
      end else if (cleared) begin
        check_new(data[2] === 1'b0, "solve_failed_w1c",
                  $sformatf("INT_STATUS %h after a clear one edge after a failed-solve record", data));
      end else begin
        check_new(data[2] === 1'b1, "solve_failed_set", $sformatf("INT_STATUS %h after a failed-solve record", data));
      end
      note($sformatf("failed-solve record at pclk edge %0d of its frame, clear %0s", arrival,
                     met ? "at the same edge" : cleared ? "one edge later" : "not near it"));
      target = arrival;
    end
    check(met, $sformatf("run premise: no clear met a failed-solve record in %0d tries", tries));
    apb_write(ADDR_INT_STATUS, ALL_STATUS);
    apb_write(ADDR_INT_ENABLE, 32'h0);
  endtask

  // Release 1.2: presetn in traffic clears SOLVE_FAILED
  task automatic solve_failed_bank_reset();
    logic [31:0] data;
    failed_solve_frames("failed-solve record before presetn");
    apb_read(ADDR_INT_STATUS, data);
    check_new(data[2] === 1'b1, "solve_failed_presetn", $sformatf("INT_STATUS %h before presetn", data));
    offer_flat_frame();
    reset_bank_in_traffic("with SOLVE_FAILED set");
    apb_read(ADDR_INT_STATUS, data);
    check_new(data[2] === 1'b0, "solve_failed_presetn", $sformatf("INT_STATUS %h after presetn", data));
    wait_results();
    note("SOLVE_FAILED read after presetn in traffic");
  endtask

  // Release 1.2: rst_n alone leaves SOLVE_FAILED
  task automatic solve_failed_core_reset();
    logic [31:0] data;
    realtime release_time;
    failed_solve_frames("failed-solve record before rst_n");
    apb_read(ADDR_INT_STATUS, data);
    check_new(data[2] === 1'b1, "solve_failed_rst_n", $sformatf("INT_STATUS %h before rst_n", data));
    fork
      offer_flat_frame(1'b0);
      begin
        while (frame_beats_accepted < FRAME_BEATS / 3) begin
          @(negedge clk);
        end
        pulse_core_reset(-1, release_time);
      end
    join
    frame_abort = 1'b0;
    wait_ready(release_time, ready_bound_ns(), "rst_n with SOLVE_FAILED set");
    apb_read(ADDR_INT_STATUS, data);
    check_new(data[2] === 1'b1, "solve_failed_rst_n", $sformatf("INT_STATUS %h after rst_n", data));
    note("SOLVE_FAILED read after rst_n in a frame");
  endtask

  // Look for stray result beats after the power-on reset, then run two frames
  // A lane whose clock gate stays closed through the reset keeps the valid
  // bits of the start state, which leave as map beats once it is released.
  task automatic run_power_up();
    load_case("quick");
    repeat (STRAY_CYCLES) @(negedge clk);
    note($sformatf("%0d stray result beats after the reset", stray_results));
    run_frames(0, 1);
    wait_results();
  endtask

  // Pick the run
  initial begin : main
    read_options();
    note($sformatf("seed %0d, clk period %0.3f ns, reset length %0.1f ns", seed, clk_period_ns, reset_min_ns));
    if (test_name == "workload") begin
      ready_mode = READY_HIGH;
    end
    power_on_reset();
    note("resets released and pix_tready high");
    case (test_name)
      "workload": run_workload("workload");
      "conflict": run_workload("conflict");
      "limits": run_workload("limits");
      "backpressure": run_backpressure();
      "apb": run_apb();
      "commit": run_commit();
      "malformed": run_malformed();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "power_up": run_power_up();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
