// APB register bank and its crossings
module apb_regs
  import tateyama_pkg::*;
(
  input  logic        pclk,
  input  logic        prst,
  input  logic        preset_sync_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rst_sync_n,
  input  record_t     record,
  input  logic        record_valid,
  input  logic        malformed,
  output config_t     core_config,
  output logic        config_valid
);

  // Register map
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
  localparam logic [11:0] ADDR_REC_TY         = 12'h10C;
  localparam logic [11:0] ADDR_REC_TZ         = 12'h110;
  localparam logic [11:0] ADDR_REC_WX         = 12'h114;
  localparam logic [11:0] ADDR_REC_WY         = 12'h118;
  localparam logic [11:0] ADDR_REC_WZ         = 12'h11C;
  localparam logic [11:0] ADDR_REC_DIVERGENCE = 12'h120;
  localparam logic [11:0] ADDR_REC_RHO_MEAN   = 12'h124;

  localparam logic [31:0] ID_VALUE = 32'h54454D55;

  // Reset values of the working and committed sets
  localparam config_t CONFIG_RESET = '{
    focal:       16'h0A00,
    inv_focal:   16'hCCCD,
    cx2:         11'd159,
    cy2:         11'd119,
    passes_l0:   2'd3,
    passes_l1:   2'd3,
    passes_l2:   2'd3,
    level0:      '{update_shift: 3'd0, normal_shift: 5'd2, residual_shift: 5'd1, term_shift: 5'd9},
    level1:      '{update_shift: 3'd1, normal_shift: 5'd0, residual_shift: 5'd1, term_shift: 5'd9},
    level2:      '{update_shift: 3'd2, normal_shift: 5'd0, residual_shift: 5'd1, term_shift: 5'd9},
    damping:     31'h0001_0000,
    depth_gain:  8'h20,
    depth_shift: 5'h0C,
    rho_init:    16'h0800,
    rho_min:     16'h0040,
    rho_max:     16'hFFFF
  };

  // Snapshot of a record without its frame number
  typedef struct packed {
    logic [31:0]      flags;
    logic [5:0][31:0] theta;
    logic [31:0]      divergence;
    logic [15:0]      rho_mean;
  } snapshot_t;

  logic [11:0] address;
  logic        access;
  logic        mapped;
  logic        writable;
  logic        refused;
  logic        write;
  logic [31:0] read_data;
  logic        commit;
  logic        take_snapshot;

  config_t     working;
  config_t     committed;
  logic        config_busy;
  logic        config_capture;

  record_t     record_held;
  logic        record_load;
  logic        record_request;
  logic        record_capture;
  record_t     latest;
  snapshot_t   snapshot;

  logic [15:0] malformed_pending;
  logic [15:0] malformed_held;
  logic        malformed_send;
  logic        malformed_busy;
  logic        malformed_capture;
  logic [15:0] malformed_arrived;
  logic        malformed_add;

  logic [15:0] record_count;
  logic [15:0] malformed_count;
  logic [2:0]  int_status;
  logic [2:0]  int_enable;
  logic [2:0]  int_status_next;
  logic [2:0]  int_enable_next;
  logic [2:0]  int_clear;

  logic        clk_ready;
  logic        pclk_ready;

  logic        config_enable;
  logic        config_clk;
  config_t     core_config_next;
  logic        config_valid_next;
  logic        record_enable;
  logic        record_clk;
  record_t     record_held_next;
  logic        malformed_enable;
  logic        malformed_clk;
  logic [15:0] malformed_pending_next;
  logic [15:0] malformed_held_next;

  // Open the port only when the bank leaves its reset
  assign apb_pready = preset_sync_n & !prst;

  // Decode the access phase
  assign address = {apb_paddr[11:2], 2'b00};
  assign access = apb_psel & apb_penable;

  // Pack and unpack the per-level registers
  function automatic logic [31:0] level_word(input level_config_t level);
    return {13'd0, level.update_shift, 1'b0, level.normal_shift, level.residual_shift, level.term_shift};
  endfunction

  function automatic level_config_t level_fields(input logic [31:0] data);
    level_config_t level;
    level.update_shift = data[18:16];
    level.normal_shift = data[14:10];
    level.residual_shift = data[9:5];
    level.term_shift = data[4:0];
    return level;
  endfunction

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    writable = 1'b1;
    case (address)
      ADDR_ID: begin
        read_data = ID_VALUE;
        writable = 1'b0;
      end
      ADDR_CTRL:       read_data = {31'd0, config_busy};
      ADDR_STATUS: begin
        read_data = {malformed_count, record_count};
        writable = 1'b0;
      end
      ADDR_INT_STATUS: read_data = {29'd0, int_status};
      ADDR_INT_ENABLE: read_data = {29'd0, int_enable};
      ADDR_FOCAL:      read_data = {16'd0, working.focal};
      ADDR_INV_FOCAL:  read_data = {16'd0, working.inv_focal};
      ADDR_CENTER:     read_data = {5'd0, working.cy2, 5'd0, working.cx2};
      ADDR_PASSES:     read_data = {26'd0, working.passes_l0, working.passes_l1, working.passes_l2};
      ADDR_LEVEL0:     read_data = level_word(working.level0);
      ADDR_LEVEL1:     read_data = level_word(working.level1);
      ADDR_LEVEL2:     read_data = level_word(working.level2);
      ADDR_DAMPING:    read_data = {1'b0, working.damping};
      ADDR_DEPTH_GAIN: read_data = {19'd0, working.depth_shift, working.depth_gain};
      ADDR_RHO_INIT:   read_data = {16'd0, working.rho_init};
      ADDR_RHO_LIMITS: read_data = {working.rho_max, working.rho_min};
      ADDR_REC_FRAME: begin
        read_data = latest.frame_number;
        writable = 1'b0;
      end
      ADDR_REC_FLAGS: begin
        read_data = snapshot.flags;
        writable = 1'b0;
      end
      ADDR_REC_TX: begin
        read_data = snapshot.theta[0];
        writable = 1'b0;
      end
      ADDR_REC_TY: begin
        read_data = snapshot.theta[1];
        writable = 1'b0;
      end
      ADDR_REC_TZ: begin
        read_data = snapshot.theta[2];
        writable = 1'b0;
      end
      ADDR_REC_WX: begin
        read_data = snapshot.theta[3];
        writable = 1'b0;
      end
      ADDR_REC_WY: begin
        read_data = snapshot.theta[4];
        writable = 1'b0;
      end
      ADDR_REC_WZ: begin
        read_data = snapshot.theta[5];
        writable = 1'b0;
      end
      ADDR_REC_DIVERGENCE: begin
        read_data = snapshot.divergence;
        writable = 1'b0;
      end
      ADDR_REC_RHO_MEAN: begin
        read_data = {16'd0, snapshot.rho_mean};
        writable = 1'b0;
      end
      default: begin
        mapped = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  // Refuse unmapped addresses, read-only writes and a commit while busy
  assign refused = !mapped | (apb_pwrite & !writable) | (apb_pwrite & (address == ADDR_CTRL) & apb_pwdata[0] & config_busy);
  assign write = access & apb_pwrite & !refused;
  assign commit = write & (address == ADDR_CTRL) & apb_pwdata[0];
  assign take_snapshot = access & !apb_pwrite & (address == ADDR_REC_FRAME);

  assign apb_prdata = (access & !apb_pwrite) ? read_data : '0;
  assign apb_pslverr = access & refused;

  // Working set
  always_ff @(posedge pclk) begin
    if (prst) begin
      working <= CONFIG_RESET;
    end else if (write) begin
      case (address)
        ADDR_FOCAL:     working.focal <= apb_pwdata[15:0];
        ADDR_INV_FOCAL: working.inv_focal <= apb_pwdata[15:0];
        ADDR_CENTER: begin
          working.cx2 <= apb_pwdata[10:0];
          working.cy2 <= apb_pwdata[26:16];
        end
        ADDR_PASSES: begin
          working.passes_l2 <= apb_pwdata[1:0];
          working.passes_l1 <= apb_pwdata[3:2];
          working.passes_l0 <= apb_pwdata[5:4];
        end
        ADDR_LEVEL0:    working.level0 <= level_fields(apb_pwdata);
        ADDR_LEVEL1:    working.level1 <= level_fields(apb_pwdata);
        ADDR_LEVEL2:    working.level2 <= level_fields(apb_pwdata);
        ADDR_DAMPING:   working.damping <= apb_pwdata[30:0];
        ADDR_DEPTH_GAIN: begin
          working.depth_gain <= apb_pwdata[7:0];
          working.depth_shift <= apb_pwdata[12:8];
        end
        ADDR_RHO_INIT:  working.rho_init <= apb_pwdata[15:0];
        ADDR_RHO_LIMITS: begin
          working.rho_min <= apb_pwdata[15:0];
          working.rho_max <= apb_pwdata[31:16];
        end
        default: ;
      endcase
    end
  end

  // Committed set, held while its request is high
  always_ff @(posedge pclk) begin
    if (prst) begin
      committed <= CONFIG_RESET;
    end else if (commit) begin
      committed <= working;
    end
  end

  // Reset state of each side, seen from the other
  sync_2ff u_clk_ready_sync (
    .clk(pclk),
    .d  (rst_sync_n),
    .q  (clk_ready)
  );

  sync_2ff u_pclk_ready_sync (
    .clk(clk),
    .d  (preset_sync_n),
    .q  (pclk_ready)
  );

  // Configuration from pclk to clk, sent again after either reset
  handshake_crossing #(
    .RESEND(1'b1)
  ) u_config_crossing (
    .source_clk            (pclk),
    .source_rst            (prst),
    .source_peer_ready     (clk_ready),
    .source_send           (commit),
    .source_busy           (config_busy),
    .source_request        (),
    .destination_clk       (clk),
    .destination_rst       (rst),
    .destination_peer_ready(pclk_ready),
    .destination_capture   (config_capture)
  );

  // Clock the core's pending copy on a capture or a reset
  assign config_enable = config_capture
                       | rst;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  // Check that the copy holds while the gate is closed
  // Case equality counts an unknown as held, because the held copies stay
  // unknown in four-state runs until their first load.
  a_config_hold: assert property (@(posedge clk) !config_enable |->
    ({core_config_next, config_valid_next} === {core_config, config_valid}));

  // Core's pending copy
  always_comb begin
    core_config_next = core_config;
    config_valid_next = config_valid;
    if (config_capture) begin
      core_config_next = committed;
    end
    if (rst) begin
      config_valid_next = 1'b0;
    end else if (config_capture) begin
      config_valid_next = 1'b1;
    end
  end

  always_ff @(posedge config_clk) begin
    core_config <= core_config_next;
    config_valid <= config_valid_next;
  end

  // Hold each record for its transfer to pclk
  assign record_load = record_valid & !record_request & pclk_ready & !rst;

  // Clock the held record only when it loads
  assign record_enable = record_load;

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (record_enable),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  a_record_hold: assert property (@(posedge clk) !record_enable |-> (record_held_next === record_held));

  assign record_held_next = record_load ? record : record_held;

  // Load the held record on every gated edge
  // The gate opens exactly on record_load, so it is the register's only enable.
  always_ff @(posedge record_clk) begin
    record_held <= record;
  end

  handshake_crossing #(
    .RESEND(1'b0)
  ) u_record_crossing (
    .source_clk            (clk),
    .source_rst            (rst),
    .source_peer_ready     (pclk_ready),
    .source_send           (record_load),
    .source_busy           (),
    .source_request        (record_request),
    .destination_clk       (pclk),
    .destination_rst       (prst),
    .destination_peer_ready(clk_ready),
    .destination_capture   (record_capture)
  );

  // Count malformed frames until the bank takes them
  assign malformed_send = (malformed_pending != '0) & !malformed_busy & pclk_ready & !rst;

  // Clock the count on an event, a send or a clear
  assign malformed_enable = malformed
                          | malformed_send
                          | rst
                          | !pclk_ready;

  clock_gate u_malformed_gate (
    .clk        (clk),
    .enable     (malformed_enable),
    .test_enable(scan_en),
    .gated_clk  (malformed_clk)
  );

  a_malformed_hold: assert property (@(posedge clk) !malformed_enable |->
    ({malformed_pending_next, malformed_held_next} === {malformed_pending, malformed_held}));

  always_comb begin
    malformed_held_next = malformed_held;
    if (rst || !pclk_ready) begin
      malformed_pending_next = '0;
    end else if (malformed_send) begin
      malformed_pending_next = {15'd0, malformed};
    end else begin
      malformed_pending_next = malformed_pending + {15'd0, malformed};
    end
    if (malformed_send) begin
      malformed_held_next = malformed_pending;
    end
  end

  always_ff @(posedge malformed_clk) begin
    malformed_pending <= malformed_pending_next;
    malformed_held <= malformed_held_next;
  end

  handshake_crossing #(
    .RESEND(1'b0)
  ) u_event_crossing (
    .source_clk            (clk),
    .source_rst            (rst),
    .source_peer_ready     (pclk_ready),
    .source_send           (malformed_send),
    .source_busy           (malformed_busy),
    .source_request        (),
    .destination_clk       (pclk),
    .destination_rst       (prst),
    .destination_peer_ready(clk_ready),
    .destination_capture   (malformed_capture)
  );

  // Latest record and the snapshot that REC_FRAME takes
  always_ff @(posedge pclk) begin
    if (prst) begin
      latest <= '0;
      snapshot <= '0;
    end else begin
      if (record_capture) begin
        latest <= record_held;
      end
      if (take_snapshot) begin
        snapshot.flags <= latest.flags;
        snapshot.theta <= latest.theta;
        snapshot.divergence <= latest.divergence;
        snapshot.rho_mean <= latest.rho_mean;
      end
    end
  end

  // Capture the malformed count before adding it, so that the crossing ends in a plain register
  always_ff @(posedge pclk) begin
    if (malformed_capture) begin
      malformed_arrived <= malformed_held;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      malformed_add <= 1'b0;
    end else begin
      malformed_add <= malformed_capture;
    end
  end

  // Status counters
  always_ff @(posedge pclk) begin
    if (prst) begin
      record_count <= '0;
      malformed_count <= '0;
    end else begin
      if (record_capture) begin
        record_count <= record_count + 16'd1;
      end
      if (malformed_add) begin
        malformed_count <= malformed_count + malformed_arrived;
      end
    end
  end

  // Interrupt status, where an event beats a clear
  // SOLVE_FAILED reads the held record at its capture, as the latest copy does,
  // because the record stays still while its request is high.
  assign int_clear = (write && address == ADDR_INT_STATUS) ? apb_pwdata[2:0] : 3'b000;
  assign int_status_next = (int_status & ~int_clear) | {record_capture & record_held.flags[1], malformed_add, record_capture};
  assign int_enable_next = (write && address == ADDR_INT_ENABLE) ? apb_pwdata[2:0] : int_enable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      int_status <= '0;
      int_enable <= '0;
      irq <= 1'b0;
    end else begin
      int_status <= int_status_next;
      int_enable <= int_enable_next;
      irq <= |(int_status_next & int_enable_next);
    end
  end

endmodule
