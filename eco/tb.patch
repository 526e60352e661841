--- a/tb/tateyama_emu_tb.sv
+++ b/tb/tateyama_emu_tb.sv
@@ -10,6 +10,7 @@
   localparam logic [11:0] ADDR_INT_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_INT_ENABLE = 12'h010;
   localparam logic [11:0] ADDR_PASSES = 12'h02C;
+  localparam logic [11:0] ADDR_DAMPING = 12'h03C;
   localparam logic [11:0] ADDR_RHO_INIT = 12'h044;
   localparam logic [11:0] ADDR_REC_FRAME = 12'h100;
 
@@ -18,6 +19,8 @@
   localparam logic [11:0] UNMAPPED [0:8] = '{12'h014, 12'h018, 12'h01C, 12'h04C, 12'h0FC, 12'h128, 12'h200, 12'h800, 12'hFFC};
   localparam logic [31:0] FRAME_DONE = 32'h1;
   localparam logic [31:0] MALFORMED = 32'h2;
+  localparam logic [31:0] SOLVE_FAILED = 32'h4;
+  localparam logic [31:0] ALL_STATUS = 32'h7;
   localparam int REGISTERS = 26;
   localparam int FIRST_RECORD_REGISTER = 16;
 
@@ -52,6 +55,17 @@
   // five that the frame's record needs.
   localparam int STALLED_BEATS = 31;
 
+  // Release 1.2 checks
+  // A flat frame after a flat frame has no gradients, so with DAMPING at 0
+  // the first pivot of every solve is 0 and every solve of the frame fails.
+  localparam logic [7:0] FLAT_LEVEL = 8'h5A;
+  localparam int RACE_TRIES = 4;
+  localparam int RACE_WINDOW = 6;
+  localparam int RACE_LIMIT = 40000;
+  localparam int PHASE_IDLE = 0;
+  localparam int PHASE_SETUP = 1;
+  localparam int PHASE_ACCESS = 2;
+
   // Expected output of one frame
   localparam int EXPECT_VECTOR = 0;
   localparam int EXPECT_FIRST = 1;
@@ -151,6 +165,8 @@
   int error_count = 0;
   int detail_count = 0;
   int check_count = 0;
+  bit report_only_new = 1'b0;
+  int reported_new = 0;
   bit finished = 1'b0;
   event never;
   logic [31:0] random_state = 32'h1;
@@ -213,6 +229,9 @@
   bit irq_allowed = 1'b1;
   int irq_rises = 0;
   logic irq_last = 1'b0;
+  longint pclk_cycle = 0;
+  logic [31:0] last_record_flags = '0;
+  int last_record_number = -1;
 
   // Report a mismatch
   function automatic void fail(input string message);
@@ -236,6 +255,24 @@
     end
   endfunction
 
+  // Count one release 1.2 check, or report it
+  // Under +report_only_new a failure is printed but does not fail the run, so
+  // that the bench also runs on release 1.1 for the trace comparison.
+  function automatic void check_new(input bit condition, input string name, input string message);
+    check_count++;
+    if (condition) begin
+      return;
+    end
+    if (report_only_new) begin
+      reported_new++;
+      if (!finished) begin
+        $display("[%0.3f us] REPORTED %s: %s", $realtime / 1000.0, name, message);
+      end
+    end else begin
+      fail({name, ": ", message});
+    end
+  endfunction
+
   // Print progress
   function automatic void note(input string message);
     if (finished) begin
@@ -252,6 +289,10 @@
     finished = 1'b1;
     $display("[%0.3f us] %s: %0d checks, %0d mismatches, %0d result frames, %0d cycles",
              $realtime / 1000.0, test_name, check_count, error_count, frames_received, cycle);
+    if (report_only_new) begin
+      $display("[%0.3f us] %s: %0d failures of release 1.2 checks reported only", $realtime / 1000.0, test_name,
+               reported_new);
+    end
     if (error_count != 0) begin
       $error("%0d mismatches in run %s", error_count, test_name);
       $display("BENCH FAIL");
@@ -279,6 +320,7 @@
     real period;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    report_only_new = $test$plusargs("report_only_new");
     if ($value$plusargs("period_ns=%f", period)) begin
       clk_period_ns = period;
     end
