// Egress unit bench

module egress_tb;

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
  logic [1:0]  emit_valid;
  box_t [1:0]  emit_box;
  logic        trailer_valid;
  logic [15:0] trailer_nms;
  logic [3:0]  fifo_count;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready;
  logic        det_tlast;
  logic        frame_done;
  logic [15:0] box_count;
  logic [15:0] nms_interval;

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

  // Expected beats in push order
  logic [63:0] expected[$];
  logic        expected_last[$];
  logic [15:0] expected_nms[$];
  int          frame_boxes;
  int          frames_pushed;
  int          push_percent;
  int          trailer_percent;
  int          ready_percent;
  bit          pushing;
  int          failures;
  int          beats;
  int          frames_taken;
  int          serial;

  function automatic void fail(string what);
    $display("ERROR at cycle %0d: %s", cycle, what);
    failures++;
  endfunction

  function automatic box_t next_box();
    box_t b;
    b = box_t'({next_random(), next_random()});
    b.zero = 1'b0;
    b.seq = 12'(serial);
    serial++;
    return b;
  endfunction

  // Push up to two boxes or one trailer, never past the room shown
  always @(posedge clk) begin
    if (rst) begin
      emit_valid <= 2'b00;
      trailer_valid <= 1'b0;
    end else begin
      logic [1:0]  lanes;
      int          room;
      box_t [1:0]  boxes;
      logic [15:0] nms;
      lanes = 2'b00;
      room = DET_FIFO_DEPTH - int'(fifo_count) - int'(emit_valid[0]) - int'(emit_valid[1]) - int'(trailer_valid);
      emit_valid <= 2'b00;
      trailer_valid <= 1'b0;
      if (pushing && room > 0 && pick(0, 99) < push_percent) begin
        if (pick(0, 99) < trailer_percent) begin
          nms = 16'(pick(0, 65535));
          trailer_valid <= 1'b1;
          trailer_nms <= nms;
          expected.push_back({32'd0, 16'(frames_pushed), 16'(frame_boxes)});
          expected_last.push_back(1'b1);
          expected_nms.push_back(nms);
          frames_pushed++;
          frame_boxes = 0;
        end else begin
          lanes = 2'(pick(1, room > 1 ? 3 : 2));
          if (room == 1 && lanes == 2'b11) begin
            lanes = 2'b01;
          end
          for (int lane = 0; lane < 2; lane++) begin
            boxes[lane] = next_box();
            if (lanes[lane]) begin
              expected.push_back(boxes[lane]);
              expected_last.push_back(1'b0);
              frame_boxes++;
            end
          end
          emit_valid <= lanes;
          emit_box <= boxes;
        end
      end
    end
  end

  // Receiver
  always @(posedge clk) begin
    det_tready <= pick(0, 99) < ready_percent;
  end

  // Check order, stability, trailers and frame results
  logic        last_valid;
  logic        last_ready;
  logic [63:0] last_data;
  logic        last_tlast;
  logic [3:0]  last_count;
  logic        trailer_taken;
  logic [15:0] trailer_count;
  logic [15:0] trailer_interval;

  always @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
      last_ready <= 1'b0;
      last_count <= '0;
      trailer_taken <= 1'b0;
    end else begin
      if (last_valid && !last_ready && (!det_tvalid || det_tdata != last_data || det_tlast != last_tlast)) begin
        fail("beat changed before it was taken");
      end
      if (!last_valid && last_count != 4'd0 && !det_tvalid) begin
        fail("det_tvalid waited for det_tready");
      end
      if (det_tvalid && det_tready) begin
        if (expected.size() == 0) begin
          fail("beat with none expected");
        end else begin
          logic [63:0] data;
          logic        tlast;
          data = expected.pop_front();
          tlast = expected_last.pop_front();
          if (det_tdata != data || det_tlast != tlast) begin
            fail($sformatf("beat %h last %0d, expected %h last %0d", det_tdata, det_tlast, data, tlast));
          end
          if (tlast) begin
            trailer_interval <= expected_nms.pop_front();
            frames_taken++;
          end
          beats++;
        end
      end
      if (frame_done != trailer_taken) begin
        fail("frame_done does not follow the trailer");
      end
      if (frame_done && (box_count != trailer_count || nms_interval != trailer_interval)) begin
        fail($sformatf("frame results %0d %0d, expected %0d %0d", box_count, nms_interval, trailer_count, trailer_interval));
      end
      if (fifo_count > 4'(DET_FIFO_DEPTH)) begin
        fail("FIFO count past its depth");
      end
      trailer_taken <= det_tvalid && det_tready && det_tlast;
      trailer_count <= det_tdata[15:0];
      last_valid <= det_tvalid;
      last_ready <= det_tready;
      last_data <= det_tdata;
      last_tlast <= det_tlast;
      last_count <= fifo_count;
    end
  end

  // Reset must lower det_tvalid at once
  logic reset_seen;

  always @(posedge clk) begin
    if (rst && reset_seen && det_tvalid) begin
      fail("det_tvalid high during reset");
    end
    reset_seen <= rst;
  end

  task automatic run_phase(string name, int cycles, int push, int trailer, int ready);
    $display("phase %s: push %0d%%, trailer %0d%%, ready %0d%%", name, push, trailer, ready);
    push_percent = push;
    trailer_percent = trailer;
    ready_percent = ready;
    pushing = 1'b1;
    repeat (cycles) @(posedge clk);
    pushing = 1'b0;
    ready_percent = 100;
    while (expected.size() > 0) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
  endtask

  // Sequence of phases
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545F491 ^ 32'(seed);
    failures = 0;
    beats = 0;
    frames_taken = 0;
    frames_pushed = 0;
    frame_boxes = 0;
    serial = 0;
    pushing = 1'b0;
    ready_percent = 100;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    run_phase("steady", 3000, 60, 5, 100);
    run_phase("toggling ready", 5000, 80, 3, 50);
    run_phase("slow receiver", 5000, 100, 10, 10);
    run_phase("bursts", 5000, 30, 20, 90);
    run_phase("trailers only", 500, 50, 100, 70);

    // Reset with beats in flight, then start over from frame 0
    push_percent = 100;
    trailer_percent = 10;
    ready_percent = 0;
    pushing = 1'b1;
    repeat (50) @(posedge clk);
    pushing = 1'b0;
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    expected.delete();
    expected_last.delete();
    expected_nms.delete();
    frames_pushed = 0;
    frame_boxes = 0;
    if (det_tvalid || fifo_count != 4'd0) begin
      fail("reset left a beat behind");
    end
    run_phase("after reset", 3000, 70, 5, 60);

    if (beats == 0 || frames_taken == 0) begin
      fail("no beat was checked");
    end
    $display("%0d beats and %0d trailers checked", beats, frames_taken);
    if (failures == 0) begin
      $display("egress_tb seed %0d: PASS", seed);
    end else begin
      $error("egress_tb seed %0d: FAIL, %0d errors", seed, failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 1000000.0);
    $error("egress_tb: watchdog expired");
    $finish;
  end

endmodule
