// MAC array unit bench

module arcus_mac_array_tb;

  import arcus_datapath_ref_pkg::*;

  // Feed two cycles after the command, weight word three, as the weight fetch gives it
  localparam int FEED_DELAY = 2;
  localparam int WEIGHT_DELAY = 3;
  localparam int ACC_LATENCY = 6;

  logic         clk = 1'b0;
  logic         rst;
  logic         issue_valid;
  logic         issue_first;
  logic         issue_last;
  logic [255:0] weight_word;
  logic [31:0]  feed_data;
  logic         acc_valid;
  logic [191:0] acc_data;

  arcus_mac_array dut (
    .clk(clk),
    .rst(rst),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .weight_word(weight_word),
    .feed_data(feed_data),
    .acc_valid(acc_valid),
    .acc_data(acc_data)
  );

  always #0.5ns clk = ~clk;

  typedef struct {
    int           due;
    logic [191:0] sums;
  } expected_t;

  logic [31:0]  feed_at [int];
  logic [255:0] weight_at [int];
  expected_t    expected [$];
  int           errors = 0;
  int           outputs = 0;
  int           cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Check this cycle's output, drive the planned data and step on
  task automatic finish_cycle();
    if (expected.size() > 0 && expected[0].due == cycle) begin
      if (!acc_valid) begin
        fail("acc_valid missing");
      end else if (acc_data !== expected[0].sums) begin
        fail($sformatf("acc_data %h, expected %h", acc_data, expected[0].sums));
      end
      void'(expected.pop_front());
      outputs++;
    end else if (acc_valid) begin
      fail("acc_valid without an output");
    end
    if (feed_at.exists(cycle)) begin
      feed_data = feed_at[cycle];
      feed_at.delete(cycle);
    end else if (chance(50)) begin
      feed_data = 'x;
    end else begin
      feed_data = random32();
    end
    if (weight_at.exists(cycle)) begin
      weight_word = weight_at[cycle];
      weight_at.delete(cycle);
    end else begin
      weight_word = random_word();
    end
    @(negedge clk);
  endtask

  function automatic logic [31:0] pick_feed(input int style);
    logic [31:0] value;
    value = random32();
    if (style == 1) begin
      value = {4{8'h80}};
    end else if (style == 2) begin
      value = {4{8'h7f}};
    end
    return value;
  endfunction

  function automatic logic [255:0] pick_weight(input int style);
    logic [255:0] value;
    value = random_word();
    if (style != 0) begin
      value = {32{8'h80}};
    end
    return value;
  endfunction

  // One output of the given length, with random bubbles inside
  task automatic run_output(input int length, input int bubble_percent, input int style);
    logic [191:0] sums;
    logic [31:0]  feed;
    logic [255:0] weight;
    sums = '0;
    for (int index = 0; index < length; index++) begin
      while (chance(bubble_percent)) begin
        issue_valid = 1'b0;
        issue_first = chance(50);
        issue_last = chance(50);
        finish_cycle();
      end
      feed = pick_feed(style);
      weight = pick_weight(style);
      for (int lane = 0; lane < 8; lane++) begin
        logic [23:0] lane_sum;
        lane_sum = sums[24 * lane +: 24];
        for (int input_lane = 0; input_lane < 4; input_lane++) begin
          lane_sum += 24'(int'(signed'(weight[8 * (4 * lane + input_lane) +: 8]))
                          * int'(signed'(feed[8 * input_lane +: 8])));
        end
        sums[24 * lane +: 24] = lane_sum;
      end
      feed_at[cycle + FEED_DELAY] = feed;
      weight_at[cycle + WEIGHT_DELAY] = weight;
      issue_valid = 1'b1;
      issue_first = index == 0;
      issue_last = index == length - 1;
      if (issue_last) begin
        expected.push_back('{due: cycle + ACC_LATENCY, sums: sums});
      end
      finish_cycle();
    end
    issue_valid = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
  endtask

  task automatic drain();
    repeat (ACC_LATENCY + 2) begin
      finish_cycle();
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    $display("MAC array bench, seed %0d", seed);

    rst = 1'b1;
    issue_valid = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    weight_word = '0;
    feed_data = '0;
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;
    @(negedge clk);

    $display("back-to-back outputs of one cycle");
    for (int count = 0; count < 300; count++) begin
      run_output(1, 0, 0);
    end
    drain();

    $display("random lengths without bubbles");
    for (int count = 0; count < 200; count++) begin
      run_output(random_range(1, 40), 0, 0);
    end
    drain();

    $display("random lengths with bubbles inside and between outputs");
    for (int count = 0; count < 300; count++) begin
      run_output(random_range(1, 40), 20, 0);
    end
    drain();

    $display("long outputs of same-sign extreme products, wrapping the accumulators");
    for (int count = 0; count < 12; count++) begin
      int length;
      length = random_range(300, 700);
      run_output(length, 5, random_range(1, 2));
    end
    drain();

    $display("reset in the middle of an output, then a fresh output");
    run_output(5, 0, 0);
    issue_valid = 1'b1;
    issue_first = 1'b1;
    issue_last = 1'b0;
    finish_cycle();
    issue_valid = 1'b0;
    rst = 1'b1;
    expected.delete();
    feed_at.delete();
    weight_at.delete();
    repeat (3) begin
      finish_cycle();
    end
    rst = 1'b0;
    for (int count = 0; count < 20; count++) begin
      run_output(random_range(1, 10), 10, 0);
    end
    drain();

    if (expected.size() != 0) begin
      fail($sformatf("%0d outputs never came", expected.size()));
    end
    $display("%0d outputs checked, %0d errors", outputs, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #500us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
