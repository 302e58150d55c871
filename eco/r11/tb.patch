--- a/tb/arcus_det_tb.sv
+++ b/tb/arcus_det_tb.sv
@@ -19,6 +19,7 @@
   localparam logic [15:0] PERF_MAC_ADDR = 16'h0034;
   localparam logic [15:0] PERF_FRAME_ADDR = 16'h0038;
   localparam logic [15:0] PERF_NMS_ADDR = 16'h003C;
+  localparam logic [15:0] OVERFLOW_COUNT_ADDR = 16'h0040;
   localparam logic [15:0] DESC_ADDR = 16'h0100;
   localparam logic [15:0] TABLE_ADDR = 16'h1000;
   localparam logic [15:0] WEIGHT_ADDR = 16'h8000;
@@ -31,7 +32,7 @@
   localparam logic [1:0] SLVERR = 2'b10;
 
   // Addresses outside the map
-  localparam logic [15:0] UNMAPPED [10] = '{16'h0040, 16'h0044, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200,
+  localparam logic [15:0] UNMAPPED [10] = '{16'h0044, 16'h0048, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200,
                                             16'h0FFC, 16'h1400, 16'h4000, 16'h7FFC};
 
   // Case storage
@@ -47,6 +48,8 @@
   localparam longint READY_LATENCY = 8;
   localparam longint LITE_RESET_EDGES = 3;
   localparam longint INTERLOCK_FRAME_CYCLES = 30581;
+  localparam longint OVERFLOW_UPDATE_WINDOW = 16;
+  localparam longint OVERFLOW_WAIT_CYCLES = 200000;
 
   // Detection receiver modes
   localparam int DET_HIGH = 0;
@@ -99,12 +102,13 @@
   logic        scan_lite_out;
 
   // Case files
-  string cases_root = "tests/cases";
+  string cases_root = "build/r11/src/tests/cases";
   string case_name = "";
   logic [47:0] program_lines [PROGRAM_LINES];
   logic [35:0] pixel_lines [PIXEL_LINES];
   logic [63:0] expected_lines [EXPECTED_LINES];
   logic [31:0] meta_lines [8];
+  logic [31:0] overflow_lines [MAX_FRAMES + 1];
   int program_count = 0;
   int pixel_count = 0;
   int frame_total = 0;
@@ -135,6 +139,12 @@
   int frames_done = 0;
   int frame_beats = 0;
   longint first_trailer_cycle = -1;
+  realtime last_trailer_time = 0;
+  int frames_checked = 0;
+  bit replaying = 1'b0;
+  int replay_detections = 0;
+  int replays_done = 0;
+  int replay_first_pixel = 0;
   longint last_beat_cycle = -10;
   int back_to_back = 0;
   int stretch_left = 0;
@@ -332,6 +342,7 @@
     int width;
     int height;
     int area;
+    bit overflowed;
 
     case_name = name;
     folder = {cases_root, "/", name};
@@ -339,6 +350,7 @@
     require_file({folder, "/pixels.hex"});
     require_file({folder, "/expected.hex"});
     require_file({folder, "/meta.hex"});
+    require_file({folder, "/overflow.hex"});
 
     // Fill with end markers, then read the files
     for (int i = 0; i < PROGRAM_LINES; i++) begin
@@ -353,10 +365,14 @@
     for (int i = 0; i < 8; i++) begin
       meta_lines[i] = '0;
     end
+    for (int i = 0; i <= MAX_FRAMES; i++) begin
+      overflow_lines[i] = '1;
+    end
     $readmemh({folder, "/program.hex"}, program_lines);
     $readmemh({folder, "/pixels.hex"}, pixel_lines);
     $readmemh({folder, "/expected.hex"}, expected_lines);
     $readmemh({folder, "/meta.hex"}, meta_lines);
+    $readmemh({folder, "/overflow.hex"}, overflow_lines);
 
     // Count the program and track the memories it writes
     program_count = 0;
@@ -439,6 +455,21 @@
       fail($sformatf("%s: meta.hex gives %0d frames, expected.hex %0d", name, meta_lines[1], frame_total));
     end
 
