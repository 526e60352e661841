diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -22,7 +22,12 @@
   input  logic        record_valid,
   input  logic        malformed,
   output config_t     core_config,
-  output logic        config_valid
+  output logic        config_valid,
+  input  logic        crc_ready,
+  input  logic [31:0] crc_frame,
+  input  logic [31:0] crc_value,
+  output logic        crc_taken,
+  output logic        crc_peer_ready
 );
 
   // Register map
@@ -124,6 +129,17 @@
   logic        clk_ready;
   logic        pclk_ready;
 
+  logic        crc_capture;
+  logic [31:0] crc_held_frame;
+  logic [31:0] crc_held_value;
+  logic [31:0] crc_read_data;
+  logic        crc_read;
+  logic        crc_irq;
+  logic [31:0] base_read_data;
+  logic        base_error;
+  logic        base_irq;
+
+
   logic        config_enable;
   logic        config_clk;
   config_t     core_config_next;
@@ -237,8 +253,13 @@
   assign commit = write & (address == ADDR_CTRL) & apb_pwdata[0];
   assign take_snapshot = access & !apb_pwrite & (address == ADDR_REC_FRAME);
 
-  assign apb_prdata = (access & !apb_pwrite) ? read_data : '0;
-  assign apb_pslverr = access & refused;
+  assign base_read_data = (access & !apb_pwrite) ? read_data : '0;
+  assign base_error = access & refused;
+
+  // Add the CRC registers' reads in front of the outputs
+  assign apb_prdata = base_read_data | crc_read_data;
+  assign apb_pslverr = base_error & !crc_read;
+
 
   // Working set
   always_ff @(posedge pclk) begin
@@ -440,6 +461,40 @@
     .destination_capture   (malformed_capture)
   );
 
+  // CRC from clk to pclk
+  assign crc_peer_ready = pclk_ready;
+
+  crc_crossing u_crc_crossing (
+    .clk        (clk),
+    .rst        (rst),
+    .pclk       (pclk),
+    .prst       (prst),
+    .clk_ready  (clk_ready),
+    .pclk_ready (pclk_ready),
+    .crc_ready  (crc_ready),
+    .crc_frame  (crc_frame),
+    .crc_value  (crc_value),
+    .crc_taken  (crc_taken),
+    .capture    (crc_capture),
+    .held_frame (crc_held_frame),
+    .held_value (crc_held_value)
+  );
+
+  crc_registers u_crc_registers (
+    .pclk       (pclk),
+    .prst       (prst),
+    .address    (address),
+    .access     (access),
+    .write      (apb_pwrite),
+    .write_data (apb_pwdata[3]),
+    .capture    (crc_capture),
+    .held_frame (crc_held_frame),
+    .held_value (crc_held_value),
+    .read_data  (crc_read_data),
+    .read       (crc_read),
+    .irq        (crc_irq)
+  );
+
   // Latest record and the snapshot that REC_FRAME takes
   always_ff @(posedge pclk) begin
     if (prst) begin
@@ -495,6 +550,9 @@
   assign int_status_next = (int_status & ~int_clear) | {record_capture & record_held.flags[1], malformed_add, record_capture};
   assign int_enable_next = (write && address == ADDR_INT_ENABLE) ? apb_pwdata[2:0] : int_enable;
 
+
+  assign base_irq = |(int_status_next & int_enable_next);
+
   always_ff @(posedge pclk) begin
     if (prst) begin
       int_status <= '0;
@@ -503,7 +561,7 @@
     end else begin
       int_status <= int_status_next;
       int_enable <= int_enable_next;
-      irq <= |(int_status_next & int_enable_next);
+      irq <= base_irq | crc_irq;
     end
   end
 
