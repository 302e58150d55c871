// Suppression and egress unit bench

module suppress_tb;

  import arcus_pkg::*;

  // Clock, reset and cycle count
  real  period_ns;
  logic clk;
  logic rst;
  int   cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic [2:0]  grid_shift;
  logic [8:0]  due_margin;
  logic [7:0]  iou_max;
  logic        box_valid;
  logic [1:0]  box_kind;
  box_t        box_data;
  logic [7:0]  box_gy;
  logic        box_ready;
  logic [3:0]  fifo_count;
  logic [1:0]  emit_valid;
  box_t [1:0]  emit_box;
  logic        trailer_valid;
  logic [15:0] trailer_nms;
  logic        overflow;
  logic        busy;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready;
  logic        det_tlast;
  logic        frame_done;
  logic [15:0] box_count;
  logic [15:0] nms_interval;

  arcus_suppress u_suppress (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .grid_shift(grid_shift), .due_margin(due_margin), .iou_max(iou_max),
    .box_valid(box_valid), .box_kind(box_kind), .box_data(box_data), .box_gy(box_gy),
    .box_ready(box_ready),
    .fifo_count(fifo_count), .emit_valid(emit_valid), .emit_box(emit_box),
    .trailer_valid(trailer_valid), .trailer_nms(trailer_nms),
    .overflow(overflow), .busy(busy)
  );

  arcus_egress u_egress (
    .clk(clk), .rst(rst),
    .emit_valid(emit_valid), .emit_box(emit_box),
    .trailer_valid(trailer_valid), .trailer_nms(trailer_nms), .fifo_count(fifo_count),
    .det_tdata(det_tdata), .det_tvalid(det_tvalid), .det_tready(det_tready), .det_tlast(det_tlast),
    .frame_done(frame_done), .box_count(box_count), .nms_interval(nms_interval)
  );

  // Random numbers that every simulator repeats
  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // Items for the unit, applied to the reference as they are queued
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] gy;
    box_t       box;
  } item_t;

  item_t items[$];
  int    frame_seq;
  int    gap_percent;
  int    ready_percent;
  bit    hold_ready_low;
  int    failures;
  int    checks;

  function automatic box_t make_box(int x0, int y0, int x1, int y1, int score, int class_id);
    box_t b;
    b = '0;
    b.x0 = 9'(x0);
    b.y0 = 8'(y0);
    b.x1 = 9'(x1);
    b.y1 = 8'(y1);
    b.score = 16'(score);
    b.class_id = 1'(class_id);
    b.seq = 12'(frame_seq);
    frame_seq++;
    return b;
  endfunction

  function automatic void queue_box(box_t b, int gy);
    item_t item;
    item.kind = 2'd0;
    item.gy = 8'(gy);
    item.box = b;
    items.push_back(item);
    void'(post_reference::apply_box(b, gy));
  endfunction

  function automatic void queue_row(int gy);
    item_t item;
    item.kind = 2'd1;
    item.gy = 8'(gy);
    item.box = '0;
    items.push_back(item);
    post_reference::apply_row(gy);
  endfunction

  function automatic void queue_frame();
    item_t item;
    item.kind = 2'd2;
    item.gy = '0;
    item.box = '0;
    items.push_back(item);
    post_reference::apply_frame();
    frame_seq = 0;
  endfunction

  function automatic void fail(string what);
    $display("ERROR at cycle %0d: %s", cycle, what);
    failures++;
  endfunction

  // Drive items with random gaps
  int gap_left;

  always @(posedge clk) begin
    if (rst) begin
      box_valid <= 1'b0;
      gap_left <= 0;
    end else if (!box_valid || box_ready) begin
      box_valid <= 1'b0;
      if (gap_left > 0) begin
        gap_left <= gap_left - 1;
      end else if (items.size() > 0) begin
        item_t item;
        item = items.pop_front();
        box_valid <= 1'b1;
        box_kind <= item.kind;
        box_gy <= item.gy;
        box_data <= item.box;
        if (pick(0, 99) < gap_percent) begin
          gap_left <= pick(1, 200);
        end
      end
    end
  end

  // Receiver ready
  always @(posedge clk) begin
    if (rst) begin
      det_tready <= 1'b0;
    end else begin
      det_tready <= !hold_ready_low && pick(0, 99) < ready_percent;
    end
  end

  // Check every beat against the reference, frame by frame
  logic [63:0] frame_beats[$];
  int          frames_seen;
  int          overflow_seen;
  logic        last_valid;
  logic        last_ready;
  logic        last_tlast;
  logic [3:0]  last_count;
  logic [63:0] last_data;
  logic        trailer_taken;
  logic [15:0] trailer_count;

  task automatic check_frame(logic [63:0] trailer);
    logic [63:0] expected[$];
    int          count;
    if (post_reference::expected_counts.size() == 0) begin
      fail("trailer with no frame expected");
      return;
    end
    count = post_reference::expected_counts.pop_front();
    for (int k = 0; k < count; k++) begin
      expected.push_back(post_reference::expected_beats.pop_front());
    end
    checks++;
    if (trailer[15:0] != 16'(count) || frame_beats.size() != count) begin
      fail($sformatf("frame %0d: trailer count %0d, %0d beats, %0d expected",
                     frames_seen, trailer[15:0], frame_beats.size(), count));
    end
    if (trailer[31:16] != 16'(frames_seen) || trailer[63:32] != 32'd0) begin
      fail($sformatf("frame %0d: trailer %h", frames_seen, trailer));
    end
    frame_beats.sort();
    expected.sort();
    if (frame_beats.size() == count) begin
      foreach (expected[k]) begin
        if (frame_beats[k] != expected[k]) begin
          fail($sformatf("frame %0d: beat %h where %h was expected", frames_seen, frame_beats[k], expected[k]));
          break;
        end
      end
    end
    frame_beats.delete();
    frames_seen++;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      trailer_taken <= 1'b0;
    end else begin
      if (last_valid && !last_ready) begin
        if (!det_tvalid || det_tdata != last_data || det_tlast != last_tlast) begin
          fail("beat changed before it was taken");
        end
      end
      if (!last_valid && last_count != 4'd0 && !det_tvalid) begin
        fail("det_tvalid waited for det_tready");
      end
      if (det_tvalid && det_tready) begin
        if (det_tlast) begin
          check_frame(det_tdata);
        end else begin
          frame_beats.push_back(det_tdata);
        end
      end
      if (frame_done != trailer_taken) begin
        fail("frame_done does not follow the trailer");
      end
      if (frame_done && box_count != trailer_count) begin
        fail("box_count differs from the trailer");
      end
      if (overflow) begin
        overflow_seen++;
      end
      trailer_taken <= det_tvalid && det_tready && det_tlast;
      trailer_count <= det_tdata[15:0];
      last_valid <= det_tvalid;
      last_count <= fifo_count;
      last_ready <= det_tready;
      last_data <= det_tdata;
      last_tlast <= det_tlast;
    end
  end

  // Pass timing: start, last read, outcome write
  int pass_start_cycle;
  int last_read_cycle;
  int longest_full_interval;
  bit full_pass;
  bit full_box_waiting;
  bit timing_seen;
  int timing_last_read;
  int timing_write;
  int timing_next_start;

  always @(posedge clk) begin
    if (rst) begin
      longest_full_interval <= 0;
      full_pass <= 1'b0;
      full_box_waiting <= 1'b0;
      timing_seen <= 1'b0;
    end else begin
      if (u_suppress.pass_start) begin
        if (full_box_waiting) begin
          if (cycle - pass_start_cycle > longest_full_interval) begin
            longest_full_interval <= cycle - pass_start_cycle;
          end
          if (!timing_seen) begin
            timing_next_start <= cycle - pass_start_cycle;
            timing_seen <= 1'b1;
          end
        end
        pass_start_cycle <= cycle;
        full_pass <= &u_suppress.valid;
        full_box_waiting <= 1'b0;
      end
      if (u_suppress.bank_enable == 2'b11 && u_suppress.bank_address == 7'd127) begin
        last_read_cycle <= cycle;
      end
      if (u_suppress.state == u_suppress.WRITE) begin
        full_box_waiting <= full_pass && box_valid && box_kind == 2'd0;
        if (full_pass && !timing_seen) begin
          timing_last_read <= last_read_cycle - pass_start_cycle;
          timing_write <= cycle - pass_start_cycle;
        end
        if (cycle - last_read_cycle > 9) begin
          fail($sformatf("outcome %0d cycles after the last read", cycle - last_read_cycle));
        end
      end
    end
  end

  // Count the cases the runs reach
  int retries;
  int multiple_replacements;
  int evictions;
  int emissions;

  always @(posedge clk) begin
    if (!rst) begin
      if (u_suppress.start_again) begin
        retries++;
      end
      if (u_suppress.state == u_suppress.DECIDE && u_suppress.place_on_hits && $countones(u_suppress.hit_mask) > 1) begin
        multiple_replacements++;
      end
      if (u_suppress.state == u_suppress.DECIDE && u_suppress.place_weak) begin
        evictions++;
      end
      emissions += $countones(emit_valid);
    end
  end

  // Wait until the unit has taken every item and the receiver every beat
  task automatic drain();
    int patience;
    patience = 0;
    while (items.size() > 0 || box_valid || busy || fifo_count != 0 || det_tvalid ||
           post_reference::expected_counts.size() > 0) begin
      @(posedge clk);
      patience++;
      if (patience > 2000000) begin
        fail("drain timed out");
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic settle();
    while (items.size() > 0 || box_valid || busy) begin
      @(posedge clk);
    end
  endtask

  // Equal scores, classes and several overlaps
  task automatic test_overlaps();
    box_t a;
    box_t b;
    $display("test overlaps: equal scores, classes, several held boxes");
    grid_shift = 3'd4;
    due_margin = 9'd511;
    iou_max = 8'd32;
    post_reference::grid_shift = 4;
    post_reference::due_margin = 511;
    post_reference::iou_max = 32;
    a = make_box(10, 10, 30, 30, 16'h9000, 0);
    queue_box(a, 0);
    queue_box(make_box(10, 10, 30, 30, 16'h9000, 0), 0);
    queue_box(make_box(10, 10, 30, 30, 16'h9000, 1), 0);
    queue_box(make_box(11, 10, 30, 30, 16'h9001, 0), 0);
    queue_box(make_box(100, 0, 109, 9, 16'h8100, 0), 0);
    queue_box(make_box(112, 0, 121, 9, 16'h8200, 0), 0);
    queue_box(make_box(100, 12, 109, 21, 16'h8300, 0), 0);
    b = make_box(100, 0, 121, 21, 16'h9000, 0);
    queue_box(b, 0);
    queue_box(make_box(100, 0, 121, 21, 16'h8F00, 0), 0);
    queue_box(make_box(200, 0, 209, 9, 16'h8000, 0), 0);
    queue_box(make_box(212, 0, 221, 9, 16'hA000, 0), 0);
    queue_box(make_box(200, 0, 221, 9, 16'h9000, 0), 0);
    queue_box(make_box(250, 100, 259, 109, 16'h8000, 0), 0);
    queue_box(make_box(250, 100, 259, 179, 16'h9000, 0), 0);
    queue_box(make_box(270, 100, 279, 109, 16'h8000, 0), 0);
    queue_box(make_box(270, 100, 279, 178, 16'h9000, 0), 0);
    queue_box(make_box(150, 150, 160, 160, 16'h8800, 1), 0);
    queue_box(make_box(150, 151, 160, 160, 16'h8800, 1), 0);
    queue_frame();
    if (post_reference::expected_counts[$] != 9) begin
      fail($sformatf("reference kept %0d boxes, 9 expected", post_reference::expected_counts[$]));
    end
    drain();
  endtask

  // Full store, eviction of the weakest and the pass interval
  task automatic test_full(int extra, bit with_gaps);
    int          overflow_before;
    int          expected_overflows;
    logic [15:0] weakest_score;
    $display("test full store: 256 held boxes, %0d more", extra);
    grid_shift = 3'd4;
    due_margin = 9'd511;
    iou_max = 8'd128;
    post_reference::grid_shift = 4;
    post_reference::due_margin = 511;
    post_reference::iou_max = 128;
    overflow_before = post_reference::overflow_count;
    for (int k = 0; k < 256; k++) begin
      queue_box(make_box(2 * (k % 128), 2 * (k / 128), 2 * (k % 128), 2 * (k / 128),
                         16'h8000 + (k * 37) % 50, k % 2), 0);
    end
    if (with_gaps) begin
      gap_percent = 30;
    end
    queue_box(make_box(0, 120, 0, 120, 16'h8000, 0), 0);
    queue_box(make_box(2, 120, 2, 120, 16'h8001, 0), 0);
    queue_box(make_box(4, 120, 4, 120, 16'h8000, 1), 0);
    for (int k = 0; k < extra; k++) begin
      queue_box(make_box(2 * (k % 128), 100, 2 * (k % 128), 100, 16'h8000 + pick(0, 60), pick(0, 1)), 0);
    end
    weakest_score = 16'hFFFF;
    foreach (post_reference::held[k]) begin
      if (post_reference::held[k].score < weakest_score) begin
        weakest_score = post_reference::held[k].score;
      end
    end
    queue_box(make_box(6, 120, 6, 120, int'(weakest_score), 0), 0);
    queue_frame();
    expected_overflows = post_reference::overflow_count - overflow_before;
    settle();
    gap_percent = 0;
    drain();
    if (overflow_seen != post_reference::overflow_count) begin
      fail($sformatf("%0d overflow pulses, %0d expected", overflow_seen, post_reference::overflow_count));
    end
    if (expected_overflows != extra + 4) begin
      fail($sformatf("reference counted %0d overflows", expected_overflows));
    end
    $display("  %0d overflows, longest full-store interval %0d cycles, reported %0d",
             expected_overflows, longest_full_interval, nms_interval);
  endtask

  // Due boxes while the receiver stalls
  task automatic test_due_stall();
    $display("test due stall: store full of due boxes, receiver held off");
    grid_shift = 3'd3;
    due_margin = 9'd0;
    iou_max = 8'd128;
    post_reference::grid_shift = 3;
    post_reference::due_margin = 0;
    post_reference::iou_max = 128;
    hold_ready_low = 1'b1;
    for (int k = 0; k < 256; k++) begin
      queue_box(make_box(k, k % 8, k, k % 8, 16'h8000 + k, 0), 0);
    end
    queue_row(0);
    for (int k = 0; k < 11; k++) begin
      queue_box(make_box(k * 3, 8, k * 3 + 1, 12, 16'h9000, 0), 1);
    end
    for (int k = 0; k < 100000 && items.size() > 0; k++) begin
      @(posedge clk);
    end
    repeat (2000) @(posedge clk);
    if (u_suppress.state != u_suppress.WAIT_ROOM || !box_valid) begin
      fail($sformatf("tenth box is not waiting for room: state %0d, items %0d, valid %0d, held %0d", u_suppress.state, items.size(), box_valid, $countones(u_suppress.valid)));
    end
    if (fifo_count != 4'd8) begin
      fail("FIFO is not full during the stall");
    end
    hold_ready_low = 1'b0;
    ready_percent = 40;
    settle();
    queue_box(make_box(300, 8, 310, 15, 16'h9000, 1), 1);
    queue_row(1);
    queue_box(make_box(300, 40, 310, 47, 16'h9000, 1), 5);
    queue_frame();
    hold_ready_low = 1'b1;
    repeat (2000) @(posedge clk);
    hold_ready_low = 1'b0;
    drain();
    ready_percent = 100;
  endtask

  // Row markers emit the next row's due boxes at once
  task automatic test_rows();
    int retries_before;
    $display("test rows: emission at row markers, due line, reuse of emitted entries");
    grid_shift = 3'd4;
    due_margin = 9'd5;
    iou_max = 8'd128;
    post_reference::grid_shift = 4;
    post_reference::due_margin = 5;
    post_reference::iou_max = 128;
    queue_box(make_box(0, 0, 3, 10, 16'h8000, 0), 0);
    queue_box(make_box(10, 0, 13, 11, 16'h8000, 0), 0);
    queue_box(make_box(20, 5, 23, 9, 16'h8000, 1), 0);
    queue_row(0);
    settle();
    repeat (20) @(posedge clk);
    if (frame_beats.size() != 2 || post_reference::leaving.size() != 2) begin
      fail($sformatf("%0d beats after the row marker, %0d expected", frame_beats.size(), post_reference::leaving.size()));
    end
    queue_frame();
    drain();
    due_margin = 9'd0;
    post_reference::due_margin = 0;
    for (int k = 0; k < 256; k++) begin
      queue_box(make_box(k, k % 16, k, k % 16, 16'h8000 + k, 0), 0);
    end
    settle();
    retries_before = retries;
    queue_box(make_box(300, 16, 301, 17, 16'h8000, 0), 1);
    queue_box(make_box(303, 16, 304, 17, 16'h8000, 0), 1);
    settle();
    if (retries != retries_before) begin
      fail("a box waited although the pass emitted due entries");
    end
    queue_frame();
    drain();
  endtask

  // Flush with the receiver held off, and empty frames
  task automatic test_flush();
    $display("test flush: receiver held off, empty frames");
    grid_shift = 3'd4;
    due_margin = 9'd32;
    iou_max = 8'd100;
    post_reference::grid_shift = 4;
    post_reference::due_margin = 32;
    post_reference::iou_max = 100;
    queue_frame();
    for (int k = 0; k < 40; k++) begin
      queue_box(make_box(k * 7, 0, k * 7 + 5, 10, 16'h8800, 0), 0);
    end
    queue_frame();
    queue_frame();
    hold_ready_low = 1'b1;
    repeat (12000) @(posedge clk);
    if (fifo_count != 4'd8 || u_suppress.state != u_suppress.WAIT_ROOM) begin
      fail("flush is not waiting on a full FIFO");
    end
    hold_ready_low = 1'b0;
    ready_percent = 30;
    drain();
    ready_percent = 100;
  endtask

  // Random frames in grid order
  task automatic test_random(int frames);
    int g;
    int rows;
    int boxes;
    int cx;
    int cy;
    int w;
    int h;
    int cluster;
    $display("test random: %0d frames", frames);
    for (int f = 0; f < frames; f++) begin
      g = pick(2, 5);
      grid_shift = 3'(g);
      due_margin = 9'(pick(0, 3) == 0 ? 511 : pick(0, 80));
      iou_max = 8'(pick(0, 255));
      post_reference::grid_shift = g;
      post_reference::due_margin = int'(due_margin);
      post_reference::iou_max = int'(iou_max);
      gap_percent = pick(0, 3) == 0 ? 0 : pick(0, 40);
      ready_percent = pick(0, 3) == 0 ? 100 : pick(5, 100);
      rows = 192 >> g;
      cluster = pick(0, 1);
      for (int gy = 0; gy < rows; gy++) begin
        boxes = pick(0, 2) == 0 ? 0 : pick(0, 12);
        if (cluster == 1 && pick(0, 3) == 0) begin
          boxes = pick(20, 60);
        end
        for (int k = 0; k < boxes; k++) begin
          cx = pick(0, 319);
          cy = (gy << g) + pick(0, (1 << g) - 1);
          w = pick(0, 3) == 0 ? pick(0, 120) : pick(0, 24);
          h = pick(0, 3) == 0 ? pick(0, 90) : pick(0, 24);
          if (cluster == 1) begin
            cx = pick(0, 3) * 80 + pick(0, 8);
          end
          queue_box(make_box(cx - w / 2 < 0 ? 0 : cx - w / 2,
                             cy - h / 2 < 0 ? 0 : cy - h / 2,
                             cx + w / 2 > 319 ? 319 : cx + w / 2,
                             cy + h / 2 > 191 ? 191 : cy + h / 2,
                             16'h8000 + pick(0, 3) * 1024 + pick(0, 4), pick(0, 1)), gy);
        end
        queue_row(gy);
      end
      queue_frame();
      settle();
    end
    drain();
    gap_percent = 0;
    ready_percent = 100;
  endtask

  // Sequence of tests
  string test_name;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E3779B9 ^ 32'(seed);
    gap_percent = 0;
    ready_percent = 100;
    hold_ready_low = 1'b0;
    failures = 0;
    checks = 0;
    frame_seq = 0;
    frames_seen = 0;
    overflow_seen = 0;
    grid_shift = 3'd4;
    due_margin = 9'd32;
    iou_max = 8'd128;
    post_reference::clear();
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);

    if (test_name == "all" || test_name == "overlaps") begin
      test_overlaps();
    end
    if (test_name == "all" || test_name == "full") begin
      test_full(0, 1'b0);
      test_full(40, 1'b0);
      if (longest_full_interval == 0 || longest_full_interval > 138) begin
        fail($sformatf("full-store pass interval %0d", longest_full_interval));
      end
      if (nms_interval != 16'(longest_full_interval)) begin
        fail($sformatf("nms_interval %0d, measured %0d", nms_interval, longest_full_interval));
      end
      $display("  full-store pass: start 0, last read %0d, outcome write %0d, next start %0d",
               timing_last_read, timing_write, timing_next_start);
      if (timing_write - timing_last_read > 9 || timing_next_start > 138) begin
        fail("full-store pass timing");
      end
      test_full(60, 1'b1);
    end
    if (test_name == "all" || test_name == "due") begin
      test_due_stall();
    end
    if (test_name == "all" || test_name == "rows") begin
      test_rows();
    end
    if (test_name == "all" || test_name == "flush") begin
      test_flush();
    end
    if (test_name == "all" || test_name == "random") begin
      test_random(12);
    end

    if (frames_seen == 0) begin
      fail("no frame was checked");
    end
    $display("%0d frames checked, %0d overflow pulses, %0d evictions, %0d multiple replacements, %0d repeated passes, %0d emissions",
             frames_seen, overflow_seen, evictions, multiple_replacements, retries, emissions);
    if (failures == 0) begin
      $display("suppress_tb %s seed %0d: PASS", test_name, seed);
    end else begin
      $error("suppress_tb %s seed %0d: FAIL, %0d errors", test_name, seed, failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 20000000.0);
    $error("suppress_tb: watchdog expired");
    $finish;
  end

endmodule
