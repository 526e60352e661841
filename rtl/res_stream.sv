// Result packer, FIFO and record
module res_stream
  import tateyama_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [1:0]             result_valid,
  input  logic [1:0][15:0]       result_rho,
  input  logic [1:0][15:0]       result_ttc,

  input  logic                   credit_take,
  output logic                   credit_ok,

  input  logic                   record_start,
  input  logic                   no_previous,
  input  logic [3:0]             failed_count,
  input  logic [TERMS-1:0][31:0] theta,
  input  logic [19:0]            tz,
  output logic                   record_busy,
  output record_t                record,
  output logic                   record_valid,

  output logic [63:0]            res_tdata,
  output logic                   res_tvalid,
  input  logic                   res_tready,
  output logic                   res_tlast,
  output logic                   res_tuser
);

  // Issue to lane entry, and the previous-frame read, as in pass_control
  localparam int ENTRY_DELAY = 3;
  localparam int PREVIOUS_READ = 4;

  // Credit round trip from a word's reservation to its first beat leaving the FIFO
  localparam int ROUND_TRIP = ENTRY_DELAY + WARP_STAGES + PREVIOUS_READ + SAMPLE_STAGES + DEPTH_STAGES + TTC_STAGES + 1;
  localparam int WORD_BEATS = DEPTH_PIXELS_PER_WORD / 2;
  localparam int FIFO_DEPTH = ROUND_TRIP + WORD_BEATS;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam int ENTRY_WIDTH = 66;

  typedef enum logic [1:0] {
    RECORD_IDLE,
    RECORD_MATH,
    RECORD_WAIT,
    RECORD_PUSH
  } record_state_t;

  logic                                 map_push;
  logic [63:0]                          map_beat;
  logic [16:0]                          map_sum;
  logic                                 first_beat;
  logic [30:0]                          total;

  record_state_t                        record_state;
  logic [2:0]                           record_beat;
  logic [31:0]                          frame_count;
  logic                                 record_take;
  logic                                 record_push;
  logic [63:0]                          record_data;
  logic                                 math_done;
  logic [15:0]                          rho_mean;
  logic [31:0]                          divergence;

  logic                                 push;
  logic [ENTRY_WIDTH-1:0]               push_entry;
  logic [FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] fifo;
  logic [POINTER_WIDTH-1:0]             write_pointer;
  logic [POINTER_WIDTH-1:0]             read_pointer;
  logic [CREDIT_WIDTH-1:0]              fill;
  logic [CREDIT_WIDTH-1:0]              credits;
  logic                                 pop;
  logic [ENTRY_WIDTH-1:0]               head;

  logic                                 out_valid;
  logic [ENTRY_WIDTH-1:0]               out_entry;
  logic                                 skid_valid;
  logic [ENTRY_WIDTH-1:0]               skid_entry;
  logic                                 out_load;

  logic                                 fifo_enable;
  logic                                 fifo_clk;
  logic [FIFO_DEPTH-1:0][ENTRY_WIDTH-1:0] fifo_next;
  logic                                 first_beat_next;
  logic [30:0]                          total_next;

  logic                                 record_enable;
  logic                                 record_clk;
  record_state_t                        record_state_next;
  logic [2:0]                           record_beat_next;
  logic [31:0]                          frame_count_next;
  record_t                              record_next;
  logic                                 record_valid_next;

  // Pack two pixels a beat, inverse depth low and time-to-contact high
  if (LANES >= 2) begin : g_pair
    assign map_push = result_valid[0];
    assign map_beat = {result_ttc[1], result_rho[1], result_ttc[0], result_rho[0]};
    assign map_sum = 17'(result_rho[0]) + 17'(result_rho[1]);
  end else begin : g_single
    logic        held_valid;
    logic [31:0] held;
    logic        held_valid_next;
    logic [31:0] held_next;
    logic        packer_enable;
    logic        packer_clk;

    // Open the packer's gate for a result or a reset
    assign packer_enable = result_valid[0]
                         | rst;

    clock_gate u_packer_gate (
      .clk        (clk),
      .enable     (packer_enable),
      .test_enable(scan_en),
      .gated_clk  (packer_clk)
    );

    a_packer_hold: assert property (@(posedge clk) !packer_enable |-> ({held_valid_next, held_next} === {held_valid, held}));

    always_comb begin
      held_valid_next = held_valid;
      held_next = held;
      if (rst) begin
        held_valid_next = 1'b0;
      end else if (result_valid[0]) begin
        held_valid_next = !held_valid;
      end
      if (result_valid[0] && !held_valid) begin
        held_next = {result_ttc[0], result_rho[0]};
      end
    end

    always_ff @(posedge packer_clk) begin
      held_valid <= held_valid_next;
      held <= held_next;
    end

    assign map_push = result_valid[0] & held_valid;
    assign map_beat = {result_ttc[0], result_rho[0], held};
    assign map_sum = 17'(result_rho[0]) + 17'(held[15:0]);
  end

  // Gate the map side: FIFO entries, first-beat marker and frame sum
  // total sits here rather than with the record, because it adds on every
  // map beat and would keep the record's gate open through the final pass.
  assign fifo_enable = map_push
                     | record_start
                     | rst
                     | record_push;

  clock_gate u_fifo_gate (
    .clk        (clk),
    .enable     (fifo_enable),
    .test_enable(scan_en),
    .gated_clk  (fifo_clk)
  );

  a_fifo_hold: assert property (@(posedge clk) !fifo_enable |-> ({fifo_next, first_beat_next, total_next} === {fifo, first_beat, total}));

  // Sum the frame's inverse depth
  always_comb begin
    total_next = total;
    if (rst || record_start) begin
      total_next = '0;
    end else if (map_push) begin
      total_next = total + 31'(map_sum);
    end
  end

  // Mark the first map beat of each frame
  always_comb begin
    first_beat_next = first_beat;
    if (rst) begin
      first_beat_next = 1'b1;
    end else if (record_push && record_beat == 3'(RECORD_BEATS - 1)) begin
      first_beat_next = 1'b1;
    end else if (map_push) begin
      first_beat_next = 1'b0;
    end
  end

  // Build the record after the final pass
  record_math u_record_math (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (record_start),
    .total     (total),
    .tz        (tz),
    .done      (math_done),
    .rho_mean  (rho_mean),
    .divergence(divergence)
  );

  // Gate the record
  assign record_enable = record_push
                       | record_start
                       | math_done
                       | record_valid
                       | rst
                       | record_take;

  clock_gate u_record_gate (
    .clk        (clk),
    .enable     (record_enable),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  a_record_hold: assert property (@(posedge clk) !record_enable |->
    ({record_state_next, record_beat_next, frame_count_next, record_next, record_valid_next}
     === {record_state, record_beat, frame_count, record, record_valid}));

  always_comb begin
    record_state_next = record_state;
    record_beat_next = record_beat;
    frame_count_next = frame_count;
    if (rst) begin
      record_state_next = RECORD_IDLE;
      record_beat_next = '0;
      frame_count_next = '0;
    end else begin
      case (record_state)
        RECORD_IDLE: begin
          if (record_start) begin
            record_state_next = RECORD_MATH;
          end
        end
        RECORD_MATH: begin
          if (math_done) begin
            record_state_next = RECORD_WAIT;
          end
        end
        RECORD_WAIT: begin
          if (record_take) begin
            record_beat_next = '0;
            record_state_next = RECORD_PUSH;
          end
        end
        default: begin
          record_beat_next = record_beat + 3'd1;
          if (record_beat == 3'(RECORD_BEATS - 1)) begin
            frame_count_next = frame_count + 32'd1;
            record_state_next = RECORD_IDLE;
          end
        end
      endcase
    end
  end

  assign record_busy = record_state != RECORD_IDLE;
  assign record_take = (record_state == RECORD_WAIT) & (credits >= CREDIT_WIDTH'(RECORD_BEATS));
  assign record_push = record_state == RECORD_PUSH;

  // Hold the record for the register bank
  always_comb begin
    record_next = record;
    if (record_start) begin
      record_next.frame_number = frame_count;
      record_next.flags = {24'd0, failed_count, 2'b00, failed_count != '0, no_previous};
      record_next.theta = theta;
    end
    if (math_done) begin
      record_next.divergence = divergence;
      record_next.rho_mean = rho_mean;
    end
  end

  assign record_valid_next = !rst & record_push & (record_beat == 3'(RECORD_BEATS - 1));

  always_ff @(posedge record_clk) begin
    record_state <= record_state_next;
    record_beat <= record_beat_next;
    frame_count <= frame_count_next;
    record <= record_next;
    record_valid <= record_valid_next;
  end

  always_comb begin
    case (record_beat)
      3'd0: record_data = {record.flags, record.frame_number};
      3'd1: record_data = {record.theta[1], record.theta[0]};
      3'd2: record_data = {record.theta[3], record.theta[2]};
      3'd3: record_data = {record.theta[5], record.theta[4]};
      default: record_data = {16'd0, record.rho_mean, record.divergence};
    endcase
  end

  // Write map and record beats into the FIFO
  // Map and record beats never meet, because the next final pass waits for
  // the record to be written.
  assign push = map_push | record_push;
  assign push_entry = record_push ? {1'b0, record_beat == 3'(RECORD_BEATS - 1), record_data}
                                  : {first_beat, 1'b0, map_beat};

  always_comb begin
    fifo_next = fifo;
    if (push) begin
      fifo_next[write_pointer] = push_entry;
    end
  end

  always_ff @(posedge fifo_clk) begin
    fifo <= fifo_next;
    first_beat <= first_beat_next;
    total <= total_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + CREDIT_WIDTH'(push) - CREDIT_WIDTH'(pop);
    end
  end

  assign head = fifo[read_pointer];

  // Count free places not yet reserved
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_WIDTH'(FIFO_DEPTH);
    end else begin
      credits <= credits + CREDIT_WIDTH'(pop)
               - (credit_take ? CREDIT_WIDTH'(WORD_BEATS) : '0)
               - (record_take ? CREDIT_WIDTH'(RECORD_BEATS) : '0);
    end
  end

  assign credit_ok = credits >= CREDIT_WIDTH'(WORD_BEATS);

  // Drive the port from its own registers
  // res_tready only enables the port and skid registers, so the FIFO and
  // its pointers see a registered ready in the skid state.
  assign pop = (fill != '0) & !skid_valid;
  assign out_load = !out_valid | res_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= skid_valid | pop;
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  // Keep the frame markers known from reset, since they are port outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      out_entry[65:64] <= '0;
    end else if (out_load && (skid_valid || pop)) begin
      out_entry[65:64] <= skid_valid ? skid_entry[65:64] : head[65:64];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (skid_valid || pop)) begin
      out_entry[63:0] <= skid_valid ? skid_entry[63:0] : head[63:0];
    end
    if (!out_load && pop) begin
      skid_entry <= head;
    end
  end

  assign res_tvalid = out_valid;
  assign res_tuser = out_entry[65];
  assign res_tlast = out_entry[64];
  assign res_tdata = out_entry[63:0];

  // Arm the checks after a reset
  // The checks sample state that is unknown until a reset has cleared it.
  // Two reset cycles in a row show that the whole reset tree has fired.
  logic reset_held = 1'b0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= rst;
    if (rst && reset_held) begin
      checks_armed <= 1'b1;
    end
  end

  // Never push into a full FIFO
  a_fifo_room: assert property (@(posedge clk) disable iff (rst || !checks_armed) push |-> fill != CREDIT_WIDTH'(FIFO_DEPTH));
  a_credit_room: assert property (@(posedge clk) disable iff (rst || !checks_armed) credit_take |-> credit_ok);

endmodule
