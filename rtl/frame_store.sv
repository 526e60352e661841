// Frame banks and window reads
module frame_store
  import tateyama_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        current_group,
  input  logic [1:0]                  level,

  input  logic                        wr_valid,
  input  logic [1:0]                  wr_level,
  input  logic [6:0]                  wr_row,
  input  logic [2:0]                  wr_word,
  input  logic [255:0]                wr_data,

  input  logic                        pass_start,
  input  logic                        issue_valid,
  input  logic [7:0]                  issue_x,
  input  logic [6:0]                  issue_y,
  output logic [LANES-1:0][3:0][7:0]  current_pixels,

  input  logic [LANES-1:0]            sample_valid,
  input  logic [LANES-1:0]            in_frame,
  input  logic [LANES-1:0][9:0]       ix,
  input  logic [LANES-1:0][9:0]       iy,
  output logic [LANES-1:0][3:0][7:0]  previous_pixels,
  output logic [LANES-1:0]            served
);

  localparam int BANKS = 4;
  localparam int COLUMNS = LANES + 1;

  // Base and stride of a word parity at a level
  function automatic logic [9:0] frame_layout(input logic [1:0] layout_level, input logic odd_word);
    case ({layout_level, odd_word})
      3'b000: return {8'd0, 2'd3};
      3'b001: return {8'd0, 2'd2};
      3'b010: return {8'd180, 2'd2};
      3'b011: return {8'd120, 2'd1};
      3'b100: return {8'd240, 2'd1};
      default: return {8'd150, 2'd1};
    endcase
  endfunction

  // Word address of a row pair and word pair
  // The pair of an even row or word below an odd one is the next pair up,
  // so the steps enter the sum as carries rather than through incrementers.
  function automatic logic [7:0] frame_address(
    input logic [9:0] layout,
    input logic [5:0] row_half,
    input logic       row_step,
    input logic [1:0] word_half,
    input logic       word_step
  );
    logic [7:0] row_offset;
    row_offset = (layout[1] ? {1'b0, row_half, 1'b0} : 8'd0) + (layout[0] ? {2'b0, row_half} : 8'd0);
    return layout[9:2] + row_offset + (row_step ? 8'(layout[1:0]) : 8'd0) + 8'(word_half) + 8'(word_step);
  endfunction

  // Decode a byte of a 64-byte line into two one-hot halves
  function automatic logic [15:0] byte_select(input logic [5:0] position);
    return {8'(1) << position[5:3], 8'(1) << position[2:0]};
  endfunction

  // Pick one byte of a line with a decoded select
  function automatic logic [7:0] line_byte(input logic [511:0] line, input logic [15:0] select);
    logic [7:0] result;
    result = '0;
    for (int high = 0; high < 8; high++) begin
      for (int low = 0; low < 8; low++) begin
        result = result | (line[8 * (8 * high + low) +: 8] & {8{select[8 + high] & select[low]}});
      end
    end
    return result;
  endfunction

  logic [1:0][BANKS-1:0]        bank_ce;
  logic [1:0][BANKS-1:0]        bank_we;
  logic [1:0][BANKS-1:0][7:0]   bank_addr;
  logic [1:0][BANKS-1:0][255:0] bank_rdata;
  logic [1:0][BANKS/2-1:0][255:0] write_data;
  logic [1:0][BANKS/2-1:0][255:0] write_data_next;
  logic                         write_enable;
  logic                         write_clk;

  logic [BANKS-1:0]             write_hit;
  logic [7:0]                   write_addr;

  logic [1:0][9:0]              layout;
  logic [6:0]                   last_row;
  logic [2:0]                   last_word;
  logic [2:0]                   word_low;
  logic                         word_cross;
  logic                         row_inside;
  logic [6:0]                   next_row;
  logic [1:0][5:0]              current_half;
  logic [1:0][1:0]              current_word_half;
  logic [1:0]                   current_row_ok;
  logic [1:0]                   current_word_ok;
  logic [BANKS-1:0]             current_need;
  logic [BANKS-1:0]             current_read;
  logic [BANKS-1:0][7:0]        current_addr;
  logic [BANKS-1:0][7:0]        current_tag;
  logic [BANKS-1:0][7:0]        held_tag;
  logic [BANKS-1:0]             held_valid;
  logic [BANKS-1:0]             current_read_q;
  logic [BANKS-1:0]             current_load;
  logic [BANKS-1:0][255:0]      current_raw;
  logic [2:0]                   current_row_parity;
  logic [1:0][5:0]              current_column;
  logic [COLUMNS-1:0][15:0]     current_select;
  logic [1:0][COLUMNS-1:0][7:0] current_byte;

  logic [LANES-1:0][1:0][5:0]   previous_half;
  logic [LANES-1:0][1:0][1:0]   previous_word_half;
  logic [LANES-1:0][BANKS-1:0]  previous_need;
  logic [LANES-1:0][BANKS-1:0][7:0] previous_tag;
  logic [LANES-1:0][BANKS-1:0][7:0] previous_addr;
  logic [LANES-1:0]             previous_served;
  logic [BANKS-1:0]             previous_read;
  logic [BANKS-1:0][7:0]        previous_bank_addr;
  logic [BANKS-1:0]             previous_read_q;
  logic [BANKS-1:0]             previous_load;
  logic [BANKS-1:0][255:0]      previous_raw;
  logic [2:0][LANES-1:0]        select_served;
  logic [1:0][LANES-1:0][5:0]   select_column;
  logic [LANES-1:0][1:0][15:0]  select_byte;
  logic [2:0][LANES-1:0]        select_parity;
  logic [LANES-1:0][1:0][1:0][7:0] previous_byte;

  // Map the ingest write to its bank
  assign write_addr = frame_address(frame_layout(wr_level, wr_word[0]), wr_row[6:1], 1'b0, wr_word[2:1], 1'b0);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_hit[b] = wr_valid && (wr_row[0] == b[1]) && (wr_word[0] == b[0]);
    end
  end

  // Register the level's geometry
  // The level holds for a whole pass, and the local copy keeps its decode
  // off the address paths.
  always_ff @(posedge clk) begin
    layout[0] <= frame_layout(level, 1'b0);
    layout[1] <= frame_layout(level, 1'b1);
    case (level)
      2'd0: begin last_row <= 7'd119; last_word <= 3'd4; end
      2'd1: begin last_row <= 7'd59;  last_word <= 3'd2; end
      default: begin last_row <= 7'd29; last_word <= 3'd1; end
    endcase
  end

  // Find the current-frame words of a group
  // Rows y and y + 1 fall in different row parities, and the group's columns
  // x .. x + LANES span at most two words of a row, one of each parity.
  assign next_row = issue_y + 7'd1;
  assign word_low = issue_x[7:5];
  assign word_cross = (issue_x[4:0] >= 5'(32 - LANES)) & (word_low != last_word);
  assign row_inside = issue_y != last_row;

  assign current_half[0] = next_row[6:1];
  assign current_half[1] = issue_y[6:1];
  assign current_row_ok[0] = !issue_y[0] | row_inside;
  assign current_row_ok[1] = issue_y[0] | row_inside;
  assign current_word_half[0] = 2'(issue_x[7:6] + 2'(issue_x[5]));
  assign current_word_half[1] = issue_x[7:6];
  assign current_word_ok[0] = !word_low[0] | word_cross;
  assign current_word_ok[1] = word_low[0] | word_cross;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      current_need[b] = issue_valid & current_row_ok[b / 2] & current_word_ok[b % 2];
      current_tag[b] = {current_half[b / 2], current_word_half[b % 2]};
      current_addr[b] = frame_address(layout[b % 2], issue_y[6:1], (b / 2 == 0) & issue_y[0],
                                       issue_x[7:6], (b % 2 == 0) & issue_x[5]);
      current_read[b] = current_need[b] & !(held_valid[b] & (held_tag[b] == current_tag[b]));
    end
  end

  // Skip reads of words that the raw registers already hold
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      held_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (current_read[b]) begin
          held_valid[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (current_read[b]) begin
        held_tag[b] <= current_tag[b];
      end
    end
  end

  // Find each lane's previous-frame words
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      previous_half[k][0] = 6'((7'(iy[k][6:0]) + 7'd1) >> 1);
      previous_half[k][1] = iy[k][6:1];
      previous_word_half[k][0] = 2'((9'(ix[k][7:0]) + 9'd32) >> 6);
      previous_word_half[k][1] = ix[k][7:6];
      for (int b = 0; b < BANKS; b++) begin
        previous_need[k][b] = sample_valid[k] & in_frame[k] & ((ix[k][5] == b[0]) | (ix[k][4:0] == 5'd31));
        previous_tag[k][b] = {previous_half[k][b / 2], previous_word_half[k][b % 2]};
        previous_addr[k][b] = frame_address(layout[b % 2], iy[k][6:1], (b / 2 == 0) & iy[k][0],
                                           ix[k][7:6], (b % 2 == 0) & ix[k][5]);
      end
    end
  end

  // Serve the lanes in order
  // A lane is served when each bank it needs is unused by the lanes served
  // before it, or used by them at the same word.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      previous_served[k] = sample_valid[k] & in_frame[k];
      for (int j = 0; j < k; j++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (previous_served[j] && previous_need[j][b] && previous_need[k][b]
              && previous_tag[j][b] != previous_tag[k][b]) begin
            previous_served[k] = 1'b0;
          end
        end
      end
    end
  end

  // Address each bank from the first served lane that needs it
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      previous_read[b] = 1'b0;
      previous_bank_addr[b] = previous_addr[LANES-1][b];
      for (int k = LANES - 1; k >= 0; k--) begin
        if (previous_need[k][b]) begin
          previous_read[b] = 1'b1;
        end
        if (previous_need[k][b] && previous_served[k]) begin
          previous_bank_addr[b] = previous_addr[k][b];
        end
      end
    end
  end

  // Register every bank input next to the banks
  // The banks' clocks arrive early, so their inputs come straight from
  // registers. Ingest writes take the current group while no pass runs.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      for (int g = 0; g < 2; g++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (current_group == g[0]) begin
            bank_ce[g][b] <= write_hit[b] | current_read[b];
            bank_we[g][b] <= write_hit[b];
          end else begin
            bank_ce[g][b] <= previous_read[b];
            bank_we[g][b] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (current_group == g[0]) begin
          bank_addr[g][b] <= write_hit[b] ? write_addr : current_addr[b];
        end else begin
          bank_addr[g][b] <= previous_bank_addr[b];
        end
      end
    end
  end

  // Clock the write data copies only in write cycles
  // The copies have no reset, and the gate is their only load enable.
  assign write_enable = wr_valid;

  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  // Check that the copies hold while the gate is closed
  // Case equality counts an unknown as held, because the copies stay unknown
  // in four-state runs until the first write.
  a_write_hold: assert property (@(posedge clk) !write_enable |-> (write_data_next === write_data));

  // Hold a copy of the write data at each pair of banks
  // A pair's banks face each other across one channel. A single copy would
  // cross the die to eight banks whose clocks arrive early.
  always_comb begin
    write_data_next = write_data;
    if (wr_valid) begin
      for (int g = 0; g < 2; g++) begin
        for (int p = 0; p < BANKS / 2; p++) begin
          write_data_next[g][p] = wr_data;
        end
      end
    end
  end

  always_ff @(posedge write_clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < BANKS / 2; p++) begin
        write_data[g][p] <= wr_data;
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : group
    for (genvar b = 0; b < BANKS; b++) begin : bank
      sram_256x256 u_sram (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce[g][b]),
        .we     (bank_we[g][b]),
        .addr   (bank_addr[g][b]),
        .wdata  (write_data[g][b/2]),
        .rdata  (bank_rdata[g][b])
      );
    end
  end

  // Register the read data next to the banks
  always_ff @(posedge clk) begin
    if (rst) begin
      current_read_q <= '0;
      current_load <= '0;
      previous_read_q <= '0;
      previous_load <= '0;
    end else begin
      current_read_q <= current_read;
      current_load <= current_read_q;
      previous_read_q <= previous_read;
      previous_load <= previous_read_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (current_load[b]) begin
        current_raw[b] <= current_group ? bank_rdata[1][b] : bank_rdata[0][b];
      end
      if (previous_load[b]) begin
        previous_raw[b] <= current_group ? bank_rdata[0][b] : bank_rdata[1][b];
      end
    end
  end

  // Carry the current-frame byte positions to the raw registers
  // Each row parity forms a line of 64 bytes from its even and odd word, so
  // column c of the row sits in byte c mod 64 of the line. The positions
  // arrive decoded, to keep the select off the wide multiplexers.
  always_ff @(posedge clk) begin
    current_row_parity[0] <= issue_y[0];
    current_column[0] <= issue_x[5:0];
    for (int s = 1; s < 3; s++) begin
      current_row_parity[s] <= current_row_parity[s-1];
    end
    current_column[1] <= current_column[0];
    for (int c = 0; c < COLUMNS; c++) begin
      current_select[c] <= byte_select(current_column[1] + 6'(c));
    end
  end

  // Select the current-frame bytes
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        current_byte[r][c] = line_byte({current_raw[2 * r + 1], current_raw[2 * r]}, current_select[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      current_pixels[k][0] <= current_byte[current_row_parity[2]][k];
      current_pixels[k][1] <= current_byte[current_row_parity[2]][k + 1];
      current_pixels[k][2] <= current_byte[!current_row_parity[2]][k];
      current_pixels[k][3] <= current_byte[!current_row_parity[2]][k + 1];
    end
  end

  // Carry the previous-frame byte positions to the raw registers
  always_ff @(posedge clk) begin
    if (rst) begin
      select_served <= '0;
    end else begin
      select_served[0] <= previous_served;
      select_served[1] <= select_served[0];
      select_served[2] <= select_served[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      select_column[0][k] <= ix[k][5:0];
      select_parity[0][k] <= iy[k][0];
    end
    select_column[1] <= select_column[0];
    for (int s = 1; s < 3; s++) begin
      select_parity[s] <= select_parity[s-1];
    end
    for (int k = 0; k < LANES; k++) begin
      for (int c = 0; c < 2; c++) begin
        select_byte[k][c] <= byte_select(select_column[1][k] + 6'(c));
      end
    end
  end

  // Select the previous-frame bytes
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 2; c++) begin
          previous_byte[k][r][c] = line_byte({previous_raw[2 * r + 1], previous_raw[2 * r]}, select_byte[k][c]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      previous_pixels[k][0] <= previous_byte[k][select_parity[2][k]][0];
      previous_pixels[k][1] <= previous_byte[k][select_parity[2][k]][1];
      previous_pixels[k][2] <= previous_byte[k][!select_parity[2][k]][0];
      previous_pixels[k][3] <= previous_byte[k][!select_parity[2][k]][1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= '0;
    end else begin
      served <= select_served[2];
    end
  end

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

  // Never read a bank in an ingest write cycle
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_write_alone: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(write_hit[b] && current_read[b]));
  end

endmodule