+    // Rule-6 counts of the frames
+    overflowed = 1'b0;
+    for (int f = 0; f < frame_total; f++) begin
+      if (overflow_lines[f] >= 32'h0004_0000) begin
+        fail($sformatf("%s/overflow.hex: line %0d is %h, not an 18-bit count", name, f, overflow_lines[f]));
+      end
+      overflowed = overflowed || overflow_lines[f] != 0;
+    end
+    if (overflow_lines[frame_total] !== 32'hFFFF_FFFF) begin
+      fail($sformatf("%s/overflow.hex: no end line after %0d frames", name, frame_total));
+    end
+    if (overflowed != meta_lines[0][4]) begin
+      fail($sformatf("%s: overflow.hex and the STATUS.OVERFLOW of meta.hex disagree", name));
+    end
+
     // Find whether every frame is whole and marked as the program's frame size
     width = int'(program_value(FRAME_SIZE_ADDR, 32'h00C0_0140) & 32'h1FF);
     height = int'((program_value(FRAME_SIZE_ADDR, 32'h00C0_0140) >> 16) & 32'hFF);
@@ -550,6 +581,17 @@
       last_beat_cycle <= cycle;
       if (!scoreboard_on) begin
         fail($sformatf("detection beat %h (tlast %0d) with no frame expected", det_tdata, det_tlast));
+      end else if (replaying) begin
+        // Replayed frame
+        if (det_tlast) begin
+          if (det_tdata[15:0] != replay_detections[15:0]) begin
+            fail($sformatf("replayed frame of %s: trailer %h, expected %0d detections", case_name, det_tdata,
+                           replay_detections));
+          end
+          last_trailer_time <= $realtime;
+          replays_done <= replays_done + 1;
+          note($sformatf("replayed frame of %s: %0d detections", case_name, det_tdata[15:0]));
+        end
       end else if (frames_done >= frame_total) begin
         fail($sformatf("beat %h (tlast %0d) after the last frame of %s", det_tdata, det_tlast, case_name));
       end else if (det_tlast) begin
@@ -573,6 +615,7 @@
         if (frames_done == 0) begin
           first_trailer_cycle <= cycle;
         end
+        last_trailer_time <= $realtime;
         irq_quiet <= 1'b0;
         note($sformatf("frame %0d of %s: %0d detections match", frames_done, case_name, frame_beats));
         frames_done <= frames_done + 1;
@@ -898,6 +941,9 @@
     frames_done = 0;
     frame_beats = 0;
     first_trailer_cycle = -1;
+    frames_checked = 0;
+    replaying = 1'b0;
+    replays_done = 0;
     back_to_back = 0;
     det_stalls = 0;
     response_stalls = 0;
@@ -983,12 +1029,76 @@
     end
   endtask
 
