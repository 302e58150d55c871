// Box decoder bench

module tb_front_decoder;

  import arcus_pkg::*;

  typedef struct {
    logic [1:0] kind;
    logic [7:0] gy;
    box_t       data;
  } item_t;

  logic        clk;
  logic        rst;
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
  logic        box_valid;
  logic [1:0]  box_kind;
  box_t        box_data;
  logic [7:0]  box_gy;
  logic        box_ready;

  int          errors;
  int          seed;
  logic [31:0] table_mem [256];
  item_t       expected [$];
  int          credits;
  int          sent;
  int          returned;
  int          received;
  int          passed_boxes;
  int          dropped_boxes;
  int          seq_count;
  int          ready_percent;
  bit          window_reads;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  arcus_decoder u_decoder (
    .clk(clk), .rst(rst), .scan_en(1'b0), .frame_cfg(frame_cfg),
    .head_valid(head_valid), .head_kind(head_kind), .head_logits(head_logits),
    .head_gx(head_gx), .head_gy(head_gy), .head_anchor(head_anchor), .head_credit(head_credit),
    .table_req(table_req), .table_write(table_write), .table_addr(table_addr),
    .table_wdata(table_wdata), .table_ack(table_ack), .table_rdata(table_rdata),
    .box_valid(box_valid), .box_kind(box_kind), .box_data(box_data), .box_gy(box_gy),
    .box_ready(box_ready)
  );

  // Decode as the interface defines, with wide integers
  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic item_t decode(input logic [63:0] logits, input int gx, input int gy, input int anchor,
                                   output bit passes);
    item_t   result;
    longint  sig [8];
    longint  ex [8];
    longint  g;
    longint  cx;
    longint  cy;
    longint  w;
    longint  h;
    longint  score;
    bit      class_id;
    for (int j = 0; j < 8; j++) begin
      sig[j] = longint'(table_mem[logits[8 * j +: 8]][15:0]);
      ex[j] = longint'(table_mem[logits[8 * j +: 8]][31:16]);
    end
    g = longint'(frame_cfg.grid_shift);
    cx = (longint'(gx) << g) + ((sig[0] << g) >> 16);
    cy = (longint'(gy) << g) + ((sig[1] << g) >> 16);
    w = (longint'(frame_cfg.anchor_width[anchor]) * ex[2]) >> 8;
    h = (longint'(frame_cfg.anchor_height[anchor]) * ex[3]) >> 8;
    class_id = $signed(logits[55:48]) > $signed(logits[47:40]);
    score = (sig[4] * (class_id ? sig[6] : sig[5])) >> 16;
    result.kind = 2'd0;
    result.gy = 8'(gy);
    result.data.zero = 1'b0;
    result.data.seq = 12'(seq_count);
    result.data.class_id = class_id;
    result.data.score = 16'(score);
    result.data.x0 = 9'(clamp(cx - (w >> 1), 0, longint'(frame_cfg.frame_width) - 1));
    result.data.x1 = 9'(clamp(cx + (w >> 1), 0, longint'(frame_cfg.frame_width) - 1));
    result.data.y0 = 8'(clamp(cy - (h >> 1), 0, longint'(frame_cfg.frame_height) - 1));
    result.data.y1 = 8'(clamp(cy + (h >> 1), 0, longint'(frame_cfg.frame_height) - 1));
    passes = score >= longint'(frame_cfg.score_min);
    return result;
  endfunction

  // Count the credits that come back
  always @(posedge clk) begin
    if (!rst && head_credit) begin
      credits = credits + 1;
      returned = returned + 1;
      if (credits > BOX_QUEUE_DEPTH) begin
        $error("more credits than queue places");
        errors++;
      end
    end
  end

  // Check the outputs in order against the reference
  item_t held;
  bit    holding;

  always @(negedge clk) begin
    if (rst) begin
      holding = 1'b0;
    end else begin
      if (holding && !(box_valid && box_kind == held.kind && box_gy == held.gy
                       && (held.kind != 2'd0 || box_data == held.data))) begin
        $error("output changed while stalled");
        errors++;
      end

      // Ready set here holds until the next rising edge, which takes the item
      box_ready = ($urandom_range(0, 99) < ready_percent);
      if (box_valid && box_ready) begin
        received++;
        if (expected.size() == 0) begin
          $error("unexpected output kind %0d", box_kind);
          errors++;
        end else begin
          if (box_kind != expected[0].kind || box_gy != expected[0].gy
              || (box_kind == 2'd0 && box_data != expected[0].data)) begin
            $error("output %0d: kind %0d gy %0d box %h, expected kind %0d gy %0d box %h", received,
                   box_kind, box_gy, box_data, expected[0].kind, expected[0].gy, expected[0].data);
            errors++;
          end
          void'(expected.pop_front());
        end
      end
      holding = box_valid && !box_ready;
      held.kind = box_kind;
      held.gy = box_gy;
      held.data = box_data;
    end
  end

  // Access the table, holding the fields until the answer
  task automatic table_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge clk);
    table_req = 1'b1;
    table_write = write;
    table_addr = addr;
    table_wdata = data;
    @(negedge clk);
    table_req = 1'b0;
    waited = 0;
    while (!table_ack) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        $error("table access not answered");
        errors++;
        break;
      end
    end
    read_data = table_rdata;
    if (write) begin
      table_mem[addr] = data;
    end else if (read_data !== table_mem[addr]) begin
      $error("table read %0d: %h, expected %h", addr, read_data, table_mem[addr]);
      errors++;
    end
    @(negedge clk);
    if (table_ack) begin
      $error("table answer longer than one cycle");
      errors++;
    end
  endtask

  task automatic load_table(input int style);
    logic [31:0] value;
    logic [31:0] read_data;
    for (int i = 0; i < 256; i++) begin
      case (style)
        0: value = $urandom();
        1: value = {16'($urandom_range(0, 1024)), 16'($urandom_range(32768, 65535))};
        default: value = {16'($urandom_range(0, 65535)), 16'($urandom_range(0, 65535))};
      endcase
      table_access(1'b1, 8'(i), value, read_data);
    end
    for (int i = 0; i < 16; i++) begin
      table_access(1'b0, 8'($urandom_range(0, 255)), 32'h0, read_data);
    end
  endtask

  // Read the table at random while boxes are decoded
  initial begin
    logic [31:0] read_data;
    table_req = 1'b0;
    table_write = 1'b0;
    table_addr = 8'h0;
    table_wdata = 32'h0;
    forever begin
      @(negedge clk);
      if (window_reads && !rst && $urandom_range(0, 99) < 3) begin
        table_access(1'b0, 8'($urandom_range(0, 255)), 32'h0, read_data);
      end
    end
  end

  task automatic randomize_config();
    frame_cfg.frame_width = 9'($urandom_range(1, 320));
    frame_cfg.frame_height = 8'($urandom_range(1, 192));
    if ($urandom_range(0, 3) == 0) begin
      frame_cfg.frame_width = 9'($urandom_range(1, 511));
      frame_cfg.frame_height = 8'($urandom_range(1, 255));
    end
    frame_cfg.layer_count = 4'($urandom_range(1, 8));
    frame_cfg.iou_max = 8'($urandom());
    frame_cfg.due_margin = 9'($urandom());
    frame_cfg.grid_shift = 3'($urandom_range(0, 7));
    for (int a = 0; a < 3; a++) begin
      frame_cfg.anchor_width[a] = 9'($urandom());
      frame_cfg.anchor_height[a] = 9'($urandom());
    end
    case ($urandom_range(0, 3))
      0: frame_cfg.score_min = 16'h0;
      1: frame_cfg.score_min = 16'h8000;
      2: frame_cfg.score_min = 16'hFFFF;
      default: frame_cfg.score_min = 16'($urandom());
    endcase
  endtask

  // Send head items within the credits
  task automatic send_item(input logic [1:0] kind, input logic [63:0] logits, input int gx, input int gy,
                           input int anchor, input int gap);
    item_t result;
    bit passes;
    repeat (gap) @(negedge clk);
    while (credits == 0) begin
      @(negedge clk);
    end
    if (kind == 2'd0) begin
      result = decode(logits, gx, gy, anchor, passes);
      seq_count = (seq_count + 1) % 4096;
      if (passes) begin
        expected.push_back(result);
        passed_boxes++;
      end else begin
        dropped_boxes++;
      end
    end else begin
      result.kind = kind;
      result.gy = 8'(gy);
      result.data = '0;
      expected.push_back(result);
      if (kind == 2'd2) begin
        seq_count = 0;
      end
    end
    head_valid = 1'b1;
    head_kind = kind;
    head_logits = logits;
    head_gx = 9'(gx);
    head_gy = 8'(gy);
    head_anchor = 2'(anchor);
    credits--;
    sent++;
    @(negedge clk);
    head_valid = 1'b0;
    head_kind = 2'($urandom());
    head_logits = {$urandom(), $urandom()};
  endtask

  task automatic send_frame(input int columns, input int rows, input int anchors, input int max_gap,
                            input bit wild);
    logic [63:0] logits;
    int gx;
    int gy;
    for (int row = 0; row < rows; row++) begin
      for (int anchor = 0; anchor < anchors; anchor++) begin
        for (int column = 0; column < columns; column++) begin
          logits = {$urandom(), $urandom()};
          gx = wild ? $urandom_range(0, 511) : column;
          gy = wild ? $urandom_range(0, 255) : row;
          send_item(2'd0, logits, gx, gy, anchor, $urandom_range(0, max_gap));
        end
      end
      send_item(2'd1, 64'h0, 0, row, 0, $urandom_range(0, max_gap));
    end
    send_item(2'd2, 64'h0, 0, 0, 0, $urandom_range(0, max_gap));
  endtask

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while (expected.size() != 0 || credits != BOX_QUEUE_DEPTH) begin
      @(negedge clk);
      waited++;
      if (waited > 200000) begin
        $error("%s: %0d outputs missing, %0d credits", what, expected.size(), credits);
        errors++;
        break;
      end
    end
    if (box_valid) begin
      $error("%s: output still valid after the drain", what);
      errors++;
    end
    $display("  %s: %0d sent, %0d credits back, %0d out, %0d passed, %0d dropped", what, sent, returned,
             received, passed_boxes, dropped_boxes);
  endtask

  task automatic apply_reset();
    @(negedge clk);
    rst = 1'b1;
    head_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    expected.delete();
    credits = BOX_QUEUE_DEPTH;
    seq_count = 0;
    sent = 0;
    returned = 0;
  endtask

  // Stop a hung run
  initial begin
    #20ms;
    $error("watchdog: bench did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint start;
    int boxes;
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("tb_front_decoder seed %0d", seed);
    credits = BOX_QUEUE_DEPTH;
    sent = 0;
    returned = 0;
    received = 0;
    passed_boxes = 0;
    dropped_boxes = 0;
    seq_count = 0;
    window_reads = 1'b0;
    ready_percent = 100;
    box_ready = 1'b1;
    head_valid = 1'b0;
    head_kind = 2'd0;
    head_logits = 64'h0;
    head_gx = 9'd0;
    head_gy = 8'd0;
    head_anchor = 2'd0;
    rst = 1'b1;
    randomize_config();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Measure throughput with items back to back
    $display("table load");
    load_table(0);
    frame_cfg.score_min = 16'h0;
    $display("throughput");
    start = longint'($time);
    send_frame(20, 2, 3, 0, 1'b0);
    drain("back to back");
    boxes = 120;
    $display("  %0d boxes in %0d cycles", boxes, longint'($time) - start);

    // Randomize settings, tables, gaps and receiver stalls
    for (int phase = 0; phase < 12; phase++) begin
      randomize_config();
      load_table(phase % 3);
      ready_percent = (phase % 4 == 0) ? 100 : $urandom_range(5, 90);
      window_reads = phase % 2 == 1;
      $display("phase %0d: width %0d height %0d shift %0d min %h ready %0d%%", phase, frame_cfg.frame_width,
               frame_cfg.frame_height, frame_cfg.grid_shift, frame_cfg.score_min, ready_percent);
      for (int frame = 0; frame < 2; frame++) begin
        send_frame($urandom_range(1, 12), $urandom_range(1, 4), $urandom_range(1, 3), $urandom_range(0, 12),
                   phase % 3 != 0);
      end
      window_reads = 1'b0;
      drain($sformatf("phase %0d", phase));
    end

    // Put every score at the threshold, then one below it
    $display("threshold edge");
    begin
      logic [31:0] read_data;
      logic [15:0] sig_value;
      logic [31:0] product;
      sig_value = 16'($urandom_range(256, 65535));
      product = 32'(sig_value) * 32'(sig_value);
      for (int i = 0; i < 256; i++) begin
        table_access(1'b1, 8'(i), {16'($urandom()), sig_value}, read_data);
      end
      frame_cfg.score_min = product[31:16];
      send_frame(8, 1, 3, 1, 1'b1);
      drain("at the threshold");
      frame_cfg.score_min = product[31:16] + 16'd1;
      send_frame(8, 1, 3, 1, 1'b1);
      drain("one above the score");
    end

    // Wrap seq with more than 4,096 boxes in a frame
    $display("seq wrap");
    frame_cfg.score_min = 16'h0;
    ready_percent = 100;
    send_frame(200, 7, 3, 0, 1'b1);
    drain("seq wrap");

    // Reset with items in flight
    $display("reset in flight");
    ready_percent = 30;
    fork
      begin
        send_frame(10, 3, 3, 2, 1'b1);
      end
      begin
        repeat ($urandom_range(50, 200)) @(negedge clk);
        rst = 1'b1;
      end
    join_any
    disable fork;
    apply_reset();
    if (box_valid) begin
      $error("output valid after reset");
      errors++;
    end
    ready_percent = 60;
    send_frame(6, 2, 3, 3, 1'b1);
    drain("after reset");

    $display("errors: %0d", errors);
    if (errors == 0 && returned == sent) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
