// Register bank and crossing unit bench
`timescale 1ps/1ps

module apb_tb;
  import tateyama_pkg::*;

  localparam int PCLK_PERIOD = 10000;
  localparam int CLK_PERIOD = 667;
  localparam int RESET_MINIMUM = 40000;
  localparam int RESEND_BOUND = 8 * PCLK_PERIOD + 8 * CLK_PERIOD;

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_INT_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_INT_ENABLE     = 12'h010;
  localparam logic [11:0] ADDR_FOCAL          = 12'h020;
  localparam logic [11:0] ADDR_INV_FOCAL      = 12'h024;
  localparam logic [11:0] ADDR_CENTER         = 12'h028;
  localparam logic [11:0] ADDR_PASSES         = 12'h02C;
  localparam logic [11:0] ADDR_LEVEL0         = 12'h030;
  localparam logic [11:0] ADDR_LEVEL1         = 12'h034;
  localparam logic [11:0] ADDR_LEVEL2         = 12'h038;
  localparam logic [11:0] ADDR_DAMPING        = 12'h03C;
  localparam logic [11:0] ADDR_DEPTH_GAIN     = 12'h040;
  localparam logic [11:0] ADDR_RHO_INIT       = 12'h044;
  localparam logic [11:0] ADDR_RHO_LIMITS     = 12'h048;
  localparam logic [11:0] ADDR_REC_FRAME      = 12'h100;
  localparam logic [11:0] ADDR_REC_FLAGS      = 12'h104;
  localparam logic [11:0] ADDR_REC_TX         = 12'h108;
  localparam logic [11:0] ADDR_REC_DIVERGENCE = 12'h120;
  localparam logic [11:0] ADDR_REC_RHO_MEAN   = 12'h124;

  // Working set addresses with the bits each one keeps
  localparam logic [11:0] CONFIG_ADDRESSES [12] = '{
    ADDR_FOCAL, ADDR_INV_FOCAL, ADDR_CENTER, ADDR_PASSES, ADDR_LEVEL0, ADDR_LEVEL1,
    ADDR_LEVEL2, ADDR_DAMPING, ADDR_DEPTH_GAIN, ADDR_RHO_INIT, ADDR_RHO_LIMITS, ADDR_INT_ENABLE
  };

  // Register reset values as the register table gives them
  localparam logic [31:0] RESET_VALUES [12] = '{
    32'h0000_0A00, 32'h0000_CCCD, 32'h0077_009F, 32'h0000_003F, 32'h0000_0829, 32'h0001_0029,
    32'h0002_0029, 32'h0001_0000, 32'h0000_0C20, 32'h0000_0800, 32'hFFFF_0040, 32'h0000_0000
  };

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         rst_sync_n;
  logic         preset_sync_n;
  logic         rst;
  logic         prst;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  record_t      record;
  logic         record_valid;
  logic         malformed;
  config_t      core_config;
  logic         config_valid;

  config_t      reset_config;
  config_t      working_model;
  config_t      committed_model;
  config_t      history[$];
  config_t      last_seen_config;
  bit           last_seen_valid = 1'b0;
  int           errors = 0;
  bit           monitors_on = 1'b0;
  int           checks = 0;
  bit           short_run = 1'b0;
  bit           core_must_hold = 1'b0;
  longint       rst_release_time = -1;
  longint       resend_worst = 0;
  longint       preset_release_time = -1;
  longint       preset_resend_worst = 0;
  bit           watch_preset_resend = 1'b0;
  int           malformed_sent = 0;
  int           records_sent = 0;
  longint       capture_time = -1;
  longint       clear_time = -1;
  bit           solve_failed_model = 1'b0;
  logic         irq_at_access;
  longint       access_time = -1;
  logic         irq_before = 1'b0;
  longint       irq_rise_time = -1;

  // Named checks of SOLVE_FAILED
  typedef enum int {
    SOLVE_FAILED_SET, SOLVE_FAILED_EDGE, SOLVE_FAILED_IRQ_EDGE, SOLVE_FAILED_WRITE_ZERO,
    SOLVE_FAILED_CLEAR_ONLY, SOLVE_FAILED_EVENT_WINS, SOLVE_FAILED_CLEAR_GOOD,
    SOLVE_FAILED_IRQ_ENABLE, SOLVE_FAILED_PRESETN, SOLVE_FAILED_RST_N
  } named_check_t;
  localparam int NAMED_CHECKS = 10;
  string        check_names [NAMED_CHECKS] = '{
    "solve_failed_set", "solve_failed_edge", "solve_failed_irq_edge", "solve_failed_write_zero",
    "solve_failed_clear_only", "solve_failed_event_wins", "solve_failed_clear_good",
    "solve_failed_irq_enable", "solve_failed_presetn", "solve_failed_rst_n"
  };
  int           named_passed [NAMED_CHECKS] = '{default: 0};
  int           named_failed [NAMED_CHECKS] = '{default: 0};

  // Clocks with a random phase between them
  initial begin
    int phase;
    phase = $urandom_range(0, CLK_PERIOD - 1);
    #(phase);
    forever begin
      #(CLK_PERIOD / 2) clk = 1'b1;
      #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    int phase;
    phase = $urandom_range(0, PCLK_PERIOD - 1);
    #(phase);
    forever begin
      #(PCLK_PERIOD / 2) pclk = 1'b1;
      #(PCLK_PERIOD / 2) pclk = 1'b0;
    end
  end

  // Reset synchronizers and the registered reset stage, as in the top
  reset_sync u_clk_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(rst_sync_n)
  );

  reset_sync u_pclk_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_n_out(preset_sync_n)
  );

  always_ff @(posedge clk) begin
    rst <= !rst_sync_n;
  end

  always_ff @(posedge pclk) begin
    prst <= !preset_sync_n;
  end

  apb_regs dut (
    .pclk         (pclk),
    .prst         (prst),
    .preset_sync_n(preset_sync_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .rst_sync_n   (rst_sync_n),
    .record       (record),
    .record_valid (record_valid),
    .malformed    (malformed),
    .core_config  (core_config),
    .config_valid (config_valid)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  function automatic void expect_equal(input logic [31:0] got, input logic [31:0] expected, input string what);
    checks++;
    if (got !== expected) begin
      fail($sformatf("%s: got %h, expected %h", what, got, expected));
    end
  endfunction

  // Register view of a configuration set
  function automatic logic [31:0] config_register(input config_t set, input logic [11:0] address);
    case (address)
      ADDR_FOCAL:      return {16'd0, set.focal};
      ADDR_INV_FOCAL:  return {16'd0, set.inv_focal};
      ADDR_CENTER:     return {5'd0, set.cy2, 5'd0, set.cx2};
      ADDR_PASSES:     return {26'd0, set.passes_l0, set.passes_l1, set.passes_l2};
      ADDR_LEVEL0:     return {13'd0, set.level0.update_shift, 1'b0, set.level0.normal_shift, set.level0.residual_shift, set.level0.term_shift};
      ADDR_LEVEL1:     return {13'd0, set.level1.update_shift, 1'b0, set.level1.normal_shift, set.level1.residual_shift, set.level1.term_shift};
      ADDR_LEVEL2:     return {13'd0, set.level2.update_shift, 1'b0, set.level2.normal_shift, set.level2.residual_shift, set.level2.term_shift};
      ADDR_DAMPING:    return {1'b0, set.damping};
      ADDR_DEPTH_GAIN: return {19'd0, set.depth_shift, set.depth_gain};
      ADDR_RHO_INIT:   return {16'd0, set.rho_init};
      ADDR_RHO_LIMITS: return {set.rho_max, set.rho_min};
      default:         return '0;
    endcase
  endfunction

  function automatic config_t random_config();
    logic [223:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return config_t'(bits[$bits(config_t)-1:0]);
  endfunction

  function automatic record_t random_record();
    logic [319:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    return record_t'(bits[$bits(record_t)-1:0]);
  endfunction

  // One APB transfer; gives up when presetn falls
  task automatic apb_transfer(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    int waits;
    bit bank_ready;
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = is_write;
    apb_paddr = address | 12'($urandom_range(0, 3));
    apb_pwdata = data;
    @(posedge pclk);
    bank_ready = preset_sync_n && !prst;
    #1;
    apb_penable = 1'b1;
    waits = 0;
    completed = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        completed = 1'b1;
        break;
      end
      waits++;
      if (waits > 20) begin
        fail("apb_pready never came");
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    irq_at_access = irq;
    if (completed) begin
      access_time = $time;
    end
    if (completed && waits > 0 && bank_ready) begin
      fail("wait state outside the bank's reset");
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom;
    apb_paddr = 12'($urandom);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] ignored;
    bit error;
    bit completed;
    apb_transfer(1'b1, address, data, ignored, error, completed);
    checks++;
    if (completed && error !== expect_error) begin
      fail($sformatf("write %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    bit completed;
    apb_transfer(1'b0, address, 32'h0, data, error, completed);
    checks++;
    if (completed && error !== expect_error) begin
      fail($sformatf("read %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    expect_equal(data, expected, what);
  endtask

  // INT_STATUS as the model has it, SOLVE_FAILED included
  function automatic logic [31:0] int_status_expected(input bit malformed_set, input bit frame_done);
    return {29'd0, solve_failed_model, malformed_set, frame_done};
  endfunction

  // Write INT_STATUS with no record in flight, and clear the model with it
  task automatic clear_status(input logic [31:0] value);
    apb_write(ADDR_INT_STATUS, value, 1'b0);
    if (value[2]) begin
      solve_failed_model = 1'b0;
    end
  endtask

  function automatic void expect_named(input named_check_t name, input logic [31:0] got, input logic [31:0] expected,
                                       input string what);
    checks++;
    if (got === expected) begin
      named_passed[name]++;
    end else begin
      named_failed[name]++;
      fail($sformatf("%s: %s: got %h, expected %h", check_names[name], what, got, expected));
    end
  endfunction

  // Write a working set with noise in the bits that hold nothing
  task automatic write_working(input config_t set);
    for (int i = 0; i < 11; i++) begin
      apb_write(CONFIG_ADDRESSES[i], config_register(set, CONFIG_ADDRESSES[i]) | ~config_register('1, CONFIG_ADDRESSES[i]) & $urandom, 1'b0);
    end
    working_model = set;
  endtask

  task automatic check_working();
    for (int i = 0; i < 11; i++) begin
      read_expect(CONFIG_ADDRESSES[i], config_register(working_model, CONFIG_ADDRESSES[i]), $sformatf("working register %h", CONFIG_ADDRESSES[i]));
    end
  endtask

  task automatic commit(input bit expect_error);
    apb_write(ADDR_CTRL, 32'h1 | ($urandom & 32'hFFFF_FFFE), expect_error);
    if (!expect_error) begin
      committed_model = working_model;
      history.push_back(working_model);
    end
  endtask

  // Commit that CTRL.BUSY may refuse, as during a resend
  task automatic commit_either();
    logic [31:0] ignored;
    bit error;
    bit completed;
    apb_transfer(1'b1, ADDR_CTRL, 32'h1, ignored, error, completed);
    if (completed && !error) begin
      committed_model = working_model;
      history.push_back(working_model);
    end
  endtask

  task automatic wait_not_busy(input int limit);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      apb_read(ADDR_CTRL, data, 1'b0);
      if (data[0] == 1'b0) begin
        return;
      end
    end
    fail("CTRL.BUSY never cleared");
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic send_record(input record_t value);
    @(posedge clk);
    #1;
    record = value;
    record_valid = 1'b1;
    @(posedge clk);
    #1;
    record_valid = 1'b0;
    record = random_record();
    records_sent++;
    solve_failed_model |= value.flags[1];
  endtask

  // Record as the result stream builds it, with a failed solve or without
  function automatic record_t stream_record(input bit failed);
    record_t value;
    logic [3:0] failed_count;
    value = random_record();
    failed_count = failed ? 4'($urandom_range(1, 15)) : 4'd0;
    value.flags = {24'd0, failed_count, 2'b00, failed, failed ? 1'b0 : 1'($urandom_range(0, 1))};
    return value;
  endfunction

  task automatic send_malformed(input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #1;
      malformed = 1'b1;
      malformed_sent++;
      if (gap > 0) begin
        @(posedge clk);
        #1;
        malformed = 1'b0;
        repeat (gap - 1) @(posedge clk);
      end
    end
    @(posedge clk);
    #1;
    malformed = 1'b0;
  endtask

  task automatic reset_pulse(input bit core_side, input bit bus_side, input int length);
    if (core_side) begin
      rst_n = 1'b0;
    end
    if (bus_side) begin
      presetn = 1'b0;
      core_must_hold = !core_side && config_valid;
      solve_failed_model = 1'b0;
    end
    #(length);
    if (core_side) begin
      rst_n = 1'b1;
      rst_release_time = $time;
    end
    if (bus_side) begin
      presetn = 1'b1;
      preset_release_time = $time;
      watch_preset_resend = !core_side;
    end
  endtask

  // The core holds only whole committed sets
  always @(posedge clk) begin
    if (monitors_on && config_valid && (!last_seen_valid || core_config !== last_seen_config)) begin
      bit found;
      found = 1'b0;
      foreach (history[i]) begin
        if (core_config === history[i]) begin
          found = 1'b1;
        end
      end
      checks++;
      if (!found) begin
        fail("core holds a set that was never committed whole");
      end
      if (watch_preset_resend && core_config === reset_config && preset_release_time >= 0) begin
        if ($time - preset_release_time > preset_resend_worst) begin
          preset_resend_worst = $time - preset_release_time;
        end
        watch_preset_resend = 1'b0;
      end
    end
    last_seen_config <= core_config;
    last_seen_valid <= config_valid;
    if (config_valid && !last_seen_valid && rst_release_time >= 0) begin
      if ($time - rst_release_time > resend_worst) begin
        resend_worst = $time - rst_release_time;
      end
      if ($time - rst_release_time > longint'(RESEND_BOUND)) begin
        fail($sformatf("config_valid rose %0d ps after rst_n, beyond 8 pclk and 8 clk cycles", $time - rst_release_time));
      end
      rst_release_time = -1;
    end
    if (core_must_hold && !config_valid) begin
      fail("config_valid fell during a pclk reset alone");
    end
  end

  // Port and interrupt checks in pclk
  always @(posedge pclk) begin
    if (apb_pready && prst) begin
      fail("apb_pready high while the bank is in reset");
    end
    if (monitors_on && !prst && irq !== |(dut.int_status & dut.int_enable)) begin
      fail("irq differs from INT_STATUS & INT_ENABLE");
    end
    if (dut.record_capture) begin
      capture_time = $time;
    end
    if (dut.write && dut.address == ADDR_INT_STATUS && apb_pwdata[0]) begin
      clear_time = $time;
    end
  end

  // Edge at which irq rose, seen as a register output one edge later
  always @(posedge pclk) begin
    if (irq === 1'b1 && irq_before !== 1'b1) begin
      irq_rise_time = $time - PCLK_PERIOD;
    end
    irq_before = irq;
  end

  always @(negedge presetn) begin
    #1;
    checks++;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready did not fall at once with presetn");
    end
  end

  always @(negedge rst_n) begin
    #1;
    checks++;
    if (rst_sync_n !== 1'b0) begin
      fail("clk reset synchronizer did not assert at once");
    end
  end

  // Read every register against its reset value
  task automatic check_reset_values();
    logic [31:0] data;
    read_expect(ADDR_ID, 32'h5445_4D55, "ID");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    read_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after reset");
    for (int i = 0; i < 12; i++) begin
      read_expect(CONFIG_ADDRESSES[i], RESET_VALUES[i], $sformatf("reset value of %h", CONFIG_ADDRESSES[i]));
    end
    for (logic [11:0] address = ADDR_REC_FRAME; address <= ADDR_REC_RHO_MEAN; address += 12'd4) begin
      read_expect(address, 32'h0, $sformatf("reset value of %h", address));
    end
    apb_read(ADDR_CTRL, data, 1'b0);
  endtask

  task automatic check_record(input record_t value, input string what);
    read_expect(ADDR_REC_FRAME, value.frame_number, {what, " REC_FRAME"});
    read_expect(ADDR_REC_FLAGS, value.flags, {what, " REC_FLAGS"});
    for (int k = 0; k < 6; k++) begin
      read_expect(ADDR_REC_TX + 12'(4 * k), value.theta[k], $sformatf("%s motion %0d", what, k));
    end
    read_expect(ADDR_REC_DIVERGENCE, value.divergence, {what, " REC_DIVERGENCE"});
    read_expect(ADDR_REC_RHO_MEAN, {16'd0, value.rho_mean}, {what, " REC_RHO_MEAN"});
  endtask

  task automatic settle();
    wait_clk(200);
    @(posedge pclk);
  endtask

  // Reset at each point of a commit and of the transfers back
  task automatic reset_sweep(input bit core_side, input bit bus_side, input int steps);
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] frame_before;
    record_t     value;
    config_t     next_set;
    int          offset;
    int          arrived;
    int          dropped;
    arrived = 0;
    dropped = 0;
    $display("reset sweep: rst_n %0d presetn %0d, %0d offsets", core_side, bus_side, steps);
    for (int step = 0; step < steps; step++) begin
      bit solve_failed_before;
      apb_write(ADDR_INT_ENABLE, 32'h3, 1'b0);
      clear_status($urandom_range(0, 1) ? 32'h7 : 32'h3);
      solve_failed_before = solve_failed_model;
      apb_read(ADDR_STATUS, status_before, 1'b0);
      apb_read(ADDR_REC_FRAME, frame_before, 1'b0);
      next_set = random_config();
      write_working(next_set);
      value = random_record();
      offset = step * CLK_PERIOD + $urandom_range(0, CLK_PERIOD - 1);

      // Commit, and send a record and an event beside it
      commit(1'b0);
      fork
        begin
          #(offset);
          reset_pulse(core_side, bus_side, RESET_MINIMUM);
        end
        begin
          #($urandom_range(0, 2 * PCLK_PERIOD));
          send_record(value);
        end
        begin
          #($urandom_range(0, 2 * PCLK_PERIOD));
          send_malformed(1, 0);
        end
      join
      settle();

      // A reset of the bank returns it to reset values
      if (bus_side) begin
        working_model = reset_config;
        committed_model = reset_config;
        core_must_hold = 1'b0;
        solve_failed_model = 1'b0;
        read_expect(ADDR_INT_STATUS, 32'h0, "INT_STATUS after presetn");
        read_expect(ADDR_STATUS, 32'h0, "STATUS after presetn");
        read_expect(ADDR_REC_FRAME, 32'h0, "REC_FRAME after presetn");
        read_expect(ADDR_FOCAL, 32'h0A00, "FOCAL after presetn");
        checks++;
        if (irq !== 1'b0) begin
          fail("irq after presetn");
        end
      end else begin
        apb_read(ADDR_STATUS, data, 1'b0);
        if (data[15:0] == status_before[15:0] + 16'd1) begin
          arrived++;
          solve_failed_model = solve_failed_before | value.flags[1];
          read_expect(ADDR_REC_FRAME, value.frame_number, "record that arrived");
          read_expect(ADDR_INT_STATUS, int_status_expected(data[31:16] != status_before[31:16], 1'b1), "INT_STATUS after a record");
        end else begin
          dropped++;
          solve_failed_model = solve_failed_before;
          expect_equal({16'd0, data[15:0]}, {16'd0, status_before[15:0]}, "records after a dropped transfer");
          read_expect(ADDR_REC_FRAME, frame_before, "REC_FRAME after a dropped record");
          read_expect(ADDR_INT_STATUS, int_status_expected(data[31:16] != status_before[31:16], 1'b0), "INT_STATUS after a dropped record");
        end
        checks++;
        if (data[31:16] != status_before[31:16] && data[31:16] != status_before[31:16] + 16'd1) begin
          fail("malformed count moved by more than the one event");
        end
      end

      // The core holds the committed set, and the bank is idle
      wait_not_busy(10);
      checks++;
      if (!config_valid || core_config !== committed_model) begin
        fail($sformatf("core set differs from the committed set after the reset at offset %0d ps", offset));
      end

      // Later transfers still go through
      clear_status($urandom_range(0, 1) ? 32'h7 : 32'h3);
      apb_read(ADDR_STATUS, status_before, 1'b0);
      value = random_record();
      send_record(value);
      send_malformed(1, 0);
      next_set = random_config();
      write_working(next_set);
      commit(1'b0);
      wait_not_busy(10);
      settle();
      expect_equal(config_valid ? 32'(core_config === committed_model) : 32'h0, 32'h1, "core set after the next commit");
      apb_read(ADDR_STATUS, data, 1'b0);
      expect_equal(data, status_before + 32'h0001_0001, "STATUS after the next record and event");
      read_expect(ADDR_REC_FRAME, value.frame_number, "REC_FRAME after the next record");
      read_expect(ADDR_INT_STATUS, int_status_expected(1'b1, 1'b1), "INT_STATUS after the next record and event");
      clear_status(32'h3);
    end
    if (!bus_side) begin
      $display("  records that arrived across a reset %0d, dropped %0d", arrived, dropped);
    end
  endtask

  // Leave SOLVE_FAILED pending alone
  task automatic pend_solve_failed();
    send_record(stream_record(1'b1));
    settle();
    clear_status(32'h3);
  endtask

  // SOLVE_FAILED from records as the result stream sends them
  task automatic solve_failed_checks();
    logic [31:0] data;
    logic [31:0] enables [8];
    logic [31:0] zero_writes [7];
    record_t     value;
    int          tries;
    int          met_failed;
    int          met_good;
    longint      clear_edge;
    longint      arrival;
    tries = short_run ? 32 : 128;

    // Set by a failed solve, kept by a good record
    $display("  set by a failed solve and kept by a good record");
    apb_write(ADDR_INT_ENABLE, 32'h0, 1'b0);
    for (int i = 0; i < 16; i++) begin
      clear_status(i[1] ? 32'h3 : 32'h7);
      value = stream_record(i[0]);
      send_record(value);
      settle();
      apb_read(ADDR_INT_STATUS, data, 1'b0);
      expect_named(SOLVE_FAILED_SET, data, int_status_expected(1'b0, 1'b1),
                   $sformatf("record with flags %h, bit 2 %s before it", value.flags, i[1] ? "kept" : "cleared"));
      check_record(value, "record behind SOLVE_FAILED");
    end

    // Raised on the edge of FRAME_DONE, and irq with it
    // Reads come every second edge, so each record starts at a random edge parity.
    $display("  raised on the edge of FRAME_DONE, %0d records", tries);
    apb_write(ADDR_INT_ENABLE, 32'h4, 1'b0);
    for (int i = 0; i < tries; i++) begin
      bit seen;
      int reads;
      clear_status(32'h7);
      value = stream_record(1'b1);
      seen = 1'b0;
      reads = 0;
      repeat ($urandom_range(0, 1)) @(posedge pclk);
      fork
        begin
          #($urandom_range(0, PCLK_PERIOD));
          send_record(value);
        end
        while (!seen && reads < 40) begin
          apb_read(ADDR_INT_STATUS, data, 1'b0);
          reads++;
          expect_named(SOLVE_FAILED_EDGE, data[2], data[0], "SOLVE_FAILED against FRAME_DONE in one read");
          expect_named(SOLVE_FAILED_IRQ_EDGE, irq_at_access, data[2], "irq against SOLVE_FAILED in one read, INT_ENABLE 0x4");
          seen = data[0] | data[2];
        end
      join
      expect_named(SOLVE_FAILED_EDGE, seen, 1'b1, "INT_STATUS rose within 40 reads of a failed-solve record");
      settle();
    end

    // A clear of bit 2 on the edge at which a record arrives
    // FRAME_DONE alone is enabled, so irq rises on the arrival edge.
    $display("  a clear of bit 2 swept across the arrival of %0d records", tries);
    apb_write(ADDR_INT_ENABLE, 32'h1, 1'b0);
    met_failed = 0;
    met_good = 0;
    for (int i = 0; i < tries; i++) begin
      bit failed;
      int delay;
      failed = i[0];
      if (failed) begin
        clear_status(32'h7);
      end else begin
        pend_solve_failed();
      end
      delay = (i / 2) * 4 * PCLK_PERIOD / (tries / 2) + $urandom_range(0, 300);
      irq_rise_time = -1;
      clear_edge = -1;
      value = stream_record(failed);
      fork
        send_record(value);
        begin
          #(delay);
          apb_write(ADDR_INT_STATUS, 32'h4, 1'b0);
          clear_edge = access_time;
        end
      join
      settle();
      arrival = irq_rise_time;
      apb_read(ADDR_INT_STATUS, data, 1'b0);
      if (failed) begin
        met_failed += int'(arrival == clear_edge);
        solve_failed_model = arrival >= clear_edge;
        expect_named(SOLVE_FAILED_EVENT_WINS, arrival >= 0, 1'b1, "irq rose with FRAME_DONE");
        expect_named(SOLVE_FAILED_EVENT_WINS, data, int_status_expected(1'b0, 1'b1),
                     $sformatf("failed-solve record at %0d ps, clear at %0d ps", arrival, clear_edge));
      end else begin
        met_good += int'(arrival == clear_edge);
        solve_failed_model = 1'b0;
        expect_named(SOLVE_FAILED_CLEAR_GOOD, arrival >= 0, 1'b1, "irq rose with FRAME_DONE");
        expect_named(SOLVE_FAILED_CLEAR_GOOD, data, int_status_expected(1'b0, 1'b1),
                     $sformatf("good record at %0d ps, clear at %0d ps", arrival, clear_edge));
      end
    end
    $display("  clear and record met on one edge: failed solve %0d times, good record %0d times", met_failed, met_good);
    expect_named(SOLVE_FAILED_EVENT_WINS, met_failed > 0, 1'b1, "a clear met a failed-solve record on one edge");
    expect_named(SOLVE_FAILED_CLEAR_GOOD, met_good > 0, 1'b1, "a clear met a good record on one edge");

    // Writes with bit 2 at 0 leave it
    $display("  writes of 0 and a write of 1 to bit 2");
    apb_write(ADDR_INT_ENABLE, 32'h0, 1'b0);
    pend_solve_failed();
    zero_writes = '{32'h0, 32'h1, 32'h2, 32'h3, 32'hFFFF_FFF8, 32'hFFFF_FFFB, $urandom & 32'hFFFF_FFFB};
    foreach (zero_writes[i]) begin
      clear_status(zero_writes[i]);
      apb_read(ADDR_INT_STATUS, data, 1'b0);
      expect_named(SOLVE_FAILED_WRITE_ZERO, data, 32'h4, $sformatf("INT_STATUS after writing %h", zero_writes[i]));
    end

    // A write of 1 to bit 2 clears bit 2 alone
    for (int pending = 0; pending < 4; pending++) begin
      clear_status(32'h7);
      if (pending[1]) begin
        send_malformed(1, 0);
      end
      send_record(stream_record(1'b1));
      settle();
      if (!pending[0]) begin
        clear_status(32'h1);
      end
      apb_read(ADDR_INT_STATUS, data, 1'b0);
      expect_named(SOLVE_FAILED_CLEAR_ONLY, data, {29'd1, 1'(pending[1]), 1'(pending[0])}, "INT_STATUS before the clear");
      clear_status(32'h4 | ($urandom & 32'hFFFF_FFF8));
      apb_read(ADDR_INT_STATUS, data, 1'b0);
      expect_named(SOLVE_FAILED_CLEAR_ONLY, data, {30'd0, 1'(pending[1]), 1'(pending[0])}, "INT_STATUS after writing 1 to bit 2");
    end

    // INT_ENABLE bit 2 gates irq from the edge of its write
    $display("  INT_ENABLE bit 2 and irq");
    clear_status(32'h7);
    pend_solve_failed();
    enables = '{32'h0, 32'h3, 32'h7, 32'h3, 32'h4, 32'h0, 32'hFFFF_FFFC, $urandom};
    foreach (enables[i]) begin
      apb_write(ADDR_INT_ENABLE, enables[i], 1'b0);
      expect_named(SOLVE_FAILED_IRQ_ENABLE, irq, enables[i][2], $sformatf("irq on the edge that writes INT_ENABLE %h", enables[i]));
      @(posedge pclk);
      #1;
      expect_named(SOLVE_FAILED_IRQ_ENABLE, irq, enables[i][2], $sformatf("irq a cycle after INT_ENABLE %h", enables[i]));
    end
    apb_write(ADDR_INT_ENABLE, 32'h4, 1'b0);
    clear_status(32'h4);
    expect_named(SOLVE_FAILED_IRQ_ENABLE, irq, 1'b0, "irq on the edge of the clearing write");
    send_malformed(1, 0);
    send_record(stream_record(1'b0));
    settle();
    expect_named(SOLVE_FAILED_IRQ_ENABLE, irq, 1'b0, "irq with bits 1:0 pending and INT_ENABLE 0x4");
    clear_status(32'h3);

    // presetn clears it
    $display("  presetn and rst_n");
    pend_solve_failed();
    apb_write(ADDR_INT_ENABLE, 32'h4, 1'b0);
    apb_read(ADDR_INT_STATUS, data, 1'b0);
    expect_named(SOLVE_FAILED_PRESETN, data, 32'h4, "INT_STATUS before presetn");
    expect_named(SOLVE_FAILED_PRESETN, irq, 1'b1, "irq before presetn");
    #($urandom_range(0, PCLK_PERIOD));
    reset_pulse(1'b0, 1'b1, RESET_MINIMUM);
    working_model = reset_config;
    committed_model = reset_config;
    core_must_hold = 1'b0;
    @(posedge pclk);
    #1;
    expect_named(SOLVE_FAILED_PRESETN, irq, 1'b0, "irq after presetn");
    apb_read(ADDR_INT_STATUS, data, 1'b0);
    expect_named(SOLVE_FAILED_PRESETN, data, 32'h0, "INT_STATUS after presetn");
    apb_read(ADDR_INT_ENABLE, data, 1'b0);
    expect_named(SOLVE_FAILED_PRESETN, data, 32'h0, "INT_ENABLE after presetn");
    wait_not_busy(10);
    settle();

    // rst_n alone leaves it, during the reset and after
    pend_solve_failed();
    apb_write(ADDR_INT_ENABLE, 32'h4, 1'b0);
    fork
      reset_pulse(1'b1, 1'b0, RESET_MINIMUM);
      repeat (4) begin
        apb_read(ADDR_INT_STATUS, data, 1'b0);
        expect_named(SOLVE_FAILED_RST_N, data, 32'h4, "INT_STATUS during rst_n");
        expect_named(SOLVE_FAILED_RST_N, irq_at_access, 1'b1, "irq during rst_n");
      end
    join
    wait_not_busy(12);
    settle();
    apb_read(ADDR_INT_STATUS, data, 1'b0);
    expect_named(SOLVE_FAILED_RST_N, data, 32'h4, "INT_STATUS after rst_n");
    expect_named(SOLVE_FAILED_RST_N, irq_at_access, 1'b1, "irq after rst_n");
    checks++;
    if (core_config !== committed_model) begin
      fail("core does not hold the committed set after rst_n");
    end
    clear_status(32'h7);
    apb_write(ADDR_INT_ENABLE, 32'h0, 1'b0);
  endtask

  initial begin
    int seed;
    logic [31:0] data;
    record_t first;
    record_t second;
    int coincident;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    short_run = $test$plusargs("short");
    $display("register bank bench, seed %0d", seed);
    if (short_run) begin
      $display("short run");
    end

    reset_config = config_t'({16'h0A00, 16'hCCCD, 11'd159, 11'd119, 2'd3, 2'd3, 2'd3,
                              3'd0, 5'd2, 5'd1, 5'd9, 3'd1, 5'd0, 5'd1, 5'd9, 3'd2, 5'd0, 5'd1, 5'd9,
                              31'h0001_0000, 8'h20, 5'h0C, 16'h0800, 16'h0040, 16'hFFFF});
    working_model = reset_config;
    committed_model = reset_config;
    history.push_back(reset_config);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    record = '0;
    record_valid = 1'b0;
    malformed = 1'b0;

    // Both resets at their minimum from the random start state
    $display("step 1: both resets for 40 ns from a random start state");
    rst_n = 1'b1;
    presetn = 1'b1;
    #($urandom_range(1, 5000));
    reset_pulse(1'b1, 1'b1, RESET_MINIMUM);
    monitors_on = 1'b1;
    settle();
    checks++;
    if (!config_valid || core_config !== reset_config) begin
      fail("core does not hold the reset-value set after both resets");
    end

    $display("step 2: reset values, unmapped addresses and read-only registers");
    check_reset_values();
    foreach (CONFIG_ADDRESSES[i]) begin
      apb_read(CONFIG_ADDRESSES[i], data, 1'b0);
    end
    for (int i = 0; i < 40; i++) begin
      logic [11:0] address;
      address = 12'($urandom);
      if ((address >= 12'h014 && address < 12'h020) || (address >= 12'h04C && address < 12'h100) || address >= 12'h128) begin
        apb_read(address, data, 1'b1);
        expect_equal(data, 32'h0, "unmapped read");
        apb_write(address, $urandom, 1'b1);
      end
    end
    apb_read(12'h014, data, 1'b1);
    apb_write(12'h014, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'h128, data, 1'b1);
    apb_write(12'hFFC, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    for (logic [11:0] address = ADDR_REC_FRAME; address <= ADDR_REC_RHO_MEAN; address += 12'd4) begin
      apb_write(address, 32'hFFFF_FFFF, 1'b1);
    end
    check_reset_values();

    $display("step 3: working set writes with noise in unused bits");
    write_working(random_config());
    check_working();
    apb_write(ADDR_INT_ENABLE, 32'hFFFF_FFFC, 1'b0);
    read_expect(ADDR_INT_ENABLE, 32'h4, "INT_ENABLE keeps bits 2:0 only");
    apb_write(ADDR_INT_ENABLE, 32'h0, 1'b0);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
    read_expect(ADDR_CTRL, 32'h0, "CTRL write without COMMIT");
    checks++;
    if (core_config !== reset_config) begin
      fail("working set writes reached the core without a commit");
    end

    $display("step 4: commit, commit while busy, working writes while busy");
    commit(1'b0);
    read_expect(ADDR_CTRL, 32'h1, "CTRL.BUSY right after a commit");
    write_working(random_config());
    commit(1'b0);
    commit(1'b1);
    apb_write(ADDR_FOCAL, 32'h0000_1357, 1'b0);
    working_model.focal = 16'h1357;
    wait_not_busy(10);
    settle();
    checks++;
    if (core_config !== committed_model || committed_model.focal == 16'h1357) begin
      fail("core set is not the commit before the refused one");
    end
    check_working();
    commit(1'b0);
    wait_not_busy(10);
    settle();
    checks++;
    if (core_config !== committed_model) begin
      fail("core set is not the second commit");
    end
    for (int i = 0; i < (short_run ? 5 : 40); i++) begin
      write_working(random_config());
      commit(1'b0);
      if ($urandom_range(0, 1) == 1) begin
        commit(1'b1);
        apb_write(ADDR_FOCAL, $urandom, 1'b0);
        apb_read(ADDR_FOCAL, data, 1'b0);
        working_model.focal = data[15:0];
      end
      wait_not_busy(10);
    end
    settle();
    checks++;
    if (core_config !== committed_model) begin
      fail("core set is not the last commit");
    end

    $display("step 5: records, snapshot and FRAME_DONE");
    first = random_record();
    second = random_record();
    send_record(first);
    settle();
    read_expect(ADDR_STATUS, 32'h0000_0001, "STATUS after one record");
    read_expect(ADDR_INT_STATUS, int_status_expected(1'b0, 1'b1), "FRAME_DONE after one record");
    checks++;
    if (irq !== 1'b0) begin
      fail("irq with INT_ENABLE clear");
    end
    apb_write(ADDR_INT_ENABLE, 32'h1, 1'b0);
    @(posedge pclk);
    checks++;
    if (irq !== 1'b1) begin
      fail("irq low with FRAME_DONE enabled");
    end
    check_record(first, "first record");
    send_record(second);
    settle();
    read_expect(ADDR_REC_FLAGS, first.flags, "snapshot kept when a record arrives");
    read_expect(ADDR_REC_TX + 12'd8, first.theta[2], "snapshot kept when a record arrives");
    check_record(second, "second record");
    clear_status(32'h0);
    read_expect(ADDR_INT_STATUS, int_status_expected(1'b0, 1'b1), "INT_STATUS after writing 0");
    clear_status(32'h1);
    read_expect(ADDR_INT_STATUS, int_status_expected(1'b0, 1'b0), "INT_STATUS after writing 1");
    @(posedge pclk);
    checks++;
    if (irq !== 1'b0) begin
      fail("irq stays high after the clear");
    end
    send_record(random_record());
    wait_clk(300);
    send_record(first);
    settle();
    check_record(first, "newer of two records");
    read_expect(ADDR_STATUS, 32'h0000_0004, "STATUS after four records");

    $display("step 6: malformed events, single, in bursts and past the counter's wrap");
    send_malformed(1, 0);
    settle();
    read_expect(ADDR_STATUS, 32'h0001_0004, "STATUS after one malformed frame");
    read_expect(ADDR_INT_STATUS, int_status_expected(1'b1, 1'b1), "INT_STATUS after one malformed frame");
    send_malformed(short_run ? 300 : 70000, 0);
    send_malformed(50, 3);
    settle();
    read_expect(ADDR_STATUS, {16'(malformed_sent), 16'd4}, "malformed count after bursts");
    clear_status(32'h3);

    $display("step 7: an event and a clear in the same pclk cycle");
    coincident = 0;
    for (int i = 0; i < (short_run ? 20 : 120); i++) begin
      int delay;
      delay = 15000 + i * 371;
      capture_time = -1;
      clear_time = -1;
      fork
        begin
          send_record(random_record());
        end
        begin
          #(delay);
          apb_write(ADDR_INT_STATUS, 32'h1, 1'b0);
        end
      join
      settle();
      apb_read(ADDR_INT_STATUS, data, 1'b0);
      checks++;
      if (capture_time == clear_time) begin
        coincident++;
      end
      if (data[0] !== (capture_time >= clear_time)) begin
        fail($sformatf("FRAME_DONE %b with the event at %0d and the clear at %0d", data[0], capture_time, clear_time));
      end
      expect_equal({data[31:1], 1'b0}, int_status_expected(1'b0, 1'b0), "INT_STATUS bits 31:1 after an event and a clear of bit 0");
      clear_status(32'h1);
    end
    $display("  event and clear met in the same cycle %0d times", coincident);
    checks++;
    if (coincident == 0) begin
      fail("the sweep never met an event and a clear in one cycle");
    end

    $display("step 8: transfers in the first cycle after presetn");
    for (int i = 0; i < 8; i++) begin
      #($urandom_range(0, PCLK_PERIOD));
      reset_pulse(1'b0, 1'b1, RESET_MINIMUM + $urandom_range(0, 3 * PCLK_PERIOD));
      working_model = reset_config;
      committed_model = reset_config;
      core_must_hold = 1'b0;
      @(posedge pclk);
      apb_write(ADDR_FOCAL, 32'h1234, 1'b0);
      apb_write(ADDR_ID, 32'h1234, 1'b1);
      read_expect(ADDR_FOCAL, 32'h1234, "FOCAL written in the first cycle after presetn");
      apb_write(ADDR_FOCAL, 32'h0A00, 1'b0);
      wait_not_busy(10);
      settle();
      checks++;
      if (core_config !== reset_config) begin
        fail("core does not hold the reset-value set after presetn");
      end
    end

    $display("step 9: BUSY during a long rst_n, and a commit then");
    rst_n = 1'b0;
    wait_clk(20);
    repeat (4) @(posedge pclk);
    read_expect(ADDR_CTRL, 32'h0, "CTRL.BUSY during rst_n");
    write_working(random_config());
    commit(1'b0);
    read_expect(ADDR_CTRL, 32'h0, "CTRL.BUSY after a commit during rst_n");
    rst_n = 1'b1;
    rst_release_time = $time;
    wait_not_busy(12);
    settle();
    checks++;
    if (core_config !== committed_model) begin
      fail("core does not hold the set committed during rst_n");
    end
    write_working(random_config());
    commit(1'b0);
    #($urandom_range(0, PCLK_PERIOD));
    reset_pulse(1'b1, 1'b0, RESET_MINIMUM);
    @(posedge pclk);
    commit_either();
    wait_not_busy(12);
    settle();
    checks++;
    if (core_config !== committed_model) begin
      fail("core does not hold the set committed in the first cycle after rst_n");
    end

    $display("step 10: rst_n resends the committed set, not the working set");
    for (int i = 0; i < 4; i++) begin
      write_working(random_config());
      commit(1'b0);
      wait_not_busy(10);
      write_working(random_config());
      #($urandom_range(0, PCLK_PERIOD));
      reset_pulse(1'b1, 1'b0, RESET_MINIMUM);
      wait_not_busy(12);
      settle();
      checks++;
      if (core_config !== committed_model) begin
        fail("core does not hold the committed set after rst_n");
      end
    end

    $display("step 11: resets at 40 ns in each clk cycle of the handshakes");
    reset_sweep(1'b1, 1'b0, short_run ? 12 : 140);
    reset_sweep(1'b0, 1'b1, short_run ? 12 : 140);
    reset_sweep(1'b1, 1'b1, short_run ? 12 : 140);

    $display("step 12: SOLVE_FAILED from records with and without a failed solve");
    solve_failed_checks();

    $display("resend after rst_n: worst %0d ps (bound %0d ps)", resend_worst, RESEND_BOUND);
    $display("reset-value set after presetn: worst %0d ps", preset_resend_worst);
    foreach (check_names[i]) begin
      $display("check %s: %0d passed, %0d failed", check_names[i], named_passed[i], named_failed[i]);
      if (named_passed[i] + named_failed[i] == 0) begin
        fail($sformatf("%s never ran", check_names[i]));
      end
    end
    $display("checks %0d, records sent %0d, malformed events sent %0d", checks, records_sent, malformed_sent);
    if (errors != 0) begin
      $fatal(1, "FAIL apb_tb: %0d errors", errors);
    end
    $display("PASS apb_tb");
    $finish;
  end

endmodule
