// Datapath integration bench

module arcus_datapath_tb;

  import arcus_pkg::*;
  import arcus_datapath_ref_pkg::*;

  localparam int FEED_DELAY = 2;
  localparam int LAYERS = 4;
  localparam int MAX_SIZE = 12;
  localparam int MAX_CHANNELS = 64;

  logic         clk = 1'b0;
  logic         rst;
  frame_cfg_t   frame_cfg;
  layer_desc_t  layer_desc [8];
  logic         issue_valid;
  logic         issue_first;
  logic         issue_last;
  logic [9:0]   issue_weight_addr;
  logic [2:0]   issue_layer;
  logic [7:0]   issue_y;
  logic [8:0]   issue_x;
  logic [3:0]   issue_og;
  logic         param_load;
  logic [9:0]   param_addr;
  logic [31:0]  feed_data;
  logic [255:0] weight_word;
  logic         weight_req;
  logic         weight_write;
  logic [12:0]  weight_addr;
  logic [31:0]  weight_wdata;
  logic         weight_ack;
  logic [31:0]  weight_rdata;
  logic         acc_valid;
  logic [191:0] acc_data;
  logic         rb_wr_valid;
  logic         rb_wr_ready;
  logic [1:0]   rb_wr_bank;
  logic [7:0]   rb_wr_addr;
  logic         rb_wr_upper;
  logic         rb_wr_max;
  logic [63:0]  rb_wr_data;
  logic         head_box_valid;
  logic [63:0]  head_box_logits;
  logic [8:0]   head_box_gx;
  logic [7:0]   head_box_gy;
  logic [1:0]   head_box_anchor;
  logic         datapath_busy;
  logic         datapath_hold;

  arcus_weight_fetch u_weight_fetch (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .issue_valid(issue_valid),
    .issue_weight_addr(issue_weight_addr),
    .param_load(param_load),
    .param_addr(param_addr),
    .weight_word(weight_word),
    .weight_req(weight_req),
    .weight_write(weight_write),
    .weight_addr(weight_addr),
    .weight_wdata(weight_wdata),
    .weight_ack(weight_ack),
    .weight_rdata(weight_rdata)
  );

  arcus_mac_array u_mac_array (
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

  arcus_requant u_requant (
    .clk(clk),
    .rst(rst),
    .frame_cfg(frame_cfg),
    .layer_desc(layer_desc),
    .issue_valid(issue_valid),
    .issue_last(issue_last),
    .issue_layer(issue_layer),
    .issue_y(issue_y),
    .issue_x(issue_x),
    .issue_og(issue_og),
    .param_load(param_load),
    .weight_word(weight_word),
    .acc_valid(acc_valid),
    .acc_data(acc_data),
    .rb_wr_valid(rb_wr_valid),
    .rb_wr_ready(rb_wr_ready),
    .rb_wr_bank(rb_wr_bank),
    .rb_wr_addr(rb_wr_addr),
    .rb_wr_upper(rb_wr_upper),
    .rb_wr_max(rb_wr_max),
    .rb_wr_data(rb_wr_data),
    .head_box_valid(head_box_valid),
    .head_box_logits(head_box_logits),
    .head_box_gx(head_box_gx),
    .head_box_gy(head_box_gy),
    .head_box_anchor(head_box_anchor),
    .datapath_busy(datapath_busy),
    .datapath_hold(datapath_hold)
  );

  always #0.5ns clk = ~clk;

  typedef struct {
    int          bank;
    int          addr;
    bit          upper;
    bit          take_max;
    logic [63:0] data;
  } write_event_t;

  typedef struct {
    logic [63:0] logits;
    int          gx;
    int          gy;
    int          anchor;
  } head_event_t;

  // Input of each layer and the head's output, by layer, row, column and channel
  byte          tensor [LAYERS + 1][MAX_SIZE][MAX_SIZE][MAX_CHANNELS];
  byte          weights [LAYERS][MAX_CHANNELS][MAX_CHANNELS][9];
  logic [255:0] params [LAYERS][8];
  logic [191:0] conv_acc [MAX_SIZE][MAX_SIZE][8];
  logic [63:0]  conv_q [MAX_SIZE][MAX_SIZE][8];

  logic [31:0]  feed_at [int];
  write_event_t expected_writes [$];
  head_event_t  expected_heads [$];
  logic [127:0] row_buffer [4][256];

  int errors = 0;
  int cycle = 0;
  int writes_checked = 0;
  int heads_checked = 0;
  int ring_checked = 0;
  int mac_cycles = 0;
  int inner_bytes = 0;
  int all_bytes = 0;
  int ready_percent = 100;
  bit hold_before = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Check this cycle's outputs, model the row buffer and drive the feed
  task automatic finish_cycle();
    rb_wr_ready = chance(ready_percent);
    if (rb_wr_valid && rb_wr_ready) begin
      logic [127:0] word;
      logic [63:0]  half;
      if (expected_writes.size() == 0) begin
        fail("row buffer write without an output");
      end else begin
        write_event_t expected;
        expected = expected_writes.pop_front();
        writes_checked++;
        if (rb_wr_bank !== 2'(expected.bank) || rb_wr_addr !== 8'(expected.addr) ||
            rb_wr_upper !== expected.upper || rb_wr_max !== expected.take_max ||
            rb_wr_data !== expected.data) begin
          fail($sformatf("write bank %0d addr %0d upper %0d max %0d data %h, expected %0d %0d %0d %0d %h",
                         rb_wr_bank, rb_wr_addr, rb_wr_upper, rb_wr_max, rb_wr_data, expected.bank,
                         expected.addr, expected.upper, expected.take_max, expected.data));
        end
      end
      word = row_buffer[rb_wr_bank][rb_wr_addr];
      half = rb_wr_upper ? word[127:64] : word[63:0];
      half = rb_wr_max ? byte_max(half, rb_wr_data) : rb_wr_data;
      if (rb_wr_upper) begin
        word[127:64] = half;
      end else begin
        word[63:0] = half;
      end
      row_buffer[rb_wr_bank][rb_wr_addr] = word;
    end
    if (head_box_valid) begin
      if (expected_heads.size() == 0) begin
        fail("head output without an output");
      end else begin
        head_event_t expected;
        expected = expected_heads.pop_front();
        heads_checked++;
        if (head_box_logits !== expected.logits || head_box_gx !== 9'(expected.gx) ||
            head_box_gy !== 8'(expected.gy) || head_box_anchor !== 2'(expected.anchor)) begin
          fail($sformatf("head %h x %0d y %0d anchor %0d, expected %h %0d %0d %0d", head_box_logits,
                         head_box_gx, head_box_gy, head_box_anchor, expected.logits, expected.gx,
                         expected.gy, expected.anchor));
        end
      end
    end
    hold_before = datapath_hold;
    if (feed_at.exists(cycle)) begin
      feed_data = feed_at[cycle];
      feed_at.delete(cycle);
    end else begin
      feed_data = 'x;
    end
    @(negedge clk);
  endtask

  // Window access, as the register block makes it while the engine is stopped
  task automatic window_write(input int word, input int slice, input logic [31:0] data);
    weight_req = 1'b1;
    weight_write = 1'b1;
    weight_addr = {10'(word), 3'(slice)};
    weight_wdata = data;
    finish_cycle();
    weight_req = 1'b0;
    while (!weight_ack) begin
      finish_cycle();
    end
  endtask

  task automatic window_read(input int word, input int slice, output logic [31:0] data);
    weight_req = 1'b1;
    weight_write = 1'b0;
    weight_addr = {10'(word), 3'(slice)};
    finish_cycle();
    weight_req = 1'b0;
    while (!weight_ack) begin
      finish_cycle();
    end
    data = weight_rdata;
  endtask

  task automatic load_word(input int word, input logic [255:0] data);
    logic [31:0] check;
    int          slice;
    for (int slice_index = 0; slice_index < 8; slice_index++) begin
      window_write(word, slice_index, data[32 * slice_index +: 32]);
    end
    slice = random_range(0, 7);
    window_read(word, slice, check);
    if (check !== data[32 * slice +: 32]) begin
      fail($sformatf("weight word %0d slice %0d reads %h", word, slice, check));
    end
  endtask

  function automatic int taps(input int layer);
    return layer_desc[layer].kernel3 ? 9 : 1;
  endfunction

  function automatic int channels_in(input int layer);
    return 4 * int'(layer_desc[layer].in_groups);
  endfunction

  function automatic int channels_out(input int layer);
    return 8 * int'(layer_desc[layer].out_groups);
  endfunction

  function automatic byte input_at(input int layer, input int y, input int x, input int channel);
    if (y < 0 || x < 0 || y >= int'(layer_desc[layer].height) || x >= int'(layer_desc[layer].width)) begin
      return 0;
    end
    return tensor[layer][y][x][channel];
  endfunction

  // Weight word of output group og, input group ig and tap t
  function automatic logic [255:0] weight_word_of(input int layer, input int group, input int in_group,
                                                  input int tap);
    logic [255:0] word;
    for (int out_lane = 0; out_lane < 8; out_lane++) begin
      for (int in_lane = 0; in_lane < 4; in_lane++) begin
        word[8 * (4 * out_lane + in_lane) +: 8] = weights[layer][8 * group + out_lane][4 * in_group + in_lane][tap];
      end
    end
    return word;
  endfunction

  // A four-layer program: 3x3 pooled, 1x1, 3x3, 1x1 head
  function automatic void make_program();
    int width;
    int height;
    int groups [LAYERS];
    int next_word;
    bit relu;
    int base [LAYERS];
    width = 2 * random_range(2, 5);
    height = 2 * random_range(2, 4);
    groups[0] = random_range(1, 2);
    groups[1] = random_range(1, 3);
    groups[2] = random_range(1, 2);
    groups[3] = random_range(1, 3);
    next_word = random_range(0, 700);
    relu = chance(50);
    base[1] = 4 * random_range(0, 3);
    base[2] = random_range(0, 9);
    base[3] = random_range(0, 15);
    layer_desc[0] = make_layer(width, height, 1, groups[0], 1'b1, 1'b1, 1'b1, 0, 0, 0);
    layer_desc[1] = make_layer(width / 2, height / 2, 2 * groups[0], groups[1], 1'b0, 1'b0, relu, base[1], 0,
                               0);
    layer_desc[2] = make_layer(width / 2, height / 2, 2 * groups[1], groups[2], 1'b1, 1'b0, 1'b1, base[2], 0,
                               0);
    layer_desc[3] = make_layer(width / 2, height / 2, 2 * groups[2], groups[3], 1'b0, 1'b0, 1'b0, base[3], 0,
                               0);
    for (int layer = 0; layer < LAYERS; layer++) begin
      layer_desc[layer].weight_base = 10'(next_word);
      next_word += int'(layer_desc[layer].out_groups) * int'(layer_desc[layer].in_groups) * taps(layer);
      layer_desc[layer].param_base = 10'(next_word);
      next_word += int'(layer_desc[layer].out_groups);
    end
    for (int layer = LAYERS; layer < 8; layer++) begin
      layer_desc[layer] = '0;
    end
    frame_cfg = '0;
    frame_cfg.frame_width = layer_desc[0].width;
    frame_cfg.frame_height = layer_desc[0].height;
    frame_cfg.layer_count = 4'(LAYERS);
  endfunction

  // Random weights and parameters, small enough that outputs are not all clamped
  function automatic void make_data();
    for (int y = 0; y < int'(layer_desc[0].height); y++) begin
      for (int x = 0; x < int'(layer_desc[0].width); x++) begin
        for (int channel = 0; channel < 4; channel++) begin
          tensor[0][y][x][channel] = byte'(random32());
        end
      end
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int out_channel = 0; out_channel < channels_out(layer); out_channel++) begin
        for (int in_channel = 0; in_channel < channels_in(layer); in_channel++) begin
          for (int tap = 0; tap < taps(layer); tap++) begin
            weights[layer][out_channel][in_channel][tap] = byte'(random32());
          end
        end
      end
      for (int group = 0; group < int'(layer_desc[layer].out_groups); group++) begin
        for (int channel = 0; channel < 8; channel++) begin
          params[layer][group][32 * channel + 16 +: 16] = 16'(random_range(-3000, 3000));
          params[layer][group][32 * channel + 5 +: 11] = 11'(random_range(1, 2047));
          params[layer][group][32 * channel +: 5] = 5'(random_range(14, 22));
        end
      end
    end
  endfunction

  // Convolve, requantize and pool one layer into the next layer's input
  function automatic void reference_layer(input int layer);
    int height;
    int width;
    int in_groups;
    int out_width;
    height = int'(layer_desc[layer].height);
    width = int'(layer_desc[layer].width);
    in_groups = int'(layer_desc[layer].in_groups);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        for (int group = 0; group < int'(layer_desc[layer].out_groups); group++) begin
          logic [191:0] acc;
          for (int out_lane = 0; out_lane < 8; out_lane++) begin
            logic [23:0] sum;
            sum = '0;
            for (int in_channel = 0; in_channel < 4 * in_groups; in_channel++) begin
              for (int tap = 0; tap < taps(layer); tap++) begin
                int y_in;
                int x_in;
                y_in = layer_desc[layer].kernel3 ? y + tap % 3 - 1 : y;
                x_in = layer_desc[layer].kernel3 ? x + tap / 3 - 1 : x;
                sum += 24'(int'(weights[layer][8 * group + out_lane][in_channel][tap]) *
                           int'(input_at(layer, y_in, x_in, in_channel)));
              end
            end
            acc[24 * out_lane +: 24] = sum;
          end
          conv_acc[y][x][group] = acc;
          conv_q[y][x][group] = requantize_group(acc, params[layer][group], layer_desc[layer].relu);
        end
      end
    end
    out_width = layer_desc[layer].pool ? width / 2 : width;
    for (int y = 0; y < (layer_desc[layer].pool ? height / 2 : height); y++) begin
      for (int x = 0; x < out_width; x++) begin
        for (int group = 0; group < int'(layer_desc[layer].out_groups); group++) begin
          logic [63:0] value;
          if (layer_desc[layer].pool) begin
            value = byte_max(byte_max(conv_q[2 * y][2 * x][group], conv_q[2 * y][2 * x + 1][group]),
                             byte_max(conv_q[2 * y + 1][2 * x][group], conv_q[2 * y + 1][2 * x + 1][group]));
          end else begin
            value = conv_q[y][x][group];
          end
          for (int lane = 0; lane < 8; lane++) begin
            tensor[layer + 1][y][x][8 * group + lane] = byte'(value[8 * lane +: 8]);
          end
        end
      end
    end
  endfunction

  // Expected writes or head outputs of one conv row, in issue order
  function automatic void expect_row(input int layer, input int y);
    place_t target;
    for (int group = 0; group < int'(layer_desc[layer].out_groups); group++) begin
      for (int x = 0; x < int'(layer_desc[layer].width); x++) begin
        logic [63:0] value;
        value = conv_q[y][x][group];
        for (int lane = 0; lane < 8; lane++) begin
          all_bytes++;
          if (!(value[8 * lane +: 8] inside {8'h00, 8'h7f, 8'h80})) begin
            inner_bytes++;
          end
        end
        if (layer == LAYERS - 1) begin
          expected_heads.push_back('{logits: value, gx: x, gy: y, anchor: group});
        end else if (layer_desc[layer].pool) begin
          if (x % 2 == 1) begin
            target = place(layer_desc[layer], layer_desc[layer + 1], y / 2, x / 2, group, y % 2 == 1);
            expected_writes.push_back('{bank: target.bank, addr: target.addr, upper: target.upper,
                                        take_max: target.take_max,
                                        data: byte_max(conv_q[y][x - 1][group], value)});
          end
        end else begin
          target = place(layer_desc[layer], layer_desc[layer + 1], y, x, group, 1'b0);
          expected_writes.push_back('{bank: target.bank, addr: target.addr, upper: target.upper,
                                      take_max: 1'b0, data: value});
        end
      end
    end
  endfunction

  // The next layer's input row as the ring now holds it
  task automatic check_ring(input int layer, input int out_y);
    place_t       target;
    logic [127:0] word;
    logic [63:0]  stored;
    logic [63:0]  value;
    for (int x = 0; x < int'(layer_desc[layer + 1].width); x++) begin
      for (int group = 0; group < int'(layer_desc[layer].out_groups); group++) begin
        for (int lane = 0; lane < 8; lane++) begin
          value[8 * lane +: 8] = tensor[layer + 1][out_y][x][8 * group + lane];
        end
        target = place(layer_desc[layer], layer_desc[layer + 1], out_y, x, group, 1'b0);
        word = row_buffer[target.bank][target.addr];
        stored = target.upper ? word[127:64] : word[63:0];
        ring_checked++;
        if (stored !== value) begin
          fail($sformatf("layer %0d input row %0d pixel %0d group %0d holds %h, expected %h", layer + 1,
                         out_y, x, group, stored, value));
        end
      end
    end
  endtask

  task automatic wait_drained();
    int start;
    start = cycle;
    while (datapath_busy) begin
      finish_cycle();
      if (cycle - start > 2000) begin
        fail("datapath_busy stuck high");
        return;
      end
    end
  endtask

  // Walk one conv row in the specification's loop order
  task automatic run_row(input int layer, input int y, input int bubble_percent);
    int in_groups;
    int tap_count;
    int steps;
    in_groups = int'(layer_desc[layer].in_groups);
    tap_count = taps(layer);
    steps = in_groups * tap_count;
    expect_row(layer, y);
    for (int group = 0; group < int'(layer_desc[layer].out_groups); group++) begin
      wait_drained();
      param_load = 1'b1;
      param_addr = layer_desc[layer].param_base + 10'(group);
      finish_cycle();
      param_load = 1'b0;
      param_addr = 'x;
      for (int x = 0; x < int'(layer_desc[layer].width); x++) begin
        for (int step = 0; step < steps; step++) begin
          int in_group;
          int tap;
          int y_in;
          int x_in;
          logic [31:0] feed;
          in_group = step / tap_count;
          tap = step % tap_count;
          while (chance(bubble_percent) || (step == steps - 1 && hold_before)) begin
            issue_valid = 1'b0;
            issue_first = 1'bx;
            issue_last = 1'bx;
            issue_weight_addr = 'x;
            finish_cycle();
          end
          y_in = layer_desc[layer].kernel3 ? y + tap % 3 - 1 : y;
          x_in = layer_desc[layer].kernel3 ? x + tap / 3 - 1 : x;
          for (int lane = 0; lane < 4; lane++) begin
            feed[8 * lane +: 8] = input_at(layer, y_in, x_in, 4 * in_group + lane);
          end
          feed_at[cycle + FEED_DELAY] = feed;
          issue_valid = 1'b1;
          issue_first = step == 0;
          issue_last = step == steps - 1;
          issue_weight_addr = layer_desc[layer].weight_base + 10'((group * in_groups + in_group) * tap_count + tap);
          issue_layer = 3'(layer);
          issue_y = 8'(y);
          issue_x = 9'(x);
          issue_og = 4'(group);
          mac_cycles++;
          finish_cycle();
        end
      end
      issue_valid = 1'b0;
      issue_first = 1'b0;
      issue_last = 1'b0;
    end
  endtask

  task automatic run_program(input int bubble_percent);
    make_program();
    make_data();
    $display("program: %0dx%0d input, groups %0d %0d %0d %0d, rings %0d %0d %0d, weights from %0d",
             layer_desc[0].width, layer_desc[0].height, layer_desc[0].out_groups, layer_desc[1].out_groups,
             layer_desc[2].out_groups, layer_desc[3].out_groups, layer_desc[1].ring_base,
             layer_desc[2].ring_base, layer_desc[3].ring_base, layer_desc[0].weight_base);

    // Load weights and parameters through the window
    for (int layer = 0; layer < LAYERS; layer++) begin
      int in_groups;
      in_groups = int'(layer_desc[layer].in_groups);
      for (int group = 0; group < int'(layer_desc[layer].out_groups); group++) begin
        for (int in_group = 0; in_group < in_groups; in_group++) begin
          for (int tap = 0; tap < taps(layer); tap++) begin
            load_word(int'(layer_desc[layer].weight_base) + (group * in_groups + in_group) * taps(layer) + tap,
                      weight_word_of(layer, group, in_group, tap));
          end
        end
        load_word(int'(layer_desc[layer].param_base) + group, params[layer][group]);
      end
    end

    // Run every row of every layer, checking the ring after each finished output row
    for (int layer = 0; layer < LAYERS; layer++) begin
      reference_layer(layer);
      for (int y = 0; y < int'(layer_desc[layer].height); y++) begin
        ready_percent = chance(30) ? random_range(10, 50) : 100;
        run_row(layer, y, bubble_percent);
        if (layer < LAYERS - 1 && (!layer_desc[layer].pool || y % 2 == 1)) begin
          wait_drained();
          check_ring(layer, layer_desc[layer].pool ? y / 2 : y);
        end
      end
      wait_drained();
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    $display("datapath bench, seed %0d", seed);

    rst = 1'b1;
    issue_valid = 1'b0;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_weight_addr = '0;
    issue_layer = '0;
    issue_y = '0;
    issue_x = '0;
    issue_og = '0;
    param_load = 1'b0;
    param_addr = '0;
    feed_data = '0;
    weight_req = 1'b0;
    weight_write = 1'b0;
    weight_addr = '0;
    weight_wdata = '0;
    rb_wr_ready = 1'b1;
    for (int layer = 0; layer < 8; layer++) begin
      layer_desc[layer] = '0;
    end
    frame_cfg = '0;
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;
    @(negedge clk);

    run_program(0);
    run_program(15);
    run_program(5);

    repeat (4) begin
      finish_cycle();
    end
    if (expected_writes.size() != 0 || expected_heads.size() != 0) begin
      fail("outputs never came");
    end
    $display("%0d MAC cycles; %0d writes, %0d head outputs and %0d ring entries checked",
             mac_cycles, writes_checked, heads_checked, ring_checked);
    $display("%0d of %0d output bytes inside the clamp range and not zero; %0d errors", inner_bytes, all_bytes,
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