+  // A read that reaches the core on the update edge returns the previous frame's count, so that value is
+  // allowed once close to the trailer and read again
+  task automatic check_frame_overflow(int frame);
+    logic [31:0] count;
+    logic [31:0] boxes;
+    logic [31:0] previous;
+    previous = frame == 0 ? 32'h0 : overflow_lines[frame - 1];
+    read_register(OVERFLOW_COUNT_ADDR, count);
+    if (count !== overflow_lines[frame] && count === previous &&
+        read_accept_time - last_trailer_time <= real'(OVERFLOW_UPDATE_WINDOW) * period_ns) begin
+      note($sformatf("frame %0d of %s: OVERFLOW_COUNT read at its update gave the previous count", frame,
+                     case_name));
+      read_register(OVERFLOW_COUNT_ADDR, count);
+    end
+    if (count !== overflow_lines[frame]) begin
+      fail($sformatf("OVERFLOW_COUNT %h after frame %0d of %s, case gives %0d", count, frame, case_name,
+                     overflow_lines[frame]));
+    end
+    read_register(BOX_COUNT_ADDR, boxes);
+    if (boxes[15:0] != frame_detections[frame][15:0]) begin
+      fail($sformatf("BOX_COUNT %0d read with OVERFLOW_COUNT after frame %0d, expected %0d", boxes[15:0], frame,
+                     frame_detections[frame]));
+    end
+    note($sformatf("frame %0d of %s: OVERFLOW_COUNT %0d matches", frame, case_name, count));
+  endtask
+
+  // Back-to-back reads across the update
+  task automatic poll_overflow_update(int frame);
+    logic [31:0] count;
+    logic [31:0] previous;
+    int reads;
+    int early;
+    previous = frame == 0 ? 32'h0 : overflow_lines[frame - 1];
+    reads = 0;
+    early = 0;
+    forever begin
+      read_register(OVERFLOW_COUNT_ADDR, count);
+      reads = reads + 1;
+      if (count === overflow_lines[frame]) begin
+        if (frames_done <= frame || read_response_time < last_trailer_time) begin
+          fail($sformatf("OVERFLOW_COUNT %0d of frame %0d of %s read before its trailer was taken", count, frame,
+                         case_name));
+        end
+        break;
+      end
+      if (count !== previous) begin
+        fail($sformatf("OVERFLOW_COUNT %h around the end of frame %0d of %s, neither %0d nor the previous %0d", count,
+                       frame, case_name, overflow_lines[frame], previous));
+      end
+      if (frames_done > frame) begin
+        early = early + 1;
+        if (read_accept_time - last_trailer_time > real'(OVERFLOW_UPDATE_WINDOW) * period_ns) begin
+          fail($sformatf("OVERFLOW_COUNT still %0d long after the trailer of frame %0d of %s", count, frame,
+                         case_name));
+        end
+      end
+    end
+    note($sformatf("frame %0d of %s: OVERFLOW_COUNT read %0d times from the last pixel, %0d after the trailer with the previous count",
+                   frame, case_name, reads, early));
+  endtask
+
   task automatic wait_case_end_body();
     bit first_checked;
     first_checked = 1'b0;
     while (frames_done < frame_total || pixels_accepted < pixel_count) begin
       if (lite_traffic) begin
         lite_traffic_step();
+      end else if (frames_done < frame_total && frames_well_formed && pixels_accepted > frame_last_beat[frames_done] &&
+                   overflow_lines[frames_done] != (frames_done == 0 ? 32'h0 : overflow_lines[frames_done - 1])) begin
+        poll_overflow_update(frames_done);
       end else begin
         repeat (16) @(posedge lite_clk);
       end
@@ -996,10 +1106,18 @@
         check_first_frame();
         first_checked = 1'b1;
       end
+      while (frames_checked < frames_done) begin
+        check_frame_overflow(frames_checked);
+        frames_checked = frames_checked + 1;
+      end
     end
     if (!first_checked && frame_total >= 1) begin
       check_first_frame();
     end
+    while (frames_checked < frames_done) begin
+      check_frame_overflow(frames_checked);
+      frames_checked = frames_checked + 1;
+    end
   endtask
 
   task automatic wait_idle();
@@ -1037,6 +1155,11 @@
     read_expect(FRAME_COUNT_ADDR, frame_total, 32'hFFFF);
     read_expect(BOX_COUNT_ADDR, frame_total > 0 ? frame_detections[frame_total - 1] : 0, 32'hFFFF);
 
+    // Read-only count
+    read_expect(OVERFLOW_COUNT_ADDR, frame_total > 0 ? overflow_lines[frame_total - 1] : 0);
+    write_register(OVERFLOW_COUNT_ADDR, 32'hFFFF_FFFF);
+    read_expect(OVERFLOW_COUNT_ADDR, frame_total > 0 ? overflow_lines[frame_total - 1] : 0);
+
     // Report the suppression interval
     read_register(PERF_NMS_ADDR, nms);
     if (print_nms_figure) begin
@@ -1173,6 +1296,9 @@
     det_mode = DET_STRETCH;
     print_nms_figure = 1'b1;
     run_case("stress");
+    det_mode = DET_HIGH;
+    print_nms_figure = 1'b0;
+    run_case("overflow");
   endtask
 
   // Clear RUN inside the first frame, then restart for the second
@@ -1264,6 +1390,7 @@
     read_expect(PERF_MAC_ADDR, 32'h0);
     read_expect(PERF_FRAME_ADDR, 32'h0);
     read_expect(PERF_NMS_ADDR, 32'h0);
+    read_expect(OVERFLOW_COUNT_ADDR, 32'h0);
     for (int d = 0; d < 32; d++) begin
       read_expect(DESC_ADDR + 16'(4 * d), 32'h0);
     end
@@ -1481,6 +1608,164 @@
     start_frames();
     wait_case_end();
     close_case();
+    check_overflow_core_reset();
+  endtask
+
+  // OVERFLOW_COUNT across the resets
+
+  // First read after a reset
+  task automatic read_overflow_after_reset(logic [31:0] expected, longint release_lite_cycle, string which);
+    read_expect(OVERFLOW_COUNT_ADDR, expected);
+    if (read_accept_cycle - release_lite_cycle > READY_LATENCY) begin
+      fail($sformatf("read of OVERFLOW_COUNT offered after the %s accepted %0d lite cycles after its end", which,
+                     read_accept_cycle - release_lite_cycle));
+    end
+    note($sformatf("OVERFLOW_COUNT read %0d in the first cycle after the %s", expected, which));
+  endtask
+
+  // Stress frame, its count left behind
+  task automatic run_overflow_frame();
+    load_case("stress");
+    reset_both();
+    read_overflow_after_reset(32'h0, lite_cycle, "reset of both");
+    clear_case_state();
+    load_program(1'b0);
+    start_frames();
+    for (int i = 0; i < 4000000 && frames_done < 1; i++) begin
+      @(negedge clk);
+    end
+    if (frames_done < 1) begin
+      fail("stress frame did not end");
+    end
+    check_frame_overflow(0);
+    if (overflow_lines[0] == 32'h0) begin
+      fail("stress case has no rule-6 outcome to carry over a reset");
+    end
+  endtask
+
+  // Replay to the first rule-6 outcome
+  task automatic replay_to_overflow(int detections);
+    logic [31:0] status;
+    longint deadline;
+    write_register(STATUS_ADDR, STICKY_BITS);
+    read_expect(STATUS_ADDR, 32'h0, STICKY_BITS);
+    start_replay(detections);
+    deadline = cycle + OVERFLOW_WAIT_CYCLES;
+    while (cycle < deadline) begin
+      read_register(STATUS_ADDR, status);
+      if (status[4]) begin
+        note($sformatf("STATUS.OVERFLOW set in the replayed frame after %0d of its pixels",
+                       pixels_accepted - replay_first_pixel));
+        return;
+      end
+    end
+    fail($sformatf("STATUS.OVERFLOW not set in the replayed frame after %0d of its pixels",
+                   pixels_accepted - replay_first_pixel));
+  endtask
+
+  task automatic start_replay(int detections);
+    @(negedge clk);
+    pixel_enable = 1'b0;
+    replaying = 1'b1;
+    replay_detections = detections;
+    repeat (2) @(negedge clk);
+    replay_first_pixel = pixels_accepted;
+    pixel_enable = 1'b1;
+  endtask
+
+  // Replayed frames and their update
+  task automatic wait_replays(int count);
+    for (int i = 0; i < 4000000 && replays_done < count; i++) begin
+      @(negedge clk);
+    end
+    if (replays_done < count) begin
+      fail($sformatf("replayed frame %0d did not end", count));
+    end
+    repeat (OVERFLOW_UPDATE_WINDOW) @(negedge clk);
+  endtask
+
+  // Core reset with outcomes counted
+  task automatic check_overflow_core_reset();
+    longint release_lite_cycle;
+    note("OVERFLOW_COUNT over a core reset in mid-frame");
+    run_overflow_frame();
+    det_mode = DET_LOW;
+    replay_to_overflow(frame_detections[0]);
+    release_lite_cycle = 0;
+    @(posedge lite_clk);
+    fork
+      begin
+        #(period_ns / 4.0);
+        rst_n = 1'b0;
+        note("rst_n low with rule-6 outcomes counted in the frame");
+        repeat (40) @(negedge clk);
+        @(negedge lite_clk);
+        rst_n = 1'b1;
+        release_lite_cycle = lite_cycle;
+        note("rst_n high");
+      end
+    join_none
+    repeat (8) @(negedge clk);
+    read_expect(OVERFLOW_COUNT_ADDR, 32'h0);
+    if (read_accept_cycle <= release_lite_cycle || read_accept_cycle - release_lite_cycle > READY_LATENCY) begin
+      fail($sformatf("read of OVERFLOW_COUNT offered in the core reset accepted %0d lite cycles after its end",
+                     read_accept_cycle - release_lite_cycle));
+    end
+    note("OVERFLOW_COUNT read 0 in the first cycle after the core reset");
+    @(negedge clk);
+    replaying = 1'b0;
+    scoreboard_on = 1'b0;
+    det_mode = DET_HIGH;
+    check_pixels_refused(200);
+    check_reset_values();
+
+    // Next frame counts its own
+    clear_case_state();
+    load_program(1'b1);
+    start_frames();
+    wait_case_end();
+    close_case();
+  endtask
+
+  // Lite reset alone with outcomes counted
+  task automatic check_overflow_lite_reset();
+    longint release_lite_cycle;
+    note("OVERFLOW_COUNT over a lite reset alone in mid-frame");
+    run_overflow_frame();
+    det_mode = DET_HIGH;
+    replay_to_overflow(frame_detections[0]);
+    @(posedge lite_clk);
+    #(period_ns / 4.0);
+    lite_rst_n = 1'b0;
+    note("lite_rst_n low with rule-6 outcomes counted in the frame");
+    repeat (10) @(posedge lite_clk);
+    #(period_ns / 4.0);
+    lite_rst_n = 1'b1;
+    @(posedge lite_clk);
+    release_lite_cycle = lite_cycle;
+    read_overflow_after_reset(overflow_lines[0], release_lite_cycle, "lite reset");
+    wait_replays(1);
+    read_expect(FRAME_COUNT_ADDR, 32'h2, 32'hFFFF);
+    read_expect(OVERFLOW_COUNT_ADDR, overflow_lines[0]);
+    read_expect(BOX_COUNT_ADDR, frame_detections[0], 32'hFFFF);
+    note($sformatf("replayed frame over the lite reset: OVERFLOW_COUNT %0d", overflow_lines[0]));
+
+    // Zero pixels give the stress program no box, so no rule-6 outcome
+    for (int i = 0; i < pixel_count; i++) begin
+      pixel_lines[i][31:0] = 32'h0;
+    end
+    start_replay(0);
+    wait_replays(2);
+    read_expect(FRAME_COUNT_ADDR, 32'h3, 32'hFFFF);
+    read_expect(OVERFLOW_COUNT_ADDR, 32'h0);
+    read_expect(BOX_COUNT_ADDR, 32'h0, 32'hFFFF);
+    note("frame of zero pixels after the overflowing ones: OVERFLOW_COUNT 0");
+    write_register(CTRL_ADDR, 32'h0);
+    wait_idle();
+    @(negedge clk);
+    pixel_enable = 1'b0;
+    replaying = 1'b0;
+    scoreboard_on = 1'b0;
   endtask
 
   task automatic test_lite_reset();
@@ -1562,6 +1847,7 @@
     read_expect(SCORE_MIN_ADDR, program_value(SCORE_MIN_ADDR, 32'h8000));
     wait_case_end();
     close_case();
+    check_overflow_lite_reset();
   endtask
 
   // Short lite reset pulses in mid-traffic
@@ -1834,6 +2120,10 @@
     read_expect(PERF_MAC_ADDR, 32'h0);
     write_register(STATUS_ADDR, 32'h1F);
     read_expect(STATUS_ADDR, 32'h0);
+    write_register(OVERFLOW_COUNT_ADDR, 32'hFFFF_FFFF);
+    read_expect(OVERFLOW_COUNT_ADDR, 32'h0);
+    read_expect(OVERFLOW_COUNT_ADDR + 16'h3, 32'h0);
+    write_expect(OVERFLOW_COUNT_ADDR, 32'h1, 4'h3, SLVERR);
 
     // Refuse partial strobes
     write_register(SCORE_MIN_ADDR, 32'h1357);
@@ -1932,6 +2222,8 @@
     end
     read_error(TABLE_ADDR + 16'h20);
     read_error(WEIGHT_ADDR + 16'(32 * 256 + 4));
+    write_register(OVERFLOW_COUNT_ADDR, 32'h3_FFFF);
+    read_expect(OVERFLOW_COUNT_ADDR, 32'h0);
     read_expect(FRAME_SIZE_ADDR, 32'h00C0_0140);
     read_expect(SCORE_MIN_ADDR, 32'h1357);
     write_register(CTRL_ADDR, RUN | IRQ_EN);
--- a/tb/reset_x/reset_x_tb.sv
+++ b/tb/reset_x/reset_x_tb.sv
@@ -10,6 +10,7 @@
   localparam int IDLE_CYCLES = 40;
   localparam int WATCH_CYCLES = 600;
   localparam logic [31:0] ID_VALUE = 32'h4152_4344;
+  localparam logic [15:0] OVERFLOW_COUNT_ADDR = 16'h0040;
 
   logic        clk = 1'b0;
   logic        lite_clk = 1'b0;
@@ -151,7 +152,10 @@
     @(negedge lite_clk);
     axil_arvalid = 1'b0;
     while (axil_rvalid !== 1'b1) @(posedge lite_clk);
-    if (axil_rresp !== 2'b00 || axil_rdata !== expected) begin
+    if ($isunknown(axil_rdata)) begin
+      $display("reset_x: FAIL read of 0x%04h gave unknown bits %h", address, axil_rdata);
+      errors++;
+    end else if (axil_rresp !== 2'b00 || axil_rdata !== expected) begin
       $display("reset_x: FAIL read of 0x%04h gave %h (%b), expected %h", address, axil_rdata, axil_rresp, expected);
       errors++;
     end else begin
@@ -184,10 +188,11 @@
 
     // Stay idle, then touch the registers so that every handshake output moves
     repeat (IDLE_CYCLES) @(posedge clk);
-    $display("reset_x: %0d idle cycles watched, now reading ID and writing CTRL", watched);
+    $display("reset_x: %0d idle cycles watched, now reading ID and OVERFLOW_COUNT and writing CTRL", watched);
     fork
       begin
         read_register(16'h0000, ID_VALUE);
+        read_register(OVERFLOW_COUNT_ADDR, 32'h0);
         write_register(16'h0004, 32'h0000_0002);
         read_register(16'h0004, 32'h0000_0002);
         write_register(16'h0004, 32'h0000_0000);
