// LDL solver and motion update
module ldl_solver
  import tateyama_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   start,
  input  logic [ACCUMULATORS-1:0][ACC_WIDTH-1:0] acc,
  input  level_config_t                          level_config,
  input  logic [30:0]                            damping,
  input  logic                                   motion_clear,
  output logic                                   busy,
  output logic                                   done,
  output logic                                   failed,
  output logic [TERMS-1:0][31:0]                 theta,
  output logic [TERMS-1:0][19:0]                 tw
);

  localparam int ENTRIES = ACCUMULATORS;
  localparam int LOWER_ENTRIES = 15;
  localparam int SUM_WIDTH = 42;
  localparam logic [3:0] ONE_INDEX = 4'd15;
  localparam logic [31:0] ONE = 32'h0100_0000;
  localparam logic [4:0] VECTOR_BASE = 5'd21;
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  typedef enum logic [3:0] {
    IDLE,
    NORMALIZE,
    FACTOR_ISSUE,
    FACTOR_DRAIN,
    FACTOR_DIVIDE,
    FORWARD_ISSUE,
    FORWARD_DRAIN,
    BACKWARD_WAIT,
    BACKWARD_ISSUE,
    BACKWARD_DRAIN,
    UPDATE,
    UPDATE_DRAIN
  } state_t;

  // Row-major place of a_ij, i <= j, among the accumulators
  function automatic logic [4:0] matrix_index(input logic [2:0] row, input logic [2:0] column);
    logic [4:0] base;
    case (row)
      3'd0: base = 5'd0;
      3'd1: base = 5'd6;
      3'd2: base = 5'd11;
      3'd3: base = 5'd15;
      3'd4: base = 5'd18;
      default: base = 5'd20;
    endcase
    return base + 5'(column) - 5'(row);
  endfunction

  // Column-major place of L_ij, i > j
  function automatic logic [3:0] lower_index(input logic [2:0] row, input logic [2:0] column);
    logic [3:0] base;
    case (column)
      3'd0: base = 4'd0;
      3'd1: base = 4'd5;
      3'd2: base = 4'd9;
      3'd3: base = 4'd12;
      default: base = 4'd14;
    endcase
    return base + 4'(row) - 4'(column) - 4'd1;
  endfunction

  function automatic logic is_diagonal(input logic [4:0] index);
    case (index)
      5'd0, 5'd6, 5'd11, 5'd15, 5'd18, 5'd20: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  state_t      state;
  logic [4:0]  count;
  logic [2:0]  column;
  logic [2:0]  row;
  logic [2:0]  term;
  logic [4:0]  normal_shift;
  logic [2:0]  update_shift;
  logic [30:0] damping_value;

  logic [ENTRIES-1:0][ACC_WIDTH-1:0] entry;
  logic [LOWER_ENTRIES-1:0][31:0]    lower;

  logic        issue;
  logic        issue_first;
  logic        issue_last;
  logic [3:0]  x_index;
  logic [4:0]  y_index;
  logic [4:0]  issue_target;
  logic [2:0]  pivot_column;
  logic        divide_start;
  logic        divide_to_lower;
  logic [4:0]  divide_target;
  logic        step_issue;
  logic        normalize_issue;

  logic        read_issue;
  logic        read_first;
  logic        read_last;
  logic [3:0]  read_x_index;
  logic [4:0]  read_y_index;
  logic [4:0]  read_target;
  logic [2:0]  read_pivot_column;
  logic        read_divide;
  logic        read_divide_to_lower;
  logic [4:0]  read_divide_target;
  logic        read_step;
  logic        read_normalize;
  logic [2:0]  read_row;

  logic [31:0]          x_value;
  logic [ACC_WIDTH-1:0] y_value;
  logic [31:0] operand_x;
  logic [31:0] operand_y;
  logic [31:0] pivot;
  logic        pivot_positive;

  logic [4:1]  stage_valid;
  logic [4:1]  stage_first;
  logic [4:1]  stage_last;
  logic [4:0]  stage_target [1:4];
  logic        write_valid;
  logic [4:0]  write_target;
  logic        pipeline_empty;

  logic signed [39:0]          product_high;
  logic                        product_round_up;
  logic signed [SUM_WIDTH-1:0] sum;
  logic        [SUM_WIDTH-1:0] sum_base;
  logic        [SUM_WIDTH-1:0] sum_term;
  logic signed [31:0]          sum_narrowed;
  logic                        sum_carry;

  logic               divider_ready;
  logic               divider_free;
  logic               divider_done;
  logic signed [31:0] quotient;
  logic               divide_into_lower;
  logic        [4:0]  divide_into;

  logic               normalizer_valid;
  logic        [4:0]  normalizer_index;
  logic signed [31:0] normalizer_value;

  logic               entry_write;
  logic        [4:0]  entry_write_index;
  logic        [31:0] entry_write_value;

  logic               shift_valid;
  logic        [2:0]  shift_index;
  logic signed [38:0] step_shifted;
  logic signed [31:0] step_narrowed;
  logic               step_valid;
  logic        [2:0]  step_index;
  logic signed [31:0] step_value;
  logic signed [32:0] theta_difference;
  logic signed [31:0] theta_updated;
  logic               round_valid;
  logic        [2:0]  round_index;
  logic signed [31:0] round_value;
  logic signed [19:0] round_high;
  logic        [11:0] round_dropped;
  logic               round_up;
  logic signed [20:0] round_sum;

  logic        solver_enable;
  logic        solver_clk;
  logic        multiplier_settled;
  logic        divider_settled;
  logic        normalizer_settled;

  state_t      state_next;
  logic [4:0]  count_next;
  logic [2:0]  column_next;
  logic [2:0]  row_next;
  logic [2:0]  term_next;
  logic [4:0]  normal_shift_next;
  logic [2:0]  update_shift_next;
  logic [30:0] damping_value_next;
  logic        done_next;
  logic        failed_next;

  logic        read_issue_next;
  logic        read_first_next;
  logic        read_last_next;
  logic [3:0]  read_x_index_next;
  logic [4:0]  read_y_index_next;
  logic [4:0]  read_target_next;
  logic [2:0]  read_pivot_column_next;
  logic        read_divide_next;
  logic        read_divide_to_lower_next;
  logic [4:0]  read_divide_target_next;
  logic        read_step_next;
  logic        read_normalize_next;
  logic [2:0]  read_row_next;

  logic [31:0] operand_x_next;
  logic [31:0] operand_y_next;
  logic [4:1]  stage_valid_next;
  logic [4:1]  stage_first_next;
  logic [4:1]  stage_last_next;
  logic [4:0]  stage_target_next [1:4];
  logic        write_valid_next;
  logic [4:0]  write_target_next;
  logic signed [SUM_WIDTH-1:0] sum_next;
  logic        divide_into_lower_next;
  logic [4:0]  divide_into_next;

  logic [ENTRIES-1:0][ACC_WIDTH-1:0] entry_next;
  logic [LOWER_ENTRIES-1:0][31:0]    lower_next;

  logic               shift_valid_next;
  logic        [2:0]  shift_index_next;
  logic               step_valid_next;
  logic        [2:0]  step_index_next;
  logic signed [31:0] step_value_next;
  logic               round_valid_next;
  logic        [2:0]  round_index_next;
  logic signed [31:0] round_value_next;
  logic [TERMS-1:0][31:0] theta_next;
  logic [TERMS-1:0][19:0] tw_next;

  assign busy = state != IDLE;

  // Clock the solver in a solve and while its datapath drains
  // The registers that load in every cycle settle six edges after the
  // sequence stops, and round_value one edge after motion_clear, so the
  // countdown keeps the clock on for as long. It also covers the edge that
  // ends the done pulse.
  logic [2:0] settle_count;

  always_ff @(posedge clk) begin
    if (rst || busy || motion_clear) begin
      settle_count <= SETTLE_CYCLES;
    end else if (settle_count != '0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign solver_enable = busy
                       | start
                       | motion_clear
                       | rst
                       | (settle_count != '0);

  clock_gate u_solver_gate (
    .clk        (clk),
    .enable     (solver_enable),
    .test_enable(scan_en),
    .gated_clk  (solver_clk)
  );

  // Arm the hold check at the first reset
  // Before any reset reaches the solver its start state may change under a
  // closed gate. The check stays live through the reset, so that a missing
  // reset term fires it.
  logic hold_armed = 1'b0;

  always_ff @(posedge clk) begin
    hold_armed <= hold_armed | rst;
  end

  a_solver_hold: assert property (@(posedge clk) disable iff (!hold_armed) !solver_enable |->
    ({state_next, count_next, column_next, row_next, term_next, normal_shift_next, update_shift_next,
      damping_value_next, done_next, failed_next,
      read_issue_next, read_first_next, read_last_next, read_x_index_next, read_y_index_next, read_target_next,
      read_pivot_column_next, read_divide_next, read_divide_to_lower_next, read_divide_target_next,
      read_step_next, read_normalize_next, read_row_next,
      operand_x_next, operand_y_next, stage_valid_next, stage_first_next, stage_last_next,
      stage_target_next[1], stage_target_next[2], stage_target_next[3], stage_target_next[4],
      write_valid_next, write_target_next, sum_next, divide_into_lower_next, divide_into_next,
      entry_next, lower_next,
      shift_valid_next, shift_index_next, step_valid_next, step_index_next, step_value_next,
      round_valid_next, round_index_next, round_value_next, theta_next, tw_next} ===
     {state, count, column, row, term, normal_shift, update_shift,
      damping_value, done, failed,
      read_issue, read_first, read_last, read_x_index, read_y_index, read_target,
      read_pivot_column, read_divide, read_divide_to_lower, read_divide_target,
      read_step, read_normalize, read_row,
      operand_x, operand_y, stage_valid, stage_first, stage_last,
      stage_target[1], stage_target[2], stage_target[3], stage_target[4],
      write_valid, write_target, sum, divide_into_lower, divide_into,
      entry, lower,
      shift_valid, shift_index, step_valid, step_index, step_value,
      round_valid, round_index, round_value, theta, tw}) &&
    multiplier_settled && divider_settled && normalizer_settled);

  // Narrow the captured sums in place
  // Each entry is read once before its narrowed value is written back, and
  // only the low 32 bits are used from then on.
  solver_normalizer u_normalizer (
    .clk         (solver_clk),
    .rst         (rst),
    .in_valid    (read_normalize),
    .in_index    (read_y_index),
    .in_diagonal (is_diagonal(read_y_index)),
    .in_value    (y_value),
    .shift       (normal_shift),
    .damping     (damping_value),
    .out_valid   (normalizer_valid),
    .out_index   (normalizer_index),
    .out_value   (normalizer_value),
    .settled     (normalizer_settled)
  );

  // Select each cycle's operation
  always_comb begin
    issue = 1'b0;
    issue_first = term == '0;
    issue_last = 1'b0;
    x_index = ONE_INDEX;
    y_index = '0;
    issue_target = '0;
    divide_start = 1'b0;
    divide_to_lower = 1'b1;
    divide_target = 5'(lower_index(row, column));
    step_issue = 1'b0;
    normalize_issue = 1'b0;

    case (state)
      NORMALIZE: begin
        y_index = count;
        normalize_issue = count < 5'(ENTRIES);
      end
      FACTOR_ISSUE: begin
        issue = 1'b1;
        issue_last = term == column;
        issue_target = matrix_index(column, row);
        if (term == '0) begin
          y_index = matrix_index(column, row);
        end else begin
          x_index = lower_index(row, term - 3'd1);
          y_index = matrix_index(term - 3'd1, column);
        end
      end
      FACTOR_DRAIN: begin
        y_index = matrix_index(column, column + 3'd1);
        divide_target = 5'(lower_index(column + 3'd1, column));
        divide_start = pipeline_empty && pivot_positive && column != 3'd5;
      end
      FACTOR_DIVIDE: begin
        y_index = matrix_index(column, row + 3'd1);
        divide_target = 5'(lower_index(row + 3'd1, column));
        divide_start = divider_free && row != 3'd5;
      end
      FORWARD_ISSUE: begin
        issue = 1'b1;
        issue_last = term == row;
        issue_target = VECTOR_BASE + 5'(row);
        if (term == '0) begin
          y_index = VECTOR_BASE + 5'(row);
        end else begin
          x_index = lower_index(row, term - 3'd1);
          y_index = VECTOR_BASE + 5'(term) - 5'd1;
        end
      end
      FORWARD_DRAIN: begin
        y_index = VECTOR_BASE + 5'd5;
        divide_to_lower = 1'b0;
        divide_target = VECTOR_BASE + 5'd5;
        divide_start = pipeline_empty && row == 3'd5;
      end
      BACKWARD_WAIT: begin
        y_index = VECTOR_BASE + 5'(row) - 5'd1;
        divide_to_lower = 1'b0;
        divide_target = VECTOR_BASE + 5'(row) - 5'd1;
        divide_start = divider_free && row != '0;
      end
      BACKWARD_ISSUE: begin
        issue = 1'b1;
        issue_last = term == 3'd5 - row;
        issue_target = VECTOR_BASE + 5'(row);
        if (term == '0) begin
          y_index = VECTOR_BASE + 5'(row);
        end else begin
          x_index = lower_index(row + term, row);
          y_index = VECTOR_BASE + 5'(row) + 5'(term);
        end
      end
      UPDATE: begin
        y_index = VECTOR_BASE + 5'(row);
        step_issue = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Pick the pivot of the running column or division
  always_comb begin
    case (state)
      FORWARD_DRAIN: pivot_column = 3'd5;
      BACKWARD_WAIT: pivot_column = row - 3'd1;
      default: pivot_column = column;
    endcase
  end

  // Register the operation for the read ports
  always_comb begin
    if (rst) begin
      read_issue_next = 1'b0;
      read_divide_next = 1'b0;
      read_step_next = 1'b0;
      read_normalize_next = 1'b0;
    end else begin
      read_issue_next = issue;
      read_divide_next = divide_start;
      read_step_next = step_issue;
      read_normalize_next = normalize_issue;
    end
  end

  assign read_first_next = issue_first;
  assign read_last_next = issue_last;
  assign read_x_index_next = x_index;
  assign read_y_index_next = y_index;
  assign read_target_next = issue_target;
  assign read_pivot_column_next = pivot_column;
  assign read_divide_to_lower_next = divide_to_lower;
  assign read_divide_target_next = divide_target;
  assign read_row_next = row;

  always_ff @(posedge solver_clk) begin
    read_issue <= read_issue_next;
    read_divide <= read_divide_next;
    read_step <= read_step_next;
    read_normalize <= read_normalize_next;
    read_first <= read_first_next;
    read_last <= read_last_next;
    read_x_index <= read_x_index_next;
    read_y_index <= read_y_index_next;
    read_target <= read_target_next;
    read_pivot_column <= read_pivot_column_next;
    read_divide_to_lower <= read_divide_to_lower_next;
    read_divide_target <= read_divide_target_next;
    read_row <= read_row_next;
  end

  // Read the operand ports
  // The loops leave the unused index codes with a constant, so that no read
  // passes the end of an array.
  always_comb begin
    x_value = ONE;
    for (int n = 0; n < LOWER_ENTRIES; n++) begin
      if (read_x_index == 4'(n)) begin
        x_value = lower[n];
      end
    end
  end

  always_comb begin
    y_value = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (read_y_index == 5'(n)) begin
        y_value = entry[n];
      end
    end
  end

  always_comb begin
    pivot = '0;
    for (int j = 0; j < TERMS; j++) begin
      if (read_pivot_column == 3'(j)) begin
        pivot = entry[matrix_index(3'(j), 3'(j))][31:0];
      end
    end
  end

  assign pivot_positive = !pivot[31] && pivot != '0;

  // Sequence the solve
  always_comb begin
    state_next = state;
    count_next = count;
    column_next = column;
    row_next = row;
    term_next = term;
    normal_shift_next = normal_shift;
    update_shift_next = update_shift;
    damping_value_next = damping_value;
    done_next = 1'b0;
    failed_next = failed;
    if (rst) begin
      state_next = IDLE;
      failed_next = 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state_next = NORMALIZE;
            count_next = '0;
            normal_shift_next = level_config.normal_shift;
            update_shift_next = level_config.update_shift;
            damping_value_next = damping;
          end
        end
        NORMALIZE: begin
          count_next = count + 5'd1;
          if (count == 5'(ENTRIES + 2)) begin
            state_next = FACTOR_ISSUE;
            column_next = '0;
            row_next = '0;
            term_next = '0;
          end
        end
        FACTOR_ISSUE: begin
          if (term != column) begin
            term_next = term + 3'd1;
          end else begin
            term_next = '0;
            if (row == 3'd5) begin
              state_next = FACTOR_DRAIN;
            end else begin
              row_next = row + 3'd1;
            end
          end
        end
        FACTOR_DRAIN: begin
          if (pipeline_empty) begin
            if (!pivot_positive) begin
              state_next = IDLE;
              done_next = 1'b1;
              failed_next = 1'b1;
            end else if (column == 3'd5) begin
              state_next = FORWARD_ISSUE;
              row_next = '0;
            end else begin
              state_next = FACTOR_DIVIDE;
              row_next = column + 3'd1;
            end
          end
        end
        FACTOR_DIVIDE: begin
          if (divider_free) begin
            if (row == 3'd5) begin
              state_next = FACTOR_ISSUE;
              column_next = column + 3'd1;
              row_next = column + 3'd1;
            end else begin
              row_next = row + 3'd1;
            end
          end
        end
        FORWARD_ISSUE: begin
          if (term != row) begin
            term_next = term + 3'd1;
          end else begin
            term_next = '0;
            state_next = FORWARD_DRAIN;
          end
        end
        FORWARD_DRAIN: begin
          if (pipeline_empty) begin
            if (row == 3'd5) begin
              state_next = BACKWARD_WAIT;
            end else begin
              state_next = FORWARD_ISSUE;
              row_next = row + 3'd1;
            end
          end
        end
        BACKWARD_WAIT: begin
          if (divider_free) begin
            state_next = BACKWARD_ISSUE;
          end
        end
        BACKWARD_ISSUE: begin
          if (term != 3'd5 - row) begin
            term_next = term + 3'd1;
          end else begin
            term_next = '0;
            state_next = BACKWARD_DRAIN;
          end
        end
        BACKWARD_DRAIN: begin
          if (pipeline_empty) begin
            if (row == '0) begin
              state_next = UPDATE;
            end else begin
              state_next = BACKWARD_WAIT;
              row_next = row - 3'd1;
            end
          end
        end
        UPDATE: begin
          if (row == 3'd5) begin
            state_next = UPDATE_DRAIN;
          end else begin
            row_next = row + 3'd1;
          end
        end
        UPDATE_DRAIN: begin
          if (!read_step && !shift_valid && !step_valid && !round_valid) begin
            state_next = IDLE;
            done_next = 1'b1;
            failed_next = 1'b0;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge solver_clk) begin
    state <= state_next;
    count <= count_next;
    column <= column_next;
    row <= row_next;
    term <= term_next;
    normal_shift <= normal_shift_next;
    update_shift <= update_shift_next;
    damping_value <= damping_value_next;
    done <= done_next;
    failed <= failed_next;
  end

  // Register the operands
  assign operand_x_next = x_value;
  assign operand_y_next = y_value[31:0];

  always_ff @(posedge solver_clk) begin
    operand_x <= operand_x_next;
    operand_y <= operand_y_next;
  end

  // Multiply the operands
  solver_multiplier u_multiplier (
    .clk          (solver_clk),
    .multiplicand (operand_x),
    .multiplier   (operand_y),
    .product_high (product_high),
    .round_up     (product_round_up),
    .settled      (multiplier_settled)
  );

  // Carry each operation's control beside the multiplier
  always_comb begin
    if (rst) begin
      stage_valid_next = '0;
      write_valid_next = 1'b0;
    end else begin
      stage_valid_next = {stage_valid[3:1], read_issue};
      write_valid_next = stage_valid[4] && stage_last[4];
    end
  end

  always_comb begin
    stage_first_next = {stage_first[3:1], read_first};
    stage_last_next = {stage_last[3:1], read_last};
    stage_target_next[1] = read_target;
    for (int k = 2; k <= 4; k++) begin
      stage_target_next[k] = stage_target[k - 1];
    end
    write_target_next = stage_target[4];
  end

  always_ff @(posedge solver_clk) begin
    stage_valid <= stage_valid_next;
    write_valid <= write_valid_next;
    stage_first <= stage_first_next;
    stage_last <= stage_last_next;
    stage_target <= stage_target_next;
    write_target <= write_target_next;
  end

  assign pipeline_empty = !read_issue && !(|stage_valid) && !write_valid;

  // Accumulate the rounded products
  // The first operation of a sum loads its term, and later ones subtract.
  // The rounding increment enters as the carry: acc - (q + r) is
  // acc + ~q + (1 - r).
  assign sum_base = stage_first[4] ? '0 : sum;
  assign sum_term = stage_first[4] ? SUM_WIDTH'(product_high) : ~SUM_WIDTH'(product_high);
  assign sum_carry = stage_first[4] ~^ product_round_up;

  assign sum_next = stage_valid[4] ? sum_base + sum_term + SUM_WIDTH'(sum_carry) : sum;

  always_ff @(posedge solver_clk) begin
    sum <= sum_next;
  end

  // Saturate the sum for write-back
  always_comb begin
    if (sum > SUM_WIDTH'(32'sh7fff_ffff)) begin
      sum_narrowed = 32'sh7fff_ffff;
    end else if (sum < SUM_WIDTH'(32'sh8000_0000)) begin
      sum_narrowed = 32'sh8000_0000;
    end else begin
      sum_narrowed = sum[31:0];
    end
  end

  // Divide by the pivot
  // The next division is requested in the divider's last cycle, so that
  // divisions run back to back. The quotient is written in the following
  // cycle, which is still ahead of any read that the request stage allows.
  solver_divider u_divider (
    .clk      (solver_clk),
    .rst      (rst),
    .start    (read_divide),
    .dividend (y_value[31:0]),
    .divisor  (pivot[30:0]),
    .ready    (divider_ready),
    .done     (divider_done),
    .quotient (quotient),
    .settled  (divider_settled)
  );

  assign divider_free = divider_ready && !read_divide;

  assign divide_into_lower_next = read_divide ? read_divide_to_lower : divide_into_lower;
  assign divide_into_next = read_divide ? read_divide_target : divide_into;

  always_ff @(posedge solver_clk) begin
    divide_into_lower <= divide_into_lower_next;
    divide_into <= divide_into_next;
  end

  // Capture the sums and write the working entries
  always_comb begin
    entry_write = 1'b1;
    entry_write_index = write_target;
    entry_write_value = sum_narrowed;
    if (normalizer_valid) begin
      entry_write_index = normalizer_index;
      entry_write_value = normalizer_value;
    end else if (divider_done && !divide_into_lower) begin
      entry_write_index = divide_into;
      entry_write_value = quotient;
    end else if (!write_valid) begin
      entry_write = 1'b0;
    end
  end

  always_comb begin
    entry_next = entry;
    for (int n = 0; n < ENTRIES; n++) begin
      if (start && state == IDLE) begin
        entry_next[n] = acc[n];
      end else if (entry_write && entry_write_index == 5'(n)) begin
        entry_next[n][31:0] = entry_write_value;
      end
    end
  end

  always_comb begin
    lower_next = lower;
    for (int n = 0; n < LOWER_ENTRIES; n++) begin
      if (divider_done && divide_into_lower && divide_into == 5'(n)) begin
        lower_next[n] = quotient;
      end
    end
  end

  always_ff @(posedge solver_clk) begin
    entry <= entry_next;
    lower <= lower_next;
  end

  // Scale each step by the update shift
  assign step_shifted = 39'(signed'(operand_y)) <<< update_shift;

  always_comb begin
    if (step_shifted > 39'(32'sh7fff_ffff)) begin
      step_narrowed = 32'sh7fff_ffff;
    end else if (step_shifted < 39'(32'sh8000_0000)) begin
      step_narrowed = 32'sh8000_0000;
    end else begin
      step_narrowed = step_shifted[31:0];
    end
  end

  always_comb begin
    if (rst) begin
      shift_valid_next = 1'b0;
      step_valid_next = 1'b0;
      round_valid_next = 1'b0;
    end else begin
      shift_valid_next = read_step;
      step_valid_next = shift_valid;
      round_valid_next = step_valid;
    end
  end

  assign shift_index_next = read_row;
  assign step_value_next = step_narrowed;
  assign step_index_next = shift_index;
  assign round_index_next = step_index;

  always_ff @(posedge solver_clk) begin
    shift_valid <= shift_valid_next;
    step_valid <= step_valid_next;
    round_valid <= round_valid_next;
    shift_index <= shift_index_next;
    step_value <= step_value_next;
    step_index <= step_index_next;
    round_index <= round_index_next;
  end

  // Update the motion
  always_comb begin
    theta_difference = '0;
    for (int i = 0; i < TERMS; i++) begin
      if (step_index == 3'(i)) begin
        theta_difference = 33'(signed'(theta[i])) - 33'(step_value);
      end
    end
  end

  always_comb begin
    if (theta_difference > 33'(32'sh7fff_ffff)) begin
      theta_updated = 32'sh7fff_ffff;
    end else if (theta_difference < 33'(32'sh8000_0000)) begin
      theta_updated = 32'sh8000_0000;
    end else begin
      theta_updated = theta_difference[31:0];
    end
  end

  always_comb begin
    theta_next = theta;
    if (rst || motion_clear) begin
      theta_next = '0;
    end else if (step_valid) begin
      theta_next[step_index] = theta_updated;
    end
  end

  assign round_value_next = theta_updated;

  always_ff @(posedge solver_clk) begin
    theta <= theta_next;
    round_value <= round_value_next;
  end

  // Round the motion for the warp
  assign round_high = round_value[31:12];
  assign round_dropped = round_value[11:0];
  assign round_up = round_dropped > 12'h800 || (round_dropped == 12'h800 && round_high[0]);
  assign round_sum = 21'(round_high) + 21'(round_up);

  always_comb begin
    tw_next = tw;
    if (rst || motion_clear) begin
      tw_next = '0;
    end else if (round_valid) begin
      if (round_sum > 21'sh7_ffff) begin
        tw_next[round_index] = 20'h7_ffff;
      end else begin
        tw_next[round_index] = round_sum[19:0];
      end
    end
  end

  always_ff @(posedge solver_clk) begin
    tw <= tw_next;
  end

  // Arm the checks after two reset cycles in a row
  // The checks sample state that is unknown until a reset has cleared it.
  logic [1:0] check_arm = '0;

  always_ff @(posedge clk) begin
    check_arm <= {check_arm[1] | (rst & check_arm[0]), rst};
  end

  // Take a start only while idle
  // The entries load from the accumulators on any start, so a start in a
  // solve would overwrite it.
  a_start_idle: assert property (@(posedge clk) disable iff (rst || !check_arm[1]) start |-> state == IDLE);

endmodule
