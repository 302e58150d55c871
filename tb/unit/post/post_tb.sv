// Post-processing unit bench

module post_tb;

  import arcus_pkg::*;

  // Clock and reset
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
  logic        test_enable;
  frame_cfg_t  frame_cfg;
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [63:0] head_logits;
  logic [8:0]  head_gx;
  logic [7:0]  head_gy;
  logic [1:0]  head_anchor;
  logic        head_credit;
  logic        table_req;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_ack;
  logic [31:0] table_rdata;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready;
  logic        det_tlast;
  logic        frame_done;
  logic [15:0] box_count;
  logic        overflow;
  logic [15:0] nms_interval;

  arcus_post u_post (
    .clk(clk), .rst(rst), .scan_en(1'b0), .test_enable(test_enable), .frame_cfg(frame_cfg),
    .head_valid(head_valid), .head_kind(head_kind), .head_logits(head_logits),
    .head_gx(head_gx), .head_gy(head_gy), .head_anchor(head_anchor), .head_credit(head_credit),
    .table_req(table_req), .table_write(table_write), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_ack(table_ack), .table_rdata(table_rdata),
    .det_tdata(det_tdata), .det_tvalid(det_tvalid), .det_tready(det_tready), .det_tlast(det_tlast),
    .frame_done(frame_done), .box_count(box_count), .overflow(overflow), .nms_interval(nms_interval)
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

  int failures;

  function automatic void fail(string what);
    $display("ERROR at cycle %0d: %s", cycle, what);
    failures++;
  endfunction

  // Table window
  logic [31:0] lookup[256];

  task automatic table_access(bit write, int address, logic [31:0] data, output logic [31:0] rdata);
    int patience;
    @(negedge clk);
    table_req = 1'b1;
    table_write = write;
    table_addr = 8'(address);
    table_wdata = data;
    @(negedge clk);
    table_req = 1'b0;
    patience = 0;
    while (!table_ack && patience < 100) begin
      @(negedge clk);
      patience++;
    end
    if (!table_ack) begin
      fail("table access not answered");
    end
    rdata = table_rdata;
  endtask

  task automatic load_table();
    logic [31:0] rdata;
    for (int k = 0; k < 256; k++) begin
      lookup[k] = {16'(pick(0, 1023)), 16'(next_random())};
      table_access(1'b1, k, lookup[k], rdata);
    end
    for (int k = 0; k < 256; k += 37) begin
      table_access(1'b0, k, '0, rdata);
      if (rdata !== lookup[k]) begin
        fail($sformatf("table entry %0d reads %h, wrote %h", k, rdata, lookup[k]));
      end
    end
  endtask

  // Head stream within the credits
  int credits;

  always @(posedge clk) begin
    if (rst) begin
      credits <= BOX_QUEUE_DEPTH;
    end else begin
      credits <= credits + int'(head_credit) - int'(head_valid);
      if (credits < 0 || credits > BOX_QUEUE_DEPTH) begin
        fail("credit count out of range");
      end
    end
  end

  task automatic send_item(int kind, logic [63:0] logits, int gx, int gy, int anchor, int gap_percent);
    @(negedge clk);
    while (credits - int'(head_valid) <= 0) begin
      head_valid = 1'b0;
      @(negedge clk);
    end
    head_valid = 1'b1;
    head_kind = 2'(kind);
    head_logits = logits;
    head_gx = 9'(gx);
    head_gy = 8'(gy);
    head_anchor = 2'(anchor);
    @(negedge clk);
    head_valid = 1'b0;
    if (pick(0, 99) < gap_percent) begin
      repeat (pick(1, 300)) @(negedge clk);
    end
  endtask

  // One frame in head order, decoded and suppressed by the reference as it goes
  int frame_overflows;

  task automatic send_frame(int gap_percent, int dense);
    int          columns;
    int          rows;
    int          seq;
    bit          keep;
    box_t        b;
    logic [63:0] logits;
    columns = (int'(frame_cfg.frame_width) + (1 << frame_cfg.grid_shift) - 1) >> frame_cfg.grid_shift;
    rows = (int'(frame_cfg.frame_height) + (1 << frame_cfg.grid_shift) - 1) >> frame_cfg.grid_shift;
    seq = 0;
    for (int gy = 0; gy < rows; gy++) begin
      for (int anchor = 0; anchor < 3; anchor++) begin
        for (int gx = 0; gx < columns; gx++) begin
          logits = {next_random(), next_random()};
          if (dense == 1) begin
            logits[47:32] = {8'(pick(0, 255)), 8'(pick(0, 255))};
          end
          b = post_reference::decode(lookup, frame_cfg, logits, gx, gy, anchor, seq % 4096, keep);
          seq++;
          if (keep) begin
            frame_overflows += int'(post_reference::apply_box(b, gy));
          end
          send_item(0, logits, gx, gy, anchor, gap_percent);
        end
      end
      post_reference::apply_row(gy);
      send_item(1, '0, 0, gy, 0, gap_percent);
    end
    post_reference::apply_frame();
    send_item(2, '0, 0, 0, 0, gap_percent);
  endtask

  // Receiver
  int ready_percent;

  always @(posedge clk) begin
    det_tready <= pick(0, 99) < ready_percent;
  end

  // Check each frame against the reference
  logic [63:0] frame_beats[$];
  int          frames_seen;
  int          overflow_seen;
  logic        last_valid;
  logic        last_ready;
  logic        last_tlast;
  logic [63:0] last_data;
  logic        trailer_taken;
  logic [15:0] trailer_count;
  int          beats_seen;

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
    $display("  frame %0d: %0d detections", frames_seen, count);
    beats_seen += count;
    frame_beats.delete();
    frames_seen++;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      trailer_taken <= 1'b0;
    end else begin
      if (last_valid && !last_ready && (!det_tvalid || det_tdata != last_data || det_tlast != last_tlast)) begin
        fail("beat changed before it was taken");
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
      if (frame_done) begin
        $display("  frame done: box_count %0d, nms_interval %0d", box_count, nms_interval);
        if (nms_interval > 16'd138) begin
          fail("pass interval over 138 cycles");
        end
      end
      if (overflow) begin
        overflow_seen++;
      end
      trailer_taken <= det_tvalid && det_tready && det_tlast;
      trailer_count <= det_tdata[15:0];
      last_valid <= det_tvalid;
      last_ready <= det_tready;
      last_data <= det_tdata;
      last_tlast <= det_tlast;
    end
  end

  // Cycles with the suppression clock stopped
  int gated_cycles;

  always @(posedge clk) begin
    if (!rst && !u_post.suppress_enable) begin
      gated_cycles++;
    end
  end

  task automatic drain();
    int patience;
    patience = 0;
    while (post_reference::expected_counts.size() > 0 && patience < 4000000) begin
      @(posedge clk);
      patience++;
    end
    if (post_reference::expected_counts.size() > 0) begin
      fail("frames still missing at the end");
    end
    repeat (10) @(posedge clk);
  endtask

  // Frame settings
  task automatic set_frame(int width, int height, int shift, int margin, int iou, int score_min);
    frame_cfg = '0;
    frame_cfg.frame_width = 9'(width);
    frame_cfg.frame_height = 8'(height);
    frame_cfg.layer_count = 4'd5;
    frame_cfg.score_min = 16'(score_min);
    frame_cfg.iou_max = 8'(iou);
    frame_cfg.grid_shift = 3'(shift);
    frame_cfg.due_margin = 9'(margin);
    for (int a = 0; a < 3; a++) begin
      frame_cfg.anchor_width[a] = 9'(pick(4, 80));
      frame_cfg.anchor_height[a] = 9'(pick(4, 60));
    end
    post_reference::grid_shift = shift;
    post_reference::due_margin = margin;
    post_reference::iou_max = iou;
    $display("frame %0dx%0d, grid shift %0d, margin %0d, IoU %0d, score min %h", width, height, shift, margin, iou, score_min);
  endtask

  // Sequence of frames
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test_enable=%d", test_enable)) begin
      test_enable = 1'b0;
    end
    random_state = 32'h6A09E667 ^ 32'(seed);
    failures = 0;
    gated_cycles = 0;
    frames_seen = 0;
    overflow_seen = 0;
    frame_overflows = 0;
    beats_seen = 0;
    ready_percent = 100;
    head_valid = 1'b0;
    table_req = 1'b0;
    table_write = 1'b0;
    post_reference::clear();
    set_frame(320, 192, 4, 32, 128, 16'h8000);
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);

    load_table();

    set_frame(160, 64, 4, 40, 100, 16'h6000);
    send_frame(0, 0);
    drain();
    ready_percent = 40;
    set_frame(96, 48, 3, 20, 80, 16'h7000);
    send_frame(20, 1);
    drain();
    ready_percent = 100;
    set_frame(320, 192, 4, 255, 60, 16'h2000);
    send_frame(0, 1);
    drain();
    ready_percent = 15;
    set_frame(64, 32, 2, 0, 200, 16'h5000);
    send_frame(5, 0);
    drain();

    // Small boxes fill the store: evictions and the pass interval
    ready_percent = 100;
    set_frame(320, 192, 4, 300, 128, 16'h1000);
    for (int a = 0; a < 3; a++) begin
      frame_cfg.anchor_width[a] = 9'd1;
      frame_cfg.anchor_height[a] = 9'd1;
    end
    send_frame(0, 0);
    drain();
    if (nms_interval == 16'd0) begin
      fail("no full-store interval was measured");
    end

    if (overflow_seen != frame_overflows) begin
      fail($sformatf("%0d overflow pulses, %0d expected", overflow_seen, frame_overflows));
    end
    if (frames_seen != 5) begin
      fail("not every frame was checked");
    end
    $display("%0d frames, %0d detections, %0d overflow pulses, suppression clock stopped in %0d of %0d cycles",
             frames_seen, beats_seen, overflow_seen, gated_cycles, cycle);
    if (failures == 0) begin
      $display("post_tb seed %0d: PASS", seed);
    end else begin
      $error("post_tb seed %0d: FAIL, %0d errors", seed, failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 20000000.0);
    $error("post_tb: watchdog expired");
    $finish;
  end

endmodule
