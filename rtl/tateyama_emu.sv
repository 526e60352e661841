// Tateyama-EMU top level
module tateyama_emu #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,

  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,
  output logic        res_tuser,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import tateyama_pkg::*;

  logic                                              clk_rst_n;
  logic                                              pclk_rst_n;
  logic                                              ingest_rst;
  logic                                              control_rst;
  logic                                              frame_rst;
  logic                                              depth_rst;
  logic                                              accum_rst;
  logic                                              solver_rst;
  logic                                              stream_rst;
  logic                                              regs_rst;
  logic                                              regs_prst;
  logic [LANES-1:0]                                  lane_rst;

  logic                                              ingest_tready;
  logic                                              frame_start;
  logic                                              frame_done;
  logic                                              malformed;
  logic                                              wr_valid;
  logic [1:0]                                        wr_level;
  logic [6:0]                                        wr_row;
  logic [2:0]                                        wr_word;
  logic [255:0]                                      wr_data;

  config_t                                           pending_config;
  logic                                              config_valid;
  config_t                                           active_config;
  record_t                                           record;
  logic                                              record_valid;

  logic                                              accept;
  logic                                              current_group;
  logic [1:0]                                        level;
  logic                                              final_pass;
  logic                                              no_previous;
  level_config_t                                     level_config;
  logic                                              pass_start;
  logic                                              issue_valid;
  logic [7:0]                                        issue_x;
  logic [7:0]                                        issue_last_x;
  logic [6:0]                                        issue_y;
  logic                                              issue_force;
  logic [LANES-1:0]                                  entry_valid;
  logic [LANES-1:0][7:0]                             entry_x;
  logic [6:0]                                        entry_y;
  logic [LANES-1:0]                                  entry_has_window;
  logic                                              acc_clear;
  logic                                              solver_start;
  logic                                              motion_clear;
  logic                                              credit_ok;
  logic                                              credit_take;
  logic                                              record_start;
  logic                                              record_busy;
  logic [3:0]                                        failed_count;
  logic [LANES-1:0]                                  lane_enable;

  logic [LANES-1:0][15:0]                            entry_rho;
  logic [LANES-1:0][3:0][7:0]                        current_pixels;
  logic [LANES-1:0]                                  sample_valid;
  logic [LANES-1:0]                                  in_frame;
  logic [LANES-1:0][9:0]                             ix;
  logic [LANES-1:0][9:0]                             iy;
  logic [LANES-1:0][3:0][7:0]                        previous_pixels;
  logic [LANES-1:0]                                  served;
  logic [LANES-1:0]                                  products_valid;
  logic [LANES-1:0][ACCUMULATORS-1:0][PRODUCT_WIDTH-1:0] products;
  logic [LANES-1:0]                                  rho_valid;
  logic [LANES-1:0][15:0]                            rho_new;
  logic [LANES-1:0]                                  result_valid;
  logic [LANES-1:0][15:0]                            result_rho;
  logic [LANES-1:0][15:0]                            result_ttc;
  logic [1:0]                                        stream_valid;
  logic [1:0][15:0]                                  stream_rho;
  logic [1:0][15:0]                                  stream_ttc;

  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0]            acc;
  logic                                              solver_done;
  logic                                              solver_failed;
  logic [TERMS-1:0][31:0]                            theta;
  logic [TERMS-1:0][19:0]                            tw;

  logic                                              stream_tvalid;

  // Synchronize each reset
  reset_sync u_clk_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(clk_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_n_out(pclk_rst_n)
  );

  // Register the reset of each unit
  always_ff @(posedge clk) begin
    ingest_rst <= !clk_rst_n;
    control_rst <= !clk_rst_n;
    frame_rst <= !clk_rst_n;
    depth_rst <= !clk_rst_n;
    accum_rst <= !clk_rst_n;
    solver_rst <= !clk_rst_n;
    stream_rst <= !clk_rst_n;
    regs_rst <= !clk_rst_n;
    lane_rst <= {LANES{!clk_rst_n}};
  end

  always_ff @(posedge pclk) begin
    regs_prst <= !pclk_rst_n;
  end

  // Pixel stream
  pix_ingest u_ingest (
    .clk        (clk),
    .rst        (ingest_rst),
    .scan_en    (scan_en),
    .pix_tdata  (pix_tdata),
    .pix_tvalid (pix_tvalid),
    .pix_tlast  (pix_tlast),
    .pix_tuser  (pix_tuser),
    .accept     (accept),
    .pix_tready (ingest_tready),
    .frame_start(frame_start),
    .frame_done (frame_done),
    .malformed  (malformed),
    .wr_valid   (wr_valid),
    .wr_level   (wr_level),
    .wr_row     (wr_row),
    .wr_word    (wr_word),
    .wr_data    (wr_data)
  );

  // Close the pixel port at once in reset
  assign pix_tready = ingest_tready & clk_rst_n;

  // Registers and crossings
  apb_regs u_regs (
    .pclk         (pclk),
    .prst         (regs_prst),
    .preset_sync_n(pclk_rst_n),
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
    .rst          (regs_rst),
    .scan_en      (scan_en),
    .rst_sync_n   (clk_rst_n),
    .record       (record),
    .record_valid (record_valid),
    .malformed    (malformed),
    .core_config  (pending_config),
    .config_valid (config_valid)
  );

  // Frame and pass sequencing
  pass_control #(
    .LANES(LANES)
  ) u_control (
    .clk             (clk),
    .rst             (control_rst),
    .pending_config  (pending_config),
    .config_valid    (config_valid),
    .active_config   (active_config),
    .accept          (accept),
    .frame_start     (frame_start),
    .frame_done      (frame_done),
    .malformed       (malformed),
    .current_group   (current_group),
    .level           (level),
    .final_pass      (final_pass),
    .no_previous     (no_previous),
    .level_config    (level_config),
    .pass_start      (pass_start),
    .issue_valid     (issue_valid),
    .issue_x         (issue_x),
    .issue_last_x    (issue_last_x),
    .issue_y         (issue_y),
    .issue_force     (issue_force),
    .entry_valid     (entry_valid),
    .entry_x         (entry_x),
    .entry_y         (entry_y),
    .entry_has_window(entry_has_window),
    .acc_clear       (acc_clear),
    .solver_start    (solver_start),
    .motion_clear    (motion_clear),
    .solver_done     (solver_done),
    .solver_failed   (solver_failed),
    .credit_ok       (credit_ok),
    .credit_take     (credit_take),
    .record_start    (record_start),
    .record_busy     (record_busy),
    .failed_count    (failed_count),
    .lane_enable     (lane_enable)
  );

  // Frame banks
  frame_store #(
    .LANES(LANES)
  ) u_frame_store (
    .clk            (clk),
    .rst            (frame_rst),
    .scan_en        (scan_en),
    .current_group  (current_group),
    .level          (level),
    .wr_valid       (wr_valid),
    .wr_level       (wr_level),
    .wr_row         (wr_row),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .pass_start     (pass_start),
    .issue_valid    (issue_valid),
    .issue_x        (issue_x),
    .issue_y        (issue_y),
    .current_pixels (current_pixels),
    .sample_valid   (sample_valid),
    .in_frame       (in_frame),
    .ix             (ix),
    .iy             (iy),
    .previous_pixels(previous_pixels),
    .served         (served)
  );

  // Depth banks
  depth_store #(
    .LANES(LANES)
  ) u_depth_store (
    .clk         (clk),
    .rst         (depth_rst),
    .scan_en     (scan_en),
    .level       (level),
    .final_pass  (final_pass),
    .pass_start  (pass_start),
    .issue_valid (issue_valid),
    .issue_x     (issue_x),
    .issue_last_x(issue_last_x),
    .issue_y     (issue_y),
    .issue_force (issue_force),
    .rho         (entry_rho),
    .rho_valid   (rho_valid),
    .rho_new     (rho_new)
  );

  // Window lanes, each behind its own clock gate
  // A lane's gate is held open during its reset, so that its valid bits
  // clear even when no window is in flight.
  for (genvar k = 0; k < LANES; k++) begin : lane
    logic lane_clk;
    logic lane_gate_enable;

    assign lane_gate_enable = lane_enable[k] | lane_rst[k];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_gate_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    // Check that the lane sees every reset cycle
    a_lane_reset_open: assert property (@(posedge clk) lane_rst[k] |-> lane_gate_enable);

    lane_pipe u_lane (
      .clk            (lane_clk),
      .rst            (lane_rst[k]),
      .level          (level),
      .final_pass     (final_pass),
      .no_previous    (no_previous),
      .tw             (tw),
      .active_config  (active_config),
      .level_config   (level_config),
      .in_valid       (entry_valid[k]),
      .x              (entry_x[k]),
      .y              (entry_y),
      .rho            (entry_rho[k]),
      .has_window     (entry_has_window[k]),
      .current_pixels (current_pixels[k]),
      .sample_valid   (sample_valid[k]),
      .in_frame       (in_frame[k]),
      .ix             (ix[k]),
      .iy             (iy[k]),
      .previous_pixels(previous_pixels[k]),
      .served         (served[k]),
      .products_valid (products_valid[k]),
      .products       (products[k]),
      .rho_valid      (rho_valid[k]),
      .rho_new        (rho_new[k]),
      .result_valid   (result_valid[k]),
      .result_rho     (result_rho[k]),
      .result_ttc     (result_ttc[k])
    );
  end

  // Normal equations and solver
  accum_array #(
    .LANES(LANES)
  ) u_accum (
    .clk           (clk),
    .rst           (accum_rst),
    .clear         (acc_clear),
    .products_valid(products_valid),
    .products      (products),
    .acc           (acc)
  );

  ldl_solver u_solver (
    .clk         (clk),
    .rst         (solver_rst),
    .scan_en     (scan_en),
    .start       (solver_start),
    .acc         (acc),
    .level_config(level_config),
    .damping     (active_config.damping),
    .motion_clear(motion_clear),
    .busy        (),
    .done        (solver_done),
    .failed      (solver_failed),
    .theta       (theta),
    .tw          (tw)
  );

  // Result stream from the first two lanes
  always_comb begin
    stream_valid = '0;
    stream_rho = '0;
    stream_ttc = '0;
    for (int k = 0; k < LANES && k < 2; k++) begin
      stream_valid[k] = result_valid[k];
      stream_rho[k] = result_rho[k];
      stream_ttc[k] = result_ttc[k];
    end
  end

  res_stream #(
    .LANES(LANES)
  ) u_stream (
    .clk         (clk),
    .rst         (stream_rst),
    .scan_en     (scan_en),
    .result_valid(stream_valid),
    .result_rho  (stream_rho),
    .result_ttc  (stream_ttc),
    .credit_take (credit_take),
    .credit_ok   (credit_ok),
    .record_start(record_start),
    .no_previous (no_previous),
    .failed_count(failed_count),
    .theta       (theta),
    .tz          (tw[2]),
    .record_busy (record_busy),
    .record      (record),
    .record_valid(record_valid),
    .res_tdata   (res_tdata),
    .res_tvalid  (stream_tvalid),
    .res_tready  (res_tready),
    .res_tlast   (res_tlast),
    .res_tuser   (res_tuser)
  );

  // Close the result port at once in reset
  assign res_tvalid = stream_tvalid & clk_rst_n;

  // Scan outputs until insertion
  assign scan_out = '0;

endmodule
