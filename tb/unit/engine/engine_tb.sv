// Engine unit test against a reference of the layer loops

module engine_tb;
  import arcus_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic          run;
  frame_cfg_t    frame_cfg;
  layer_desc_t   layer_desc [MAX_LAYERS];
  logic [31:0]   pix_tdata;
  logic          pix_tvalid;
  logic          pix_tready;
  logic          pix_tlast;
  logic          pix_tuser;
  logic          weight_req;
  logic          weight_write;
  logic [12:0]   weight_addr;
  logic [31:0]   weight_wdata;
  logic          weight_ack;
  logic [31:0]   weight_rdata;
  logic          head_valid;
  logic [1:0]    head_kind;
  logic [63:0]   head_logits;
  logic [8:0]    head_gx;
  logic [7:0]    head_gy;
  logic [1:0]    head_anchor;
  logic          head_credit;
  logic          frame_done;
  logic          frame_active;
  logic          frame_start;
  logic          mac_issue;
  logic          sof_error;
  logic          line_error;

  arcus_engine dut (
    .clk(clk), .rst(rst), .scan_en(1'b0), .test_enable(1'b0), .run(run),
    .frame_cfg(frame_cfg), .layer_desc(layer_desc),
    .pix_tdata(pix_tdata), .pix_tvalid(pix_tvalid), .pix_tready(pix_tready),
    .pix_tlast(pix_tlast), .pix_tuser(pix_tuser),
    .weight_req(weight_req), .weight_write(weight_write), .weight_addr(weight_addr),
    .weight_wdata(weight_wdata), .weight_ack(weight_ack), .weight_rdata(weight_rdata),
    .head_valid(head_valid), .head_kind(head_kind), .head_logits(head_logits),
    .head_gx(head_gx), .head_gy(head_gy), .head_anchor(head_anchor), .head_credit(head_credit),
    .frame_done(frame_done), .frame_active(frame_active), .frame_start(frame_start),
    .mac_issue(mac_issue), .sof_error(sof_error), .line_error(line_error)
  );

  // Program and reference tensors
  localparam int MAX_W = 320;
  localparam int MAX_H = 192;
  localparam int MAX_C = 48;

  int layers;
  logic [7:0] weights [WEIGHT_WORDS][32];
  int tensor [6][MAX_H][MAX_W][MAX_C];
  int conv [MAX_H][MAX_W][MAX_C];
  int errors = 0;
  int slow_credit = 0;
  int gaps = 0;

  function automatic int clamp8(longint value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return int'(value);
  endfunction

  // One layer of the reference: convolution, requantizer, pooling
  task automatic reference_layer(int l);
    layer_desc_t d = layer_desc[l];
    int width = int'(d.width);
    int height = int'(d.height);
    int in_channels = 4 * int'(d.in_groups);
    int out_channels = 8 * int'(d.out_groups);
    int taps = d.kernel3 ? 9 : 1;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        for (int o = 0; o < out_channels; o++) begin
          int og = o / 8;
          int j = o % 8;
          longint acc = 0;
          logic [31:0] param;
          longint p;
          longint r;
          int shift;
          int q;
          for (int t = 0; t < taps; t++) begin
            int kx = d.kernel3 ? t / 3 : 1;
            int ky = d.kernel3 ? t % 3 : 1;
            int sy = y + ky - 1;
            int sx = x + kx - 1;
            if (sy < 0 || sy >= height || sx < 0 || sx >= width) begin
              continue;
            end
            for (int i = 0; i < in_channels; i++) begin
              int word = int'(d.weight_base) + (og * int'(d.in_groups) + i / 4) * taps + t;
              acc += longint'($signed(weights[word][4 * j + i % 4])) * tensor[l][sy][sx][i];
            end
          end
          acc = longint'($signed(24'(acc)));
          param = {weights[int'(d.param_base) + og][4 * j + 3], weights[int'(d.param_base) + og][4 * j + 2],
                   weights[int'(d.param_base) + og][4 * j + 1], weights[int'(d.param_base) + og][4 * j]};
          shift = int'(param[4:0]);
          p = (acc + longint'($signed(param[31:16]))) * longint'(param[15:5]);
          r = (p + (shift > 0 ? (longint'(1) << (shift - 1)) : 0)) >>> shift;
          q = clamp8(r);
          if (d.relu && q < 0) begin
            q = 0;
          end
          conv[y][x][o] = q;
        end
      end
    end
    if (l + 1 < layers) begin
      for (int y = 0; y < (d.pool ? height / 2 : height); y++) begin
        for (int x = 0; x < (d.pool ? width / 2 : width); x++) begin
          for (int o = 0; o < out_channels; o++) begin
            if (d.pool) begin
              int m = conv[2 * y][2 * x][o];
              m = conv[2 * y][2 * x + 1][o] > m ? conv[2 * y][2 * x + 1][o] : m;
              m = conv[2 * y + 1][2 * x][o] > m ? conv[2 * y + 1][2 * x][o] : m;
              m = conv[2 * y + 1][2 * x + 1][o] > m ? conv[2 * y + 1][2 * x + 1][o] : m;
              tensor[l + 1][y][x][o] = m;
            end else begin
              tensor[l + 1][y][x][o] = conv[y][x][o];
            end
          end
        end
      end
    end else begin
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          for (int o = 0; o < out_channels; o++) begin
            tensor[5][y][x][o] = conv[y][x][o];
          end
        end
      end
    end
  endtask

  // Expected head stream
  typedef struct {
    logic [1:0]  kind;
    logic [63:0] logits;
    logic [8:0]  gx;
    logic [7:0]  gy;
    logic [1:0]  anchor;
  } item_t;

  item_t expected_items [$];

  task automatic expect_frame();
    layer_desc_t d = layer_desc[layers - 1];
    for (int l = 0; l < layers; l++) begin
      reference_layer(l);
    end
    for (int y = 0; y < int'(d.height); y++) begin
      for (int a = 0; a < int'(d.out_groups); a++) begin
        for (int x = 0; x < int'(d.width); x++) begin
          item_t item;
          item.kind = 2'd0;
          for (int j = 0; j < 8; j++) begin
            item.logits[8 * j +: 8] = 8'(tensor[5][y][x][8 * a + j]);
          end
          item.gx = 9'(x);
          item.gy = 8'(y);
          item.anchor = 2'(a);
          expected_items.push_back(item);
        end
      end
      expected_items.push_back('{kind: 2'd1, logits: '0, gx: '0, gy: 8'(y), anchor: '0});
    end
    expected_items.push_back('{kind: 2'd2, logits: '0, gx: '0, gy: '0, anchor: '0});
  endtask

  // Head stream checker and box queue stand-in
  int outstanding = 0;
  int credit_wait [$];
  int items_seen = 0;
  int frame_markers = 0;

  always @(posedge clk) begin
    head_credit <= 1'b0;
    if (!rst) begin
      if (credit_wait.size() != 0) begin
        if (credit_wait[0] == 0) begin
          void'(credit_wait.pop_front());
          head_credit <= 1'b1;
          outstanding--;
        end else begin
          credit_wait[0]--;
        end
      end
      if (head_valid) begin
        item_t want;
        outstanding++;
        credit_wait.push_back(slow_credit ? $urandom_range(40, 140) : $urandom_range(0, 6));
        if (outstanding > BOX_QUEUE_DEPTH) begin
          $display("box queue overrun");
          errors++;
        end
        items_seen++;
        if (expected_items.size() == 0) begin
          $display("unexpected head item kind %0d", head_kind);
          errors++;
        end else begin
          want = expected_items.pop_front();
          if (head_kind !== want.kind || (want.kind != 2'd2 && head_gy !== want.gy)
              || (want.kind == 2'd0 && (head_logits !== want.logits || head_gx !== want.gx
                                        || head_anchor !== want.anchor))) begin
            if (errors < 10) begin
              $display("item %0d: got kind %0d gy %0d gx %0d anchor %0d logits %h", items_seen, head_kind,
                       head_gy, head_gx, head_anchor, head_logits);
              $display("       want kind %0d gy %0d gx %0d anchor %0d logits %h", want.kind, want.gy,
                       want.gx, want.anchor, want.logits);
            end
            errors++;
          end
        end
        if (head_kind == 2'd2) begin
          frame_markers++;
        end
      end
    end
  end

  // Weight window writes
  task automatic write_weights();
    for (int a = 0; a < WEIGHT_WORDS; a++) begin
      for (int s = 0; s < 8; s++) begin
        @(negedge clk);
        weight_req = 1'b1;
        weight_write = 1'b1;
        weight_addr = {10'(a), 3'(s)};
        weight_wdata = {weights[a][4 * s + 3], weights[a][4 * s + 2], weights[a][4 * s + 1], weights[a][4 * s]};
        @(negedge clk);
        weight_req = 1'b0;
        wait (weight_ack);
      end
    end
    // Read one word back through the window
    for (int s = 0; s < 8; s++) begin
      @(negedge clk);
      weight_req = 1'b1;
      weight_write = 1'b0;
      weight_addr = {10'd5, 3'(s)};
      @(negedge clk);
      weight_req = 1'b0;
      wait (weight_ack);
      if (weight_rdata !== {weights[5][4 * s + 3], weights[5][4 * s + 2], weights[5][4 * s + 1], weights[5][4 * s]}) begin
        $display("weight read slice %0d: %h", s, weight_rdata);
        errors++;
      end
      @(negedge clk);
    end
  endtask

  // Random program values
  task automatic set_layer(int l, int width, int height, int in_groups, int out_groups, bit kernel3,
                           bit pool, bit relu, int base, int weight_base, int param_base, int shift);
    int taps = kernel3 ? 9 : 1;
    layer_desc[l] = '0;
    layer_desc[l].width = 9'(width);
    layer_desc[l].height = 8'(height);
    layer_desc[l].in_groups = 5'(in_groups);
    layer_desc[l].out_groups = 4'(out_groups);
    layer_desc[l].kernel3 = kernel3;
    layer_desc[l].pool = pool;
    layer_desc[l].relu = relu;
    layer_desc[l].ring_base = 4'(base);
    layer_desc[l].weight_base = 10'(weight_base);
    layer_desc[l].param_base = 10'(param_base);
    for (int w = weight_base; w < weight_base + in_groups * out_groups * taps; w++) begin
      for (int b = 0; b < 32; b++) begin
        weights[w][b] = 8'($urandom_range(0, 255));
      end
    end
    for (int og = 0; og < out_groups; og++) begin
      for (int j = 0; j < 8; j++) begin
        logic [31:0] param;
        param[31:16] = 16'($urandom_range(0, 4000) - 2000);
        param[15:5] = 11'($urandom_range(256, 2047));
        param[4:0] = 5'(shift + $urandom_range(0, 2));
        for (int b = 0; b < 4; b++) begin
          weights[param_base + og][4 * j + b] = param[8 * b +: 8];
        end
      end
    end
  endtask

  // Pixel source
  logic [23:0] pixels [MAX_H][MAX_W];
  int beat_x = 0;
  int beat_y = 0;
  logic sending = 1'b0;

  always_comb begin
    pix_tdata = {8'h00, pixels[beat_y][beat_x]};
    pix_tlast = beat_x == int'(layer_desc[0].width) - 1;
    pix_tuser = (beat_x == 0) && (beat_y == 0);
  end

  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) begin
      if (beat_x == int'(layer_desc[0].width) - 1) begin
        beat_x <= 0;
        if (beat_y == int'(layer_desc[0].height) - 1) begin
          beat_y <= 0;
          sending <= 1'b0;
        end else begin
          beat_y <= beat_y + 1;
        end
      end else begin
        beat_x <= beat_x + 1;
      end
    end
  end

  always @(negedge clk) begin
    // gaps=1 drops a quarter of the beats, gaps=2 sends one beat in sixteen
    pix_tvalid = sending && ((gaps == 0) || ((gaps == 1) && ($urandom_range(0, 3) != 0))
                             || ((gaps == 2) && ($urandom_range(0, 15) == 0)));
  end

  // Utilization counters
  longint frame_cycles = 0;
  longint issue_cycles = 0;
  logic counting = 1'b0;

  always @(posedge clk) begin
    if (frame_start) begin
      counting <= 1'b1;
    end
    if (frame_done) begin
      counting <= 1'b0;
    end
    if (counting || frame_start) begin
      frame_cycles++;
      issue_cycles += longint'(mac_issue);
    end
  end

  task automatic run_frame(int number);
    int markers_before = frame_markers;
    longint cycles_before = frame_cycles;
    longint issues_before = issue_cycles;
    for (int y = 0; y < int'(layer_desc[0].height); y++) begin
      for (int x = 0; x < int'(layer_desc[0].width); x++) begin
        pixels[y][x] = 24'($urandom);
        for (int c = 0; c < 3; c++) begin
          tensor[0][y][x][c] = int'(pixels[y][x][8 * c +: 8]) - 128;
        end
        tensor[0][y][x][3] = 0;
      end
    end
    expect_frame();
    @(negedge clk);
    sending = 1'b1;
    wait (frame_markers == markers_before + 1);
    repeat (30) @(posedge clk);
    @(negedge clk);
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
    if (frame_active) begin
      $display("frame_active still high after the trailer");
      errors++;
    end
    $display("frame %0d: %0d issue cycles in %0d, %0.1f%%, errors %0d", number,
             issue_cycles - issues_before, frame_cycles - cycles_before,
             100.0 * real'(issue_cycles - issues_before) / real'(frame_cycles - cycles_before), errors);
  endtask

  initial begin
    int seed;
    string network;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("program=%s", network)) begin
      network = "small";
    end
    void'($value$plusargs("slow_credit=%d", slow_credit));
    void'($value$plusargs("gaps=%d", gaps));
    void'($urandom(seed));
    for (int a = 0; a < WEIGHT_WORDS; a++) begin
      for (int b = 0; b < 32; b++) begin
        weights[a][b] = '0;
      end
    end
    for (int l = 0; l < MAX_LAYERS; l++) begin
      layer_desc[l] = '0;
    end
    frame_cfg = '0;
    if (network == "reference" || network == "full") begin
      // The reference program, on a 64x32 frame or the full one
      int w;
      int h;
      w = (network == "full") ? 320 : 64;
      h = (network == "full") ? 192 : 32;
      layers = 5;
      set_layer(0, w, h, 1, 1, 1, 1, 1, 0, 0, 9, 18);
      set_layer(1, w / 2, h / 2, 2, 2, 1, 1, 1, 3, 10, 46, 19);
      set_layer(2, w / 4, h / 4, 4, 4, 1, 1, 1, 6, 48, 192, 19);
      set_layer(3, w / 8, h / 8, 8, 6, 1, 1, 1, 9, 196, 628, 20);
      set_layer(4, w / 16, h / 16, 12, 3, 0, 0, 0, 12, 634, 670, 18);
    end else if (network == "pointwise") begin
      // A 1x1 first layer and a 3x3 head
      layers = 3;
      set_layer(0, 14, 6, 1, 2, 0, 0, 1, 0, 0, 2, 15);
      set_layer(1, 14, 6, 4, 1, 1, 1, 1, 4, 4, 40, 19);
      set_layer(2, 7, 3, 2, 3, 1, 0, 0, 8, 44, 98, 18);
    end else if (network == "credit") begin
      // A 3x3 layer that can run ahead of a 1x1 head waiting for credits
      layers = 2;
      set_layer(0, 12, 6, 1, 1, 1, 0, 1, 0, 0, 9, 17);
      set_layer(1, 12, 6, 2, 3, 0, 0, 0, 4, 10, 16, 16);
    end else if (network == "single") begin
      // The head is layer 0
      layers = 1;
      set_layer(0, 10, 5, 1, 3, 1, 0, 0, 5, 0, 27, 17);
    end else begin
      // Odd widths, an unpooled 3x3 layer and a 1x1 layer between 3x3 layers
      layers = 4;
      set_layer(0, 18, 8, 1, 2, 1, 1, 1, 1, 0, 18, 18);
      set_layer(1, 9, 4, 4, 1, 1, 0, 1, 4, 20, 56, 19);
      set_layer(2, 9, 4, 2, 2, 0, 0, 1, 8, 60, 64, 17);
      set_layer(3, 9, 4, 4, 3, 1, 0, 0, 13, 70, 178, 19);
    end
    frame_cfg.layer_count = 4'(layers);
    run = 1'b0;
    frame_done = 1'b0;
    head_credit = 1'b0;
    weight_req = 1'b0;
    weight_write = 1'b0;
    weight_addr = '0;
    weight_wdata = '0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (4) @(posedge clk);
    write_weights();
    run = 1'b1;
    run_frame(0);
    run_frame(1);
    if (expected_items.size() != 0) begin
      $display("%0d head items missing", expected_items.size());
      errors++;
    end
    if (errors == 0) begin
      $display("engine_tb %s: 1 passed, 0 failed", network);
    end else begin
      $display("engine_tb %s: 0 passed, 1 failed (%0d errors)", network, errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("engine_tb: timeout, %0d items seen, %0d expected left", items_seen, expected_items.size());
    $finish;
  end

endmodule