diff -ruN a/rtl/crc_crossing.sv b/rtl/crc_crossing.sv
--- a/rtl/crc_crossing.sv
+++ b/rtl/crc_crossing.sv
@@ -0,0 +1,46 @@
+// CRC crossing from clk to pclk
+module crc_crossing (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        pclk,
+  input  logic        prst,
+  input  logic        clk_ready,
+  input  logic        pclk_ready,
+  input  logic        crc_ready,
+  input  logic [31:0] crc_frame,
+  input  logic [31:0] crc_value,
+  output logic        crc_taken,
+  output logic        capture,
+  output logic [31:0] held_frame,
+  output logic [31:0] held_value
+);
+
+  logic request;
+
+  // Take a waiting CRC while no request is up
+  assign crc_taken = crc_ready & !request & pclk_ready & !rst;
+
+  // Hold it on the free-running clock for the transfer
+  always_ff @(posedge clk) begin
+    if (crc_taken) begin
+      held_frame <= crc_frame;
+      held_value <= crc_value;
+    end
+  end
+
+  handshake_crossing #(
+    .RESEND(1'b0)
+  ) u_handshake (
+    .source_clk            (clk),
+    .source_rst            (rst),
+    .source_peer_ready     (pclk_ready),
+    .source_send           (crc_taken),
+    .source_busy           (),
+    .source_request        (request),
+    .destination_clk       (pclk),
+    .destination_rst       (prst),
+    .destination_peer_ready(clk_ready),
+    .destination_capture   (capture)
+  );
+
+endmodule
diff -ruN a/rtl/crc_registers.sv b/rtl/crc_registers.sv
--- a/rtl/crc_registers.sv
+++ b/rtl/crc_registers.sv
@@ -0,0 +1,90 @@
+// CRC registers of the APB bank
+// The module stays whole in synthesis, so that its outputs remain nets of
+// their own, which the change adds in front of the bank's outputs.
+(* keep_hierarchy *)
+module crc_registers (
+  input  logic        pclk,
+  input  logic        prst,
+  input  logic [11:0] address,
+  input  logic        access,
+  input  logic        write,
+  input  logic        write_data,
+  input  logic        capture,
+  input  logic [31:0] held_frame,
+  input  logic [31:0] held_value,
+  output logic [31:0] read_data,
+  output logic        read,
+  output logic        irq
+);
+
+  localparam logic [11:0] ADDR_INT_STATUS = 12'h00C;
+  localparam logic [11:0] ADDR_INT_ENABLE = 12'h010;
+  localparam logic [11:0] ADDR_CRC_FRAME  = 12'h130;
+  localparam logic [11:0] ADDR_CRC_VALUE  = 12'h134;
+
+  logic [31:0] latest_frame;
+  logic [31:0] latest_value;
+  logic [31:0] snapshot;
+  logic        done;
+  logic        enable;
+  logic        done_next;
+  logic        enable_next;
+  logic        take_snapshot;
+
+  // Reads of the CRC registers and of bits 3 of the interrupt registers
+  // Both interrupt registers are always writable, so the bank's refusal
+  // never applies to them.
+  assign read = access & !write & ((address == ADDR_CRC_FRAME) | (address == ADDR_CRC_VALUE));
+
+  always_comb begin
+    read_data = '0;
+    if (access && !write) begin
+      case (address)
+        ADDR_INT_STATUS: read_data = {28'd0, done, 3'd0};
+        ADDR_INT_ENABLE: read_data = {28'd0, enable, 3'd0};
+        ADDR_CRC_FRAME:  read_data = latest_frame;
+        ADDR_CRC_VALUE:  read_data = snapshot;
+        default: ;
+      endcase
+    end
+  end
+
+  // Latest CRC and the snapshot that CRC_FRAME takes
+  assign take_snapshot = access & !write & (address == ADDR_CRC_FRAME);
+
+  always_ff @(posedge pclk) begin
+    if (prst) begin
+      latest_frame <= '0;
+      latest_value <= '0;
+      snapshot <= '0;
+    end else begin
+      if (capture) begin
+        latest_frame <= held_frame;
+        latest_value <= held_value;
+      end
+      if (take_snapshot) begin
+        snapshot <= latest_value;
+      end
+    end
+  end
+
+  // CRC_DONE, where an arriving CRC beats a clear
+  assign done_next = (done & !(access && write && address == ADDR_INT_STATUS && write_data)) | capture;
+  assign enable_next = (access && write && address == ADDR_INT_ENABLE) ? write_data : enable;
+
+  // Hold the interrupt term low in reset
+  // The bank's irq register takes it through an OR after its own reset
+  // term, so the term must carry the reset itself.
+  assign irq = !prst & done_next & enable_next;
+
+  always_ff @(posedge pclk) begin
+    if (prst) begin
+      done <= 1'b0;
+      enable <= 1'b0;
+    end else begin
+      done <= done_next;
+      enable <= enable_next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/result_crc.sv b/rtl/result_crc.sv
--- a/rtl/result_crc.sv
+++ b/rtl/result_crc.sv
@@ -0,0 +1,187 @@
+// Result stream CRC
+module result_crc (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic [63:0] res_tdata,
+  input  logic        res_tvalid,
+  input  logic        res_tready,
+  input  logic        res_tlast,
+  input  logic        res_tuser,
+  input  logic        peer_ready,
+  input  logic        taken,
+  output logic        ready,
+  output logic [31:0] frame,
+  output logic [31:0] value
+);
+
+  // CRC-32 of IEEE 802.3, bit-reversed
+  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
+
+  logic        beat;
+  logic [63:0] beat_data;
+  logic        beat_first;
+  logic        beat_last;
+  logic        term;
+  logic [31:0] term_data;
+  logic        term_first;
+  logic        term_last;
+  logic        in_frame;
+  logic        counted;
+  logic [31:0] remainder_term;
+  logic [31:0] data_term;
+  logic [31:0] folded;
+  logic [31:0] remainder;
+  logic [3:0]  frame_carry;
+
+  // Fold one beat into a remainder, res_tdata[0] first
+  function automatic logic [31:0] fold(input logic [31:0] start, input logic [63:0] data);
+    logic [31:0] crc;
+    crc = start;
+    for (int i = 0; i < 64; i++) begin
+      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? POLYNOMIAL : 32'd0);
+    end
+    return crc;
+  endfunction
+
+  // Spell the fold out as one parity per remainder bit
+  // The CRC is linear, so each bit of the next remainder is the parity of
+  // fixed bits of the remainder and of the beat. Written as a loop of shifts
+  // it is a chain that synthesis does not balance.
+  typedef logic [31:0][31:0] remainder_masks_t;
+  typedef logic [31:0][63:0] data_masks_t;
+
+  function automatic remainder_masks_t remainder_masks();
+    logic [31:0] bits;
+    for (int k = 0; k < 32; k++) begin
+      bits = fold(32'd1 << k, 64'd0);
+      for (int j = 0; j < 32; j++) begin
+        remainder_masks[j][k] = bits[j];
+      end
+    end
+  endfunction
+
+  function automatic data_masks_t data_masks();
+    logic [31:0] bits;
+    for (int k = 0; k < 64; k++) begin
+      bits = fold(32'd0, 64'd1 << k);
+      for (int j = 0; j < 32; j++) begin
+        data_masks[j][k] = bits[j];
+      end
+    end
+  endfunction
+
+  localparam remainder_masks_t REMAINDER_MASK = remainder_masks();
+  localparam data_masks_t DATA_MASK = data_masks();
+  localparam logic [31:0] START_TERM = fold(32'hFFFFFFFF, 64'd0);
+
+  // Register the accepted beat at the port
+  // The copy runs free, so res_tready gains only the one load of the beat flop.
+  always_ff @(posedge clk) begin
+    beat_data <= res_tdata;
+    beat_first <= res_tuser;
+    beat_last <= res_tlast;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      beat <= 1'b0;
+    end else begin
+      beat <= res_tvalid & res_tready;
+    end
+  end
+
+  // Reduce the beat to its share of the next remainder
+  // The parity of the beat's bits takes a cycle of its own, so that the
+  // remainder's loop holds only the parity of the remainder itself.
+  for (genvar j = 0; j < 32; j++) begin : g_fold
+    assign data_term[j] = ^(beat_data & DATA_MASK[j]);
+    assign remainder_term[j] = ^(remainder & REMAINDER_MASK[j]);
+  end
+
+  always_ff @(posedge clk) begin
+    term_data <= data_term;
+    term_first <= beat_first;
+    term_last <= beat_last;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      term <= 1'b0;
+    end else begin
+      term <= beat;
+    end
+  end
+
+  // Fold the beat's share into the remainder
+  assign counted = term & (term_first | in_frame);
+  assign folded = (term_first ? START_TERM : remainder_term) ^ term_data;
+
+  always_ff @(posedge clk) begin
+    if (counted) begin
+      remainder <= folded;
+    end
+  end
+
+  // Count frames a byte at a time
+  // A byte's carry moves on a cycle later. The count is read only at the
+  // frame's last beat, thousands of cycles after its first, when every
+  // carry has long arrived.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame <= '1;
+      frame_carry <= '0;
+    end else begin
+      frame_carry <= '0;
+      if (term && term_first) begin
+        frame[7:0] <= frame[7:0] + 8'd1;
+        frame_carry[0] <= frame[7:0] == 8'hFF;
+      end
+      for (int k = 1; k < 4; k++) begin
+        if (frame_carry[k - 1]) begin
+          frame[8 * k +: 8] <= frame[8 * k +: 8] + 8'd1;
+          frame_carry[k] <= frame[8 * k +: 8] == 8'hFF;
+        end
+      end
+    end
+  end
+
+  // Hold the finished CRC until the crossing takes it
+  // A new frame's first beat drops a CRC that still waits, since its
+  // remainder is about to change, and the newer one crosses instead.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      in_frame <= 1'b0;
+      ready <= 1'b0;
+    end else begin
+      if (counted) begin
+        in_frame <= !term_last;
+      end
+      if (!peer_ready) begin
+        ready <= 1'b0;
+      end else if (counted && term_last) begin
+        ready <= 1'b1;
+      end else if (taken || (term && term_first)) begin
+        ready <= 1'b0;
+      end
+    end
+  end
+
+  assign value = ~remainder;
+
+  // Arm the checks after a reset
+  // The checks sample state that is unknown until a reset has cleared it.
+  logic reset_held = 1'b0;
+  logic checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    reset_held <= rst;
+    if (rst && reset_held) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  // Never take a CRC that does not wait, and never read a count in motion
+  a_taken_ready: assert property (@(posedge clk) disable iff (rst || !checks_armed) taken |-> ready);
+  a_count_settled: assert property (@(posedge clk) disable iff (rst || !checks_armed) ready |-> frame_carry == '0);
+
+endmodule
diff -ruN a/rtl/tateyama_emu.sv b/rtl/tateyama_emu.sv
--- a/rtl/tateyama_emu.sv
+++ b/rtl/tateyama_emu.sv
@@ -118,6 +118,12 @@
 
   logic                                              stream_tvalid;
 
+  logic                                              crc_ready;
+  logic [31:0]                                       crc_frame;
+  logic [31:0]                                       crc_value;
+  logic                                              crc_taken;
+  logic                                              crc_peer_ready;
+
   // Synchronize each reset
   reset_sync u_clk_reset (
     .clk      (clk),
@@ -194,7 +200,12 @@
     .record_valid (record_valid),
     .malformed    (malformed),
     .core_config  (pending_config),
-    .config_valid (config_valid)
+    .config_valid (config_valid),
+    .crc_ready    (crc_ready),
+    .crc_frame    (crc_frame),
+    .crc_value    (crc_value),
+    .crc_taken    (crc_taken),
+    .crc_peer_ready(crc_peer_ready)
   );
 
   // Frame and pass sequencing
@@ -404,6 +415,26 @@
   // Close the result port at once in reset
   assign res_tvalid = stream_tvalid & clk_rst_n;
 
+  // CRC of the accepted result beats, by the result port
+  // It takes the stream's valid before the reset closes the port, so that
+  // rst_n's net gains no load. A beat that the DMA did not see in the
+  // cycle in which rst_n falls is cleared by the stream's reset a cycle
+  // later, before it reaches the remainder.
+  result_crc u_crc (
+    .clk       (clk),
+    .rst       (stream_rst),
+    .res_tdata (res_tdata),
+    .res_tvalid(stream_tvalid),
+    .res_tready(res_tready),
+    .res_tlast (res_tlast),
+    .res_tuser (res_tuser),
+    .peer_ready(crc_peer_ready),
+    .taken     (crc_taken),
+    .ready     (crc_ready),
+    .frame     (crc_frame),
+    .value     (crc_value)
+  );
+
   // Scan outputs until insertion
   assign scan_out = '0;
 
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -8,6 +8,9 @@
     "rtl/sram_256x256.sv",
     "rtl/pipe_delay.sv",
     "rtl/handshake_crossing.sv",
+    "rtl/crc_crossing.sv",
+    "rtl/crc_registers.sv",
+    "rtl/result_crc.sv",
     "rtl/apb_regs.sv",
     "rtl/pix_ingest.sv",
     "rtl/frame_store.sv",
