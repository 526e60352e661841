// Frame and pass sequencing
module pass_control
  import tateyama_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,

  input  config_t                     pending_config,
  input  logic                        config_valid,
  output config_t                     active_config,

  output logic                        accept,
  input  logic                        frame_start,
  input  logic                        frame_done,
  input  logic                        malformed,

  output logic                        current_group,
  output logic [1:0]                  level,
  output logic                        final_pass,
  output logic                        no_previous,
  output level_config_t               level_config,

  output logic                        pass_start,
  output logic                        issue_valid,
  output logic [7:0]                  issue_x,
  output logic [7:0]                  issue_last_x,
  output logic [6:0]                  issue_y,
  output logic                        issue_force,

  output logic [LANES-1:0]            entry_valid,
  output logic [LANES-1:0][7:0]       entry_x,
  output logic [6:0]                  entry_y,
  output logic [LANES-1:0]            entry_has_window,

  output logic                        acc_clear,
  output logic                        solver_start,
  output logic                        motion_clear,
  input  logic                        solver_done,
  input  logic                        solver_failed,

  input  logic                        credit_ok,
  output logic                        credit_take,
  output logic                        record_start,
  input  logic                        record_busy,
  output logic [3:0]                  failed_count,

  output logic [LANES-1:0]            lane_enable
);

  // Windows a cycle in the final pass
  localparam int FINAL_LANES = (LANES >= 2) ? 2 : 1;

  // Issue to lane entry: address, bank edge, word register
  localparam int ENTRY_DELAY = 3;

  // Previous-frame read: address and conflict check, bank edge, raw register, byte select
  localparam int PREVIOUS_READ = 4;

  // Cycles from the last issue to the solver start and to the last result
  localparam int RESULT_AT = WARP_STAGES + PREVIOUS_READ + SAMPLE_STAGES + DEPTH_STAGES + TTC_STAGES;
  localparam int SOLVE_DELAY = ENTRY_DELAY + WARP_STAGES + PREVIOUS_READ + SAMPLE_STAGES + PRODUCT_STAGES + SUM_STAGES + 1;
  localparam int FINAL_DELAY = ENTRY_DELAY + RESULT_AT + 2;
  localparam int LANE_SPAN = RESULT_AT + 2;
  localparam int COUNT_WIDTH = $clog2(FINAL_DELAY + SOLVE_DELAY + LANE_SPAN);

  localparam logic [7:0] LAST_COLUMN = 8'(L0_WIDTH - 1);
  localparam logic [6:0] LAST_ROW = 7'(L0_HEIGHT - 1);

  typedef enum logic [3:0] {
    IDLE,
    INGEST,
    CLEAR,
    ISSUE,
    DRAIN,
    SOLVE,
    FINAL_WAIT,
    FINAL_START,
    FINAL_ISSUE,
    FINAL_DRAIN
  } state_t;

  state_t      state;
  logic        previous_valid;
  logic [1:0]  pass_index;
  logic [COUNT_WIDTH-1:0] countdown;
  logic [7:0]  x;
  logic [7:0]  last_x;
  logic [6:0]  y;

  logic [7:0]  window_last_x;
  logic [6:0]  window_last_y;
  logic [1:0]  level_passes;
  logic        estimate_issue;
  logic        final_issue;
  logic [7:0]  step;
  logic [7:0]  span;
  logic        row_end;
  logic        pass_end;
  logic [LANES-1:0] lanes;
  logic [LANES-1:0] has_window;

  logic [ENTRY_DELAY-2:0][LANES-1:0] stage_valid;
  logic [ENTRY_DELAY-2:0][LANES-1:0] stage_has_window;
  logic [ENTRY_DELAY-2:0][7:0]       stage_x;
  logic [ENTRY_DELAY-2:0][6:0]       stage_y;
  logic [LANES-1:0][COUNT_WIDTH-1:0] lane_countdown;

  // Level geometry and settings
  assign window_last_x = 8'((L0_WIDTH >> level) - 2);
  assign window_last_y = 7'((L0_HEIGHT >> level) - 2);

  always_comb begin
    case (level)
      2'd0: begin
        level_config = active_config.level0;
        level_passes = active_config.passes_l0;
      end
      2'd1: begin
        level_config = active_config.level1;
        level_passes = active_config.passes_l1;
      end
      default: begin
        level_config = active_config.level2;
        level_passes = active_config.passes_l2;
      end
    endcase
  end

  // Take a frame when idle and configured
  assign accept = config_valid & (state == IDLE);

  // Issue one group a cycle
  // A final-pass group that starts a depth word waits for the credits of the
  // word's eight beats, so that no word is split by back-pressure.
  assign estimate_issue = state == ISSUE;
  assign final_issue = (state == FINAL_ISSUE) & ((x[3:0] != 4'd0) | credit_ok);
  assign issue_valid = estimate_issue | final_issue;
  assign credit_take = final_issue & (x[3:0] == 4'd0);

  // Read the word again at its ninth window at one lane
  // Its sixteen windows span more than the depth bound, so each half of the
  // word is written back within the bound of its own read.
  assign issue_force = (LANES == 1) & final_issue & (x[3:0] == 4'd8);
  assign issue_x = x;
  assign issue_last_x = last_x;
  assign issue_y = y;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (final_pass) begin
        lanes[k] = k < FINAL_LANES;
        has_window[k] = !no_previous && (x + 8'(k) < LAST_COLUMN) && (y < LAST_ROW);
      end else begin
        lanes[k] = x + 8'(k) <= window_last_x;
        has_window[k] = 1'b1;
      end
    end
  end

  // Walk the groups in raster order
  assign step = final_pass ? 8'(FINAL_LANES) : 8'(LANES);
  assign span = step - 8'd1;
  assign row_end = final_pass ? (x + step > LAST_COLUMN) : (x + step > window_last_x);
  assign pass_end = row_end & (final_pass ? (y == LAST_ROW) : (y == window_last_y));

  // Sequence the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      previous_valid <= 1'b0;
      current_group <= 1'b0;
      level <= '0;
      final_pass <= 1'b0;
      no_previous <= 1'b1;
      pass_index <= '0;
      failed_count <= '0;
      countdown <= '0;
      x <= '0;
      last_x <= '0;
      y <= '0;
    end else begin
      if (malformed) begin
        previous_valid <= 1'b0;
      end

      case (state)
        IDLE, INGEST: begin
          if (frame_start) begin
            state <= INGEST;
          end else if (malformed) begin
            state <= IDLE;
          end else if (state == INGEST && frame_done) begin
            no_previous <= !previous_valid;
            failed_count <= '0;
            pass_index <= '0;
            final_pass <= 1'b0;
            if (previous_valid) begin
              level <= 2'd2;
              state <= CLEAR;
            end else begin
              level <= 2'd0;
              state <= FINAL_WAIT;
            end
          end
        end

        CLEAR: begin
          x <= '0;
          last_x <= span;
          y <= '0;
          state <= ISSUE;
        end

        ISSUE: begin
          if (pass_end) begin
            countdown <= COUNT_WIDTH'(SOLVE_DELAY - 1);
            state <= DRAIN;
          end else if (row_end) begin
            x <= '0;
            last_x <= span;
            y <= y + 7'd1;
          end else begin
            x <= x + step;
            last_x <= last_x + step;
          end
        end

        DRAIN: begin
          countdown <= countdown - 1'b1;
          if (countdown == '0) begin
            state <= SOLVE;
          end
        end

        SOLVE: begin
          if (solver_done) begin
            if (solver_failed) begin
              failed_count <= failed_count + 4'd1;
            end
            if (pass_index != level_passes) begin
              pass_index <= pass_index + 2'd1;
              state <= CLEAR;
            end else if (level != 2'd0) begin
              pass_index <= '0;
              level <= level - 2'd1;
              state <= CLEAR;
            end else begin
              state <= FINAL_WAIT;
            end
          end
        end

        FINAL_WAIT: begin
          if (!record_busy) begin
            final_pass <= 1'b1;
            state <= FINAL_START;
          end
        end

        FINAL_START: begin
          x <= '0;
          last_x <= span;
          y <= '0;
          state <= FINAL_ISSUE;
        end

        FINAL_ISSUE: begin
          if (final_issue) begin
            if (pass_end) begin
              countdown <= COUNT_WIDTH'(FINAL_DELAY - 1);
              state <= FINAL_DRAIN;
            end else if (row_end) begin
              x <= '0;
              last_x <= span;
              y <= y + 7'd1;
            end else begin
              x <= x + step;
              last_x <= last_x + step;
            end
          end
        end

        FINAL_DRAIN: begin
          countdown <= countdown - 1'b1;
          if (countdown == '0) begin
            final_pass <= 1'b0;
            previous_valid <= 1'b1;
            current_group <= !current_group;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Take the pending set at frame start
  always_ff @(posedge clk) begin
    if (frame_start) begin
      active_config <= pending_config;
    end
  end

  // Pulse the accumulators, solver and record
  assign pass_start = (state == CLEAR) | (state == FINAL_START);
  assign acc_clear = state == CLEAR;
  assign solver_start = (state == DRAIN) & (countdown == '0);
  assign motion_clear = (state == INGEST) & frame_done & !frame_start & !malformed & !previous_valid;
  assign record_start = (state == FINAL_DRAIN) & (countdown == '0);

  // Carry each group to the lane entry
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      entry_valid <= '0;
    end else begin
      stage_valid[0] <= issue_valid ? lanes : '0;
      for (int s = 1; s < ENTRY_DELAY - 1; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
      entry_valid <= stage_valid[ENTRY_DELAY-2];
    end
  end

  always_ff @(posedge clk) begin
    stage_has_window[0] <= has_window;
    stage_x[0] <= x;
    stage_y[0] <= y;
    for (int s = 1; s < ENTRY_DELAY - 1; s++) begin
      stage_has_window[s] <= stage_has_window[s-1];
      stage_x[s] <= stage_x[s-1];
      stage_y[s] <= stage_y[s-1];
    end
    entry_has_window <= stage_has_window[ENTRY_DELAY-2];
    entry_y <= stage_y[ENTRY_DELAY-2];
    for (int k = 0; k < LANES; k++) begin
      entry_x[k] <= stage_x[ENTRY_DELAY-2] + 8'(k);
    end
  end

  // Open each lane's clock while a window is in it
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        lane_countdown[k] <= '0;
      end else if (stage_valid[ENTRY_DELAY-2][k]) begin
        lane_countdown[k] <= COUNT_WIDTH'(LANE_SPAN);
      end else if (lane_countdown[k] != '0) begin
        lane_countdown[k] <= lane_countdown[k] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_enable[k] = lane_countdown[k] != '0;
    end
  end

  // Arm the checks after two reset cycles in a row
  // The checks sample state that is unknown until a reset has cleared it.
  logic [1:0] check_arm = '0;

  always_ff @(posedge clk) begin
    check_arm <= {check_arm[1] | (rst & check_arm[0]), rst};
  end

  // Leave level unread while idle or ingesting
  // level is written in these states and set when ingest ends, so no window
  // may be issued, carried to a lane or in a lane here.
  a_level_unread: assert property (@(posedge clk) disable iff (rst || !check_arm[1])
    (state == IDLE || state == INGEST) |-> !issue_valid && stage_valid == '0 && entry_valid == '0 && lane_countdown == '0);

endmodule
