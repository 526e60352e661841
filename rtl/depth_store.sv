// Depth banks and write-back buffer
module depth_store
  import tateyama_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [1:0]             level,
  input  logic                   final_pass,

  input  logic                   pass_start,
  input  logic                   issue_valid,
  input  logic [7:0]             issue_x,
  input  logic [7:0]             issue_last_x,
  input  logic [6:0]             issue_y,
  input  logic                   issue_force,
  output logic [LANES-1:0][15:0] rho,

  input  logic [LANES-1:0]       rho_valid,
  input  logic [LANES-1:0][15:0] rho_new
);

  localparam int BANKS = 5;
  localparam int COPIES = 3;
  localparam int FINAL_LANES = (LANES >= 2) ? 2 : 1;
  localparam int AGE_WIDTH = 6;

  logic [BANKS-1:0]                  bank_ce;
  logic [BANKS-1:0]                  bank_we;
  logic [BANKS-1:0][7:0]             bank_addr;
  logic [BANKS-1:0][255:0]           bank_rdata;

  logic [1:0]                        level_held;
  logic [8:0]                        last_x;
  logic [LANES-1:0][8:0]             pixel_x;
  logic [6:0]                        pixel_y;
  logic [3:0]                        first_word;
  logic [3:0]                        last_word;
  logic [1:0][3:0]                   slot_word;
  logic [1:0]                        slot_need;
  logic [1:0]                        slot_read;
  logic [1:0][2:0]                   slot_bank;
  logic [1:0][7:0]                   slot_addr;
  logic [1:0][10:0]                  slot_tag;
  logic [1:0]                        slot_valid;
  logic [1:0]                        slot_read_q;
  logic [1:0]                        slot_load;
  logic [1:0][1:0][2:0]              slot_bank_q;
  logic [1:0][255:0]                 slot_data;
  logic [BANKS-1:0]                  read_ce;
  logic [BANKS-1:0][7:0]             read_addr;
  logic [2:0][LANES-1:0][4:0]        select;

  logic [3:0]                        merge_pixel;
  logic [6:0]                        write_row;
  logic [3:0]                        write_word;
  logic [COPIES-1:0][15:0][15:0]     assembly;
  logic                              merge;
  logic                              word_done;
  logic                              word_next;
  logic                              half_next;
  logic                              write_pending;
  logic [2:0]                        write_bank;
  logic [7:0]                        write_addr;
  logic [BANKS-1:0]                  write_ce;

  // Bank of a word within its row
  function automatic logic [2:0] word_bank(input logic [3:0] word);
    return (word >= 4'd5) ? 3'(word - 4'd5) : word[2:0];
  endfunction

  // Copy of the word that a bank writes
  // Banks 0 and 1 and banks 3 and 4 are pairs, and bank 2 stands alone.
  function automatic int bank_copy(input int bank);
    return (bank < 2) ? 0 : (bank == 2) ? 1 : 2;
  endfunction

  // Hold the level next to the read logic
  // The level changes only between passes, with an idle cycle before each.
  always_ff @(posedge clk) begin
    level_held <= level;
  end

  // Locate the full-resolution pixels of the group
  always_comb begin
    pixel_y = issue_y << level_held;
    for (int k = 0; k < LANES; k++) begin
      pixel_x[k] = 9'(issue_x + 8'(k)) << level_held;
    end
  end

  // Find the group's first and last word
  // The last word is that of the last lane of a full group, even where the
  // lane carries no window. Past the end of a row it names no word.
  assign last_x = 9'(issue_last_x) << level_held;
  assign first_word = pixel_x[0][7:4];
  assign last_word = (last_x[8:4] <= 5'(DEPTH_WORDS_PER_ROW - 1)) ? last_x[7:4] : first_word;

  // Hold one word of each parity
  // A group spans at most two neighbouring words, so a word never replaces
  // the one of its own parity while the group before still reads it.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      slot_word[p] = (first_word[0] == p[0]) ? first_word : last_word;
      slot_need[p] = issue_valid & ((first_word[0] == p[0]) | (last_word != first_word));
      slot_bank[p] = word_bank(slot_word[p]);
      slot_addr[p] = {pixel_y, slot_word[p] >= 4'd5};
      slot_read[p] = slot_need[p] & (!(slot_valid[p] & (slot_tag[p] == {pixel_y, slot_word[p]}))
                                     | (issue_force & (first_word[0] == p[0])));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      slot_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (slot_read[p]) begin
          slot_valid[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (slot_read[p]) begin
        slot_tag[p] <= {pixel_y, slot_word[p]};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_ce[b] = (slot_read[0] & (slot_bank[0] == 3'(b))) | (slot_read[1] & (slot_bank[1] == 3'(b)));
      read_addr[b] = (slot_read[0] & (slot_bank[0] == 3'(b))) ? slot_addr[0] : slot_addr[1];
    end
  end

  // Register every bank input next to the banks
  // The banks' clocks arrive early, so each bank pin comes straight from a
  // register. A word is written back 26 cycles after its read, when the
  // reads in progress are at most three words later and so in other banks.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_ce[b] = write_pending & (write_bank == 3'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= read_ce | write_ce;
      bank_we <= write_ce;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] <= write_ce[b] ? write_addr : read_addr[b];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    sram_256x256 u_sram (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (bank_ce[b]),
      .we     (bank_we[b]),
      .addr   (bank_addr[b]),
      .wdata  (assembly[bank_copy(b)]),
      .rdata  (bank_rdata[b])
    );
  end

  // Register each slot's word from its bank
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_read_q <= '0;
      slot_load <= '0;
    end else begin
      slot_read_q <= slot_read;
      slot_load <= slot_read_q;
    end
  end

  always_ff @(posedge clk) begin
    slot_bank_q[0] <= slot_bank;
    slot_bank_q[1] <= slot_bank_q[0];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (slot_load[p]) begin
        case (slot_bank_q[1][p])
          3'd0: slot_data[p] <= bank_rdata[0];
          3'd1: slot_data[p] <= bank_rdata[1];
          3'd2: slot_data[p] <= bank_rdata[2];
          3'd3: slot_data[p] <= bank_rdata[3];
          default: slot_data[p] <= bank_rdata[4];
        endcase
      end
    end
  end

  // Carry each lane's slot and pixel to the lane entry
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      select[0][k] <= pixel_x[k][4:0];
    end
    select[1] <= select[0];
    select[2] <= select[1];
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      rho[k] = slot_data[select[2][k][4]][16 * select[2][k][3:0] +: 16];
    end
  end

  // Merge the new inverse depth in raster order
  // The lanes give new inverse depth only in the final pass.
  assign merge = rho_valid[0];
  assign word_done = merge & (merge_pixel == 4'(16 - FINAL_LANES));
  assign word_next = merge & (merge_pixel == 4'(16 - 2 * FINAL_LANES));
  assign half_next = merge & (LANES == 1) & (merge_pixel == 4'd6);

  // Build the word in one copy at each pair of banks
  // Each copy drives its banks' write data straight, since the pairs lie far
  // apart and their clocks arrive early. A bank writes a cycle after the
  // word's last pixels, before the next word's first pixels replace any. A
  // one-lane word starts from its old values, which its first write-back
  // carries for the second half.
  always_ff @(posedge clk) begin
    if (merge) begin
      for (int c = 0; c < COPIES; c++) begin
        if (LANES == 1 && merge_pixel == '0) begin
          assembly[c] <= slot_data[write_word[0]];
        end
        for (int k = 0; k < FINAL_LANES; k++) begin
          assembly[c][merge_pixel + 4'(k)] <= rho_new[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      merge_pixel <= '0;
      write_row <= '0;
      write_word <= '0;
    end else if (merge) begin
      merge_pixel <= merge_pixel + 4'(FINAL_LANES);
      if (word_done) begin
        if (write_word == 4'(DEPTH_WORDS_PER_ROW - 1)) begin
          write_word <= '0;
          write_row <= write_row + 7'd1;
        end else begin
          write_word <= write_word + 4'd1;
        end
      end
    end
  end

  // Set up the write a cycle before the last pixels
  // Only the bank decode then lies before the bank registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= word_next | half_next;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= word_bank(write_word);
    write_addr <= {write_row, write_word >= 4'd5};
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

  // Never read and write one bank in a cycle
  // A write would take the bank register, and the read would be lost.
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    a_bank_alone: assert property (@(posedge clk) disable iff (rst || !checks_armed) !(read_ce[b] && write_ce[b]));
  end

  // Decode a write only with the word's last pixels
  a_last_pixels: assert property (@(posedge clk) disable iff (rst || !checks_armed) write_pending |-> merge);

  // Age of each final-pass read until its write-back
  // The ages run from the bank's read edge to its write edge. At one lane a
  // word is read and written twice, so each bank keeps the ages of two reads
  // and a write-back retires the older one.
  for (genvar b = 0; b < BANKS; b++) begin : g_bound
    logic [1:0]                read_open;
    logic [1:0][AGE_WIDTH-1:0] read_age;
    logic                      read_event;

    assign read_event = final_pass & bank_ce[b] & !bank_we[b];

    always_ff @(posedge clk) begin
      if (rst || pass_start) begin
        read_open <= '0;
        read_age <= '0;
      end else begin
        for (int n = 0; n < 2; n++) begin
          if (read_age[n] != '1) begin
            read_age[n] <= read_age[n] + 1'b1;
          end
        end
        if (bank_we[b]) begin
          read_open <= {1'b0, read_open[1]};
          read_age[0] <= read_age[1] + 1'b1;
        end else if (read_event) begin
          if (read_open[0]) begin
            read_open[1] <= 1'b1;
            read_age[1] <= AGE_WIDTH'(1);
          end else begin
            read_open[0] <= 1'b1;
            read_age[0] <= AGE_WIDTH'(1);
          end
        end
      end
    end

    a_write_after_read: assert property (@(posedge clk) disable iff (rst || !checks_armed)
      bank_we[b] |-> read_open[0] && read_age[0] <= AGE_WIDTH'(DEPTH_BOUND));
    a_read_bound: assert property (@(posedge clk) disable iff (rst || !checks_armed)
      read_open[0] |-> read_age[0] <= AGE_WIDTH'(DEPTH_BOUND));
    a_read_depth: assert property (@(posedge clk) disable iff (rst || !checks_armed)
      !(read_event && read_open[1]));
  end

endmodule