@@ -363,6 +405,10 @@
 
     // Compare the data, printing a few map beats and every record beat
     record_beat = result_beat - MAP_BEATS;
+    if (record_beat == 0) begin
+      last_record_number = int'(res_tdata[31:0]);
+      last_record_flags = res_tdata[63:32];
+    end
     case (entry.kind)
       EXPECT_VECTOR, EXPECT_FIRST: begin
         if (entry.kind == EXPECT_VECTOR) begin
@@ -529,6 +575,7 @@
       end
     end
     irq_last <= irq;
+    pclk_cycle <= pclk_cycle + 1;
   end
 
   // Register table
@@ -567,7 +614,7 @@
   // Bits that a write stores, zero for read-only registers
   function automatic logic [31:0] register_mask(input int index);
     case (index)
-      4: return 32'h00000003;
+      4: return 32'h00000007;
       5: return 32'h0000FFFF;
       6: return 32'h0000FFFF;
       7: return 32'h07FF07FF;
@@ -679,6 +726,27 @@
     end
   endtask
 
+  // Read back a register after a write
+  // The release 1.1 checks compare bits 1:0 of INT_ENABLE and the release 1.2
+  // checks compare the rest, so that the older checks also pass on release 1.1.
+  task automatic expect_written(input int index, input logic [11:0] address, input logic [31:0] expected,
+                                input string what);
+    logic [31:0] data;
+    logic [31:0] older_bits;
+    apb_read(address, data);
+    if (!apb_last_completed) begin
+      return;
+    end
+    older_bits = index == 4 ? 32'h3 : 32'hFFFFFFFF;
+    check((data & older_bits) === (expected & older_bits),
+          $sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
+    if (index == 4) begin
+      check_new(data[2] === expected[2], "int_enable_readback",
+                $sformatf("%s: INT_ENABLE reads %h, bit 2 expected %b", what, data, expected[2]));
+      check_new(data[31:3] === 29'h0, "reserved_bits", $sformatf("%s: INT_ENABLE reads %h", what, data));
+    end
+  endtask
+
   // Commit the working set and wait for the copy
   task automatic commit_and_wait(input bit expect_error = 1'b0);
     apb_write(ADDR_CTRL, 32'h1, expect_error);
@@ -946,6 +1014,7 @@
     expect_queue.delete();
     result_beat = 0;
     frame_mismatches = 0;
+    last_record_number = -1;
     #0.001;
     check(pix_tready === 1'b0 && res_tvalid === 1'b0,
           $sformatf("pix_tready %b and res_tvalid %b did not fall with rst_n (were %b %b)",
@@ -1228,12 +1297,12 @@
         logic [11:0] address;
         address = register_address(index);
         apb_write(address, 32'hFFFFFFFF);
-        apb_expect(address, register_mask(index), "all ones");
+        expect_written(index, address, register_mask(index), "all ones");
         apb_write(address | 12'h2, 32'h0);
-        apb_expect(address | 12'h1, 32'h0, "all zeros through address bits 1:0");
+        expect_written(index, address | 12'h1, 32'h0, "all zeros through address bits 1:0");
         pattern = random_next();
         apb_write(address, pattern);
-        apb_expect(address, pattern & register_mask(index), "random pattern");
+        expect_written(index, address, pattern & register_mask(index), "random pattern");
         apb_write(address, register_reset(index));
       end
     end
@@ -1359,6 +1428,9 @@
     wait_results();
     wait_register(ADDR_STATUS, {16'(malformed), 16'h4}, "STATUS at the end");
     note("commit while busy refused and the first set kept");
+
+    solve_failed_case();
+    solve_failed_race();
   endtask
 
   // Poll CTRL.BUSY until it clears
@@ -1445,6 +1517,8 @@
     check_start_after_release(release_time);
     wait_results();
     wait_register(ADDR_STATUS, 32'h3, "STATUS after the cut result stream");
+
+    solve_failed_core_reset();
   endtask
 
   // Assert presetn during a transfer and check the first transfer after it
@@ -1518,6 +1592,8 @@
     wait_register(ADDR_STATUS, 32'h1, "STATUS counts from the second presetn");
     wait_status(FRAME_DONE, "frame 2 after presetn");
     check_record_registers(2, FIRST_RECORD_REGISTER, REGISTERS - 1, "record of frame 2");
+
+    solve_failed_bank_reset();
   endtask
 
   // Assert one or both resets at a set time after a commit starts
@@ -1634,6 +1710,253 @@
     end
   endtask
 
+  // Offer a frame of one grey level
+  task automatic offer_flat_frame(input bit expected = 1'b1);
+    frame_expect_t entry;
+    @(negedge clk);
+    frame_beats_accepted = 0;
+    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
+      drive_beat({2'b00, 1'(beat == 0), 1'(beat % BEATS_PER_LINE == BEATS_PER_LINE - 1), {8{FLAT_LEVEL}}}, 0);
+      if (frame_abort) begin
+        hold_ready = 1'b0;
+        pix_tvalid = 1'b0;
+        return;
+      end
+      frame_beats_accepted++;
+      hold_ready = 1'b1;
+    end
+    hold_ready = 1'b0;
+    pix_tvalid = 1'b0;
+    if (expected) begin
+      entry = shape_expect(last_record_number + 1 + expect_queue.size(), 1'b0);
+      entry.pixel_done_cycle = pix_fire_cycle;
+      expect_queue.push_back(entry);
+    end
+  endtask
+
+  // Run two flat frames without damping, so that the second one's solves fail
+  task automatic failed_solve_frames(input string what);
+    apb_write(ADDR_DAMPING, 32'h0);
+    commit_and_wait();
+    offer_flat_frame();
+    offer_flat_frame();
+    wait_results();
+    check(last_record_flags[1] === 1'b1,
+          $sformatf("run premise: flat frame without damping gave flags %h, with no failed solve", last_record_flags));
+    wait_status(FRAME_DONE, what);
+  endtask
+
+  // Release 1.2: SOLVE_FAILED over the failed-solve case
+  task automatic solve_failed_case();
+    logic [31:0] data;
+    logic [31:0] earlier;
+    logic [31:0] flags;
+    bit pending_checked;
+    load_case("solve_failed");
+    for (int index = 5; index < FIRST_RECORD_REGISTER; index++) begin
+      apb_write(register_address(index), register_reset(index));
+    end
+    apb_write(ADDR_INT_ENABLE, 32'h0);
+
+    // Drop one beat, so that frame 0 of the case has no previous frame
+    @(negedge clk);
+    drive_beat({4'b0011, random_next(), random_next()}, 0);
+    pix_tvalid = 1'b0;
+    wait_status(MALFORMED, "beat before the failed-solve case");
+
+    // Run each frame alone and read the status before and after its record
+    // A record without a failed solve leaves the bit as it was, so the W1C
+    // checks alone judge the clear. The frame numbers go on from the earlier
+    // frames of the run, so the record is compared by its number and flags.
+    pending_checked = 1'b0;
+    for (int frame = 0; frame < frames_offered; frame++) begin
+      flags = result_beats[frame_output[frame] * RESULT_BEATS + MAP_BEATS][63:32];
+      apb_write(ADDR_INT_STATUS, ALL_STATUS);
+      apb_read(ADDR_INT_STATUS, earlier);
+      apply_config_group(frame);
+      offer_frame(frame, shape_expect(last_record_number + 1, frame == 0));
+      wait_results();
+      check(last_record_flags === flags,
+            $sformatf("failed-solve case frame %0d: record flags %h, expected %h", frame, last_record_flags, flags));
+      wait_status(FRAME_DONE, $sformatf("failed-solve case frame %0d", frame));
+      apb_read(ADDR_INT_STATUS, data);
+      check_new(data[2] === (flags[1] | earlier[2]), "solve_failed_set",
+                $sformatf("frame %0d with flags %h: INT_STATUS %h, and %h earlier", frame, flags, data, earlier));
+      if (flags[1] && !pending_checked) begin
+        solve_failed_bits();
+        pending_checked = 1'b1;
+      end
+    end
+    check(pending_checked, "run premise: the failed-solve case has no record with a failed solve");
+    apb_write(ADDR_INT_STATUS, ALL_STATUS);
+    note($sformatf("SOLVE_FAILED followed over the %0d frames of the failed-solve case", frames_offered));
+  endtask
+
+  // Check W1C, the reserved bits and the enable with only SOLVE_FAILED pending
+  task automatic solve_failed_bits();
+    logic [31:0] data;
+    logic [31:0] enables [5];
+    enables = '{32'h0, 32'h3, 32'h7, 32'h3, SOLVE_FAILED};
+
+    // Leave it through writes of 0 and of the other bits
+    apb_write(ADDR_INT_STATUS, 32'h0);
+    apb_read(ADDR_INT_STATUS, data);
+    check_new(data[2] === 1'b1, "solve_failed_w1c", $sformatf("INT_STATUS %h after writing 0", data));
+    apb_write(ADDR_INT_STATUS, FRAME_DONE | MALFORMED);
+    apb_read(ADDR_INT_STATUS, data);
+    check(data[1:0] === 2'b00, $sformatf("INT_STATUS %h after clearing bits 1:0", data));
+    check_new(data[2] === 1'b1, "solve_failed_w1c", $sformatf("INT_STATUS %h after clearing bits 1:0", data));
+    apb_write(ADDR_INT_STATUS, 32'hFFFFFFF8);
+    apb_read(ADDR_INT_STATUS, data);
+    check_new(data[2] === 1'b1, "solve_failed_w1c", $sformatf("INT_STATUS %h after writing 1 to bits 31:3", data));
+    check_new(data[31:3] === 29'h0, "reserved_bits", $sformatf("INT_STATUS %h after writing 1 to bits 31:3", data));
+
+    // Step the enable
+    foreach (enables[index]) begin
+      apb_write(ADDR_INT_ENABLE, enables[index]);
+      bus_idle(1);
+      check_new(irq === enables[index][2], "solve_failed_irq_enable",
+                $sformatf("irq %b with only SOLVE_FAILED pending and INT_ENABLE %h", irq, enables[index]));
+    end
+
+    // Clear it, which drops irq on the same edge
+    apb_write(ADDR_INT_STATUS, SOLVE_FAILED);
+    check_new(irq === 1'b0, "solve_failed_w1c", "irq still high after the write that cleared SOLVE_FAILED");
+    apb_read(ADDR_INT_STATUS, data);
+    check_new(data[2] === 1'b0, "solve_failed_w1c", $sformatf("INT_STATUS %h after writing 1 to bit 2", data));
+    apb_write(ADDR_INT_ENABLE, 32'h0);
+    note("SOLVE_FAILED W1C, reserved bits and enable checked");
+  endtask
+
+  // Offer a failing flat frame from a pclk edge and write 1 to bit 2 of
+  // INT_STATUS back to back around the edge, counted from the start, at which
+  // its record arrived last time
+  // With FRAME_DONE enabled alone, irq shows the edge at which the record
+  // arrives, on both releases.
+  task automatic race_frame(input longint target, output longint arrival, output bit met, output bit cleared);
+    longint start;
+    int phase;
+    arrival = -1;
+    met = 1'b0;
+    cleared = 1'b0;
+    @(negedge pclk);
+    start = pclk_cycle;
+    fork
+      offer_flat_frame();
+      begin
+        phase = PHASE_IDLE;
+        while (pclk_cycle - start < RACE_LIMIT) begin
+          longint edge_count;
+          @(negedge pclk);
+          edge_count = pclk_cycle - start;
+
+          // See what the edge just passed did
+          if (arrival < 0 && irq === 1'b1) begin
+            arrival = edge_count;
+            met = phase == PHASE_ACCESS && apb_done === 1'b1;
+          end else if (arrival >= 0 && phase == PHASE_ACCESS && apb_done === 1'b1) begin
+            cleared = 1'b1;
+          end
+
+          // Plan the next edge, so that access phases fall on the target's parity
+          if (phase == PHASE_SETUP) begin
+            phase = PHASE_ACCESS;
+          end else if (arrival < 0 && target >= 0 && edge_count + 2 >= target - RACE_WINDOW
+                       && edge_count + 2 <= target + RACE_WINDOW && (edge_count + 2 - target) % 2 == 0) begin
+            phase = PHASE_SETUP;
+          end else begin
+            phase = PHASE_IDLE;
+          end
+          apb_psel = phase != PHASE_IDLE;
+          apb_penable = phase == PHASE_ACCESS;
+          apb_pwrite = 1'b1;
+          apb_paddr = ADDR_INT_STATUS;
+          apb_pwdata = SOLVE_FAILED;
+          if (arrival >= 0 && phase == PHASE_IDLE) begin
+            break;
+          end
+        end
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+      end
+    join
+    wait_results();
+  endtask
+
+  // Release 1.2: a clear in the cycle of a failed-solve record leaves it set
+  task automatic solve_failed_race();
+    logic [31:0] data;
+    longint target;
+    longint arrival;
+    bit met;
+    bit cleared;
+    int tries;
+    apb_write(ADDR_INT_ENABLE, FRAME_DONE);
+    failed_solve_frames("flat frames before the race");
+    target = -1;
+    met = 1'b0;
+    for (tries = 0; tries < RACE_TRIES && !met; tries++) begin
+      apb_write(ADDR_INT_STATUS, ALL_STATUS);
+      race_frame(target, arrival, met, cleared);
+      check(last_record_flags[1] === 1'b1,
+            $sformatf("run premise: flat frame without damping gave flags %h, with no failed solve", last_record_flags));
+      check(arrival >= 0, "irq did not show FRAME_DONE of a flat frame");
+      apb_read(ADDR_INT_STATUS, data);
+      if (met) begin
+        check_new(data[2] === 1'b1, "solve_failed_event_wins",
+                  $sformatf("INT_STATUS %h after a clear at the edge of a failed-solve record", data));
+      end else if (cleared) begin
+        check_new(data[2] === 1'b0, "solve_failed_w1c",
+                  $sformatf("INT_STATUS %h after a clear one edge after a failed-solve record", data));
+      end else begin
+        check_new(data[2] === 1'b1, "solve_failed_set", $sformatf("INT_STATUS %h after a failed-solve record", data));
+      end
+      note($sformatf("failed-solve record at pclk edge %0d of its frame, clear %0s", arrival,
+                     met ? "at the same edge" : cleared ? "one edge later" : "not near it"));
+      target = arrival;
+    end
+    check(met, $sformatf("run premise: no clear met a failed-solve record in %0d tries", tries));
+    apb_write(ADDR_INT_STATUS, ALL_STATUS);
+    apb_write(ADDR_INT_ENABLE, 32'h0);
+  endtask
+
+  // Release 1.2: presetn in traffic clears SOLVE_FAILED
+  task automatic solve_failed_bank_reset();
+    logic [31:0] data;
+    failed_solve_frames("failed-solve record before presetn");
+    apb_read(ADDR_INT_STATUS, data);
+    check_new(data[2] === 1'b1, "solve_failed_presetn", $sformatf("INT_STATUS %h before presetn", data));
+    offer_flat_frame();
+    reset_bank_in_traffic("with SOLVE_FAILED set");
+    apb_read(ADDR_INT_STATUS, data);
+    check_new(data[2] === 1'b0, "solve_failed_presetn", $sformatf("INT_STATUS %h after presetn", data));
+    wait_results();
+    note("SOLVE_FAILED read after presetn in traffic");
+  endtask
+
+  // Release 1.2: rst_n alone leaves SOLVE_FAILED
+  task automatic solve_failed_core_reset();
+    logic [31:0] data;
+    realtime release_time;
+    failed_solve_frames("failed-solve record before rst_n");
+    apb_read(ADDR_INT_STATUS, data);
+    check_new(data[2] === 1'b1, "solve_failed_rst_n", $sformatf("INT_STATUS %h before rst_n", data));
+    fork
+      offer_flat_frame(1'b0);
+      begin
+        while (frame_beats_accepted < FRAME_BEATS / 3) begin
+          @(negedge clk);
+        end
+        pulse_core_reset(-1, release_time);
+      end
+    join
+    frame_abort = 1'b0;
+    wait_ready(release_time, ready_bound_ns(), "rst_n with SOLVE_FAILED set");
+    apb_read(ADDR_INT_STATUS, data);
+    check_new(data[2] === 1'b1, "solve_failed_rst_n", $sformatf("INT_STATUS %h after rst_n", data));
+    note("SOLVE_FAILED read after rst_n in a frame");
+  endtask
+
   // Look for stray result beats after the power-on reset, then run two frames
   // A lane whose clock gate stays closed through the reset keeps the valid
   // bits of the start state, which leave as map beats once it is released.
