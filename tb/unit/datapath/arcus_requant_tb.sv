// Requantizer unit bench

module arcus_requant_tb;

  import arcus_pkg::*;
  import arcus_datapath_ref_pkg::*;

  localparam int ACC_LATENCY = 6;
  localparam int PARAM_DELAY = 3;

  logic         clk = 1'b0;
  logic         rst;
  frame_cfg_t   frame_cfg;
  layer_desc_t  layer_desc [8];
  logic         issue_valid;
  logic         issue_last;
  logic [2:0]   issue_layer;
  logic [7:0]   issue_y;
  logic [8:0]   issue_x;
  logic [3:0]   issue_og;
  logic         param_load;
  logic [255:0] weight_word;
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

  arcus_requant dut (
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

  int           layer_count;
  logic [255:0] layer_params [8][8];
  logic [191:0] acc_at [int];
  logic [255:0] param_at [int];
  write_event_t expected_writes [$];
  head_event_t  expected_heads [$];
  logic [63:0]  pair_store [8];
  logic [63:0]  results [int];
  logic [127:0] row_buffer [4][256];

  int errors = 0;
  int cycle = 0;
  int writes_checked = 0;
  int heads_checked = 0;
  int pooled_checked = 0;
  int hold_cycles = 0;
  int stall_cycles = 0;
  int ready_percent = 100;
  bit late_reaction = 1'b1;
  bit hold_before = 1'b0;
  bit last_before = 1'b0;
  bit stalled_before = 1'b0;
  logic [78:0] write_before;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int result_key(input int y, input int x, input int group);
    return (y * 512 + x) * 8 + group;
  endfunction

  // Check this cycle's outputs, model the row buffer and drive the MAC side
  task automatic finish_cycle();
    rb_wr_ready = chance(ready_percent);
    if (rb_wr_valid && rb_wr_ready) begin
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
      begin
        logic [127:0] word;
        logic [63:0]  half;
        word = row_buffer[rb_wr_bank][rb_wr_addr];
        half = rb_wr_upper ? word[127:64] : word[63:0];
        if (rb_wr_max) begin
          half = byte_max(half, rb_wr_data);
        end else begin
          half = rb_wr_data;
        end
        if (rb_wr_upper) begin
          word[127:64] = half;
        end else begin
          word[63:0] = half;
        end
        row_buffer[rb_wr_bank][rb_wr_addr] = word;
      end
    end
    if (stalled_before && write_before !== {rb_wr_valid, rb_wr_bank, rb_wr_addr, rb_wr_upper, rb_wr_max,
                                            rb_wr_data}) begin
      fail("write changed while it waited for ready");
    end
    stalled_before = rb_wr_valid && !rb_wr_ready;
    write_before = {rb_wr_valid, rb_wr_bank, rb_wr_addr, rb_wr_upper, rb_wr_max, rb_wr_data};
    if (stalled_before) begin
      stall_cycles++;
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

    if (last_before && !datapath_busy) begin
      fail("datapath_busy low the cycle after issue_last");
    end
    if (!datapath_busy && (expected_writes.size() != 0 || expected_heads.size() != 0)) begin
      fail("datapath_busy low while outputs are due");
    end
    if (datapath_hold) begin
      hold_cycles++;
    end
    hold_before = datapath_hold;
    last_before = issue_valid && issue_last;

    if (acc_at.exists(cycle)) begin
      acc_valid = 1'b1;
      acc_data = acc_at[cycle];
      acc_at.delete(cycle);
    end else begin
      acc_valid = 1'b0;
      acc_data = 192'(random_word());
    end
    if (param_at.exists(cycle)) begin
      weight_word = param_at[cycle];
      param_at.delete(cycle);
    end else begin
      weight_word = random_word();
    end
    @(negedge clk);
  endtask

  function automatic logic [23:0] random_acc();
    case (random_range(0, 9))
      0: return 24'h7fffff;
      1: return 24'h800000;
      2, 3: return 24'(random_range(-4096, 4096));
      4, 5: return 24'(random_range(-300000, 300000));
      default: return 24'(random32());
    endcase
  endfunction

  function automatic logic [31:0] random_param();
    logic [15:0] bias;
    logic [10:0] scale;
    logic [4:0]  shift;
    case (random_range(0, 5))
      0: bias = 16'h7fff;
      1: bias = 16'h8000;
      2: bias = 16'(random_range(-200, 200));
      default: bias = 16'(random32());
    endcase
    case (random_range(0, 7))
      0: scale = 11'd0;
      1: scale = 11'd2047;
      2: scale = 11'd1;
      default: scale = 11'(random32());
    endcase
    case (random_range(0, 7))
      0: shift = 5'd0;
      1: shift = 5'd1;
      2: shift = 5'd31;
      default: shift = 5'(random_range(8, 26));
    endcase
    return {bias, scale, shift};
  endfunction

  function automatic void random_params();
    for (int layer = 0; layer < 8; layer++) begin
      for (int group = 0; group < 8; group++) begin
        for (int channel = 0; channel < 8; channel++) begin
          layer_params[layer][group][32 * channel +: 32] = random_param();
        end
      end
    end
  endfunction

  // Expected results of one output
  function automatic void expect_output(input int layer, input int y, input int x, input int group,
                                        input logic [191:0] acc);
    logic [63:0] value;
    place_t      target;
    value = requantize_group(acc, layer_params[layer][group], layer_desc[layer].relu);
    results[result_key(y, x, group)] = value;
    if (layer == layer_count - 1) begin
      expected_heads.push_back('{logits: value, gx: x, gy: y, anchor: group});
    end else if (layer_desc[layer].pool) begin
      if (x % 2 == 0) begin
        pair_store[group] = value;
      end else begin
        target = place(layer_desc[layer], layer_desc[layer + 1], y / 2, x / 2, group, y % 2 == 1);
        expected_writes.push_back('{bank: target.bank, addr: target.addr, upper: target.upper,
                                    take_max: target.take_max, data: byte_max(pair_store[group], value)});
      end
    end else begin
      target = place(layer_desc[layer], layer_desc[layer + 1], y, x, group, 1'b0);
      expected_writes.push_back('{bank: target.bank, addr: target.addr, upper: target.upper,
                                  take_max: 1'b0, data: value});
    end
  endfunction

  task automatic wait_drained();
    int start;
    start = cycle;
    while (datapath_busy) begin
      issue_valid = 1'b0;
      finish_cycle();
      if (cycle - start > 2000) begin
        fail("datapath_busy stuck high");
        return;
      end
    end
  endtask

  // Walk one conv row in the sequencer's order, groups outside and columns inside
  task automatic run_row(input int layer, input int y, input int max_length, input int bubble_percent);
    int width;
    int length;
    width = int'(layer_desc[layer].width);
    for (int group = 0; group < int'(layer_desc[layer].out_groups); group++) begin
      wait_drained();
      param_load = 1'b1;
      param_at[cycle + PARAM_DELAY] = layer_params[layer][group];
      finish_cycle();
      param_load = 1'b0;
      repeat (random_range(0, 2)) begin
        finish_cycle();
      end
      for (int x = 0; x < width; x++) begin
        length = random_range(1, max_length);
        for (int index = 0; index < length; index++) begin
          while (chance(bubble_percent) ||
                 (index == length - 1 && (late_reaction ? hold_before : datapath_hold))) begin
            issue_valid = 1'b0;
            issue_last = chance(50);
            issue_layer = 3'(random32());
            issue_y = 8'(random32());
            issue_x = 9'(random32());
            issue_og = 4'(random32());
            finish_cycle();
          end
          issue_valid = 1'b1;
          issue_last = index == length - 1;
          issue_layer = 3'(layer);
          issue_y = 8'(y);
          issue_x = 9'(x);
          issue_og = 4'(group);
          if (issue_last) begin
            logic [191:0] acc;
            for (int channel = 0; channel < 8; channel++) begin
              acc[24 * channel +: 24] = random_acc();
            end
            acc_at[cycle + ACC_LATENCY] = acc;
            finish_cycle();
            expect_output(layer, y, x, group, acc);
          end else begin
            finish_cycle();
          end
        end
      end
      issue_valid = 1'b0;
      issue_last = 1'b0;
    end
  endtask

  // Compare the rows that the layer left in the next ring with the pooled results
  task automatic check_ring(input int layer, input int out_y, input int rows);
    int          width;
    logic [63:0] value;
    logic [63:0] stored;
    place_t      target;
    logic [127:0] word;
    width = int'(layer_desc[layer].width) / (layer_desc[layer].pool ? 2 : 1);
    for (int x = 0; x < width; x++) begin
      for (int group = 0; group < int'(layer_desc[layer].out_groups); group++) begin
        value = 64'h8080808080808080;
        for (int row = 0; row < rows; row++) begin
          for (int column = 0; column < (layer_desc[layer].pool ? 2 : 1); column++) begin
            int conv_y;
            int conv_x;
            conv_y = rows == 2 ? 2 * out_y + row : out_y;
            conv_x = layer_desc[layer].pool ? 2 * x + column : x;
            value = byte_max(value, results[result_key(conv_y, conv_x, group)]);
          end
        end
        target = place(layer_desc[layer], layer_desc[layer + 1], out_y, x, group, 1'b0);
        word = row_buffer[target.bank][target.addr];
        stored = target.upper ? word[127:64] : word[63:0];
        pooled_checked++;
        if (stored !== value) begin
          fail($sformatf("layer %0d row %0d pixel %0d group %0d holds %h, expected %h", layer, out_y, x,
                         group, stored, value));
        end
      end
    end
  endtask

  // Run output row Y of a layer, from conv rows 2Y and 2Y+1 when pooled
  task automatic run_output_row(input int layer, input int out_y, input int max_length,
                                input int bubble_percent);
    results.delete();
    late_reaction = chance(70);
    if (layer_desc[layer].pool && layer != layer_count - 1) begin
      run_row(layer, 2 * out_y, max_length, bubble_percent);
      run_row(layer, 2 * out_y + 1, max_length, bubble_percent);
      wait_drained();
      check_ring(layer, out_y, 2);
    end else begin
      run_row(layer, out_y, max_length, bubble_percent);
      wait_drained();
      if (layer != layer_count - 1) begin
        check_ring(layer, out_y, 1);
      end
    end
  endtask

  function automatic void set_frame();
    frame_cfg = '0;
    frame_cfg.layer_count = 4'(layer_count);
    frame_cfg.frame_width = layer_desc[0].width;
    frame_cfg.frame_height = layer_desc[0].height;
  endfunction

  // A random program that keeps the interface rules
  function automatic void random_program();
    int     groups;
    int     out_width;
    int     kernel3 [9];
    int     base [9];
    bit     fits;
    place_t target;
    layer_count = random_range(1, 8);
    for (int layer = 0; layer <= 8; layer++) begin
      kernel3[layer] = random_range(0, 1);
      base[layer] = kernel3[layer] ? random_range(0, 9) : random_range(0, 15);
    end
    for (int layer = 0; layer < 8; layer++) begin
      do begin
        bit head;
        bit pool;
        bit relu;
        int height;
        int in_groups;
        head = layer == layer_count - 1;
        groups = head ? random_range(1, 3) : random_range(1, 8);
        pool = !head && chance(60);
        out_width = random_range(1, chance(30) ? 160 / groups : 12);
        height = random_range(2, 192);
        in_groups = random_range(1, 16);
        relu = chance(60);
        layer_desc[layer] = make_layer(pool ? 2 * out_width : out_width, height, in_groups, groups,
                                       kernel3[layer] == 1, pool, relu, base[layer], 0, 0);
        fits = 1'b1;
        if (!head && layer < 7) begin
          layer_desc[layer + 1].kernel3 = kernel3[layer + 1] == 1;
          layer_desc[layer + 1].ring_base = 4'(base[layer + 1]);
          target = place(layer_desc[layer], layer_desc[layer + 1], 2, out_width - 1, groups - 1, 1'b0);
          fits = target.addr < 256;
        end
      end while (!fits);
    end
    set_frame();
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    $display("requantizer bench, seed %0d", seed);

    rst = 1'b1;
    issue_valid = 1'b0;
    issue_last = 1'b0;
    issue_layer = '0;
    issue_y = '0;
    issue_x = '0;
    issue_og = '0;
    param_load = 1'b0;
    weight_word = '0;
    acc_valid = 1'b0;
    acc_data = '0;
    rb_wr_ready = 1'b1;
    reference_program(layer_desc, layer_count);
    set_frame();
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 256; word++) begin
        row_buffer[bank][word] = 128'(random_word());
      end
    end
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;
    @(negedge clk);

    // Run the first, middle and last rows of every reference layer
    random_params();
    for (int layer = 0; layer < 5; layer++) begin
      int out_height;
      int rows [6];
      $display("reference program layer %0d", layer);
      out_height = int'(layer_desc[layer].height) / (layer_desc[layer].pool ? 2 : 1);
      rows = '{0, 1, 2, 3, out_height / 2, out_height - 1};
      foreach (rows[index]) begin
        int out_y;
        out_y = rows[index];
        ready_percent = index < 2 ? 100 : random_range(20, 100);
        run_output_row(layer, out_y, index < 3 ? 2 : 9, index < 3 ? 0 : 10);
      end
    end

    // Every row of a narrow layer, for the ring slot of each row
    $display("rows 0 to 191 into a 3x3 ring");
    layer_count = 2;
    layer_desc[0] = make_layer(2, 192, 1, random_range(1, 8), 1'b1, 1'b0, 1'b0, 0, 0, 0);
    layer_desc[1] = make_layer(2, 192, 1, 1, 1'b1, 1'b0, 1'b0, random_range(0, 9), 0, 0);
    set_frame();
    random_params();
    ready_percent = 100;
    for (int out_y = 0; out_y < 192; out_y++) begin
      run_output_row(0, out_y, 3, 0);
    end

    // Random programs, with a slow row buffer now and then
    for (int trial = 0; trial < 12; trial++) begin
      random_program();
      random_params();
      $display("random program %0d: %0d layers", trial, layer_count);
      for (int layer = 0; layer < layer_count; layer++) begin
        repeat (2) begin
          int out_height;
          int out_y;
          int max_length;
          out_height = int'(layer_desc[layer].height) / (layer_desc[layer].pool ? 2 : 1);
          ready_percent = chance(30) ? random_range(5, 40) : 100;
          out_y = random_range(0, out_height - 1);
          max_length = random_range(1, 6);
          run_output_row(layer, out_y, max_length, random_range(0, 20));
        end
      end
    end

    wait_drained();
    repeat (4) begin
      finish_cycle();
    end
    $display("%0d writes, %0d head outputs and %0d ring entries checked; hold %0d cycles, ready low %0d",
             writes_checked, heads_checked, pooled_checked, hold_cycles, stall_cycles);
    if (expected_writes.size() != 0 || expected_heads.size() != 0) begin
      fail("outputs never came");
    end
    if (hold_cycles == 0) begin
      fail("datapath_hold was never exercised");
    end
    $display("%0d errors", errors);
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
