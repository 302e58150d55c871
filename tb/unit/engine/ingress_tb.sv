// Ingress and row buffer unit test

module ingress_tb;
  import arcus_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  layer_desc_t  first_layer;
  logic         run;
  logic [7:0]   rows_done;
  logic [31:0]  pix_tdata;
  logic         pix_tvalid;
  logic         pix_tready;
  logic         pix_tlast;
  logic         pix_tuser;
  logic         frame_done;
  logic         write_valid;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         write_done;
  logic [7:0]   rows_written;
  logic [6:0]   words_written;
  logic         frame_active;
  logic         frame_start;
  logic         sof_error;
  logic         line_error;
  logic [3:0][127:0] read_data;
  logic         merge_busy;
  logic         rb_wr_ready;

  arcus_ingress dut (
    .clk(clk), .rst(rst), .run(run), .first_layer(first_layer),
    .first_layer_rows_done(rows_done),
    .pix_tdata(pix_tdata), .pix_tvalid(pix_tvalid), .pix_tready(pix_tready),
    .pix_tlast(pix_tlast), .pix_tuser(pix_tuser), .frame_done(frame_done),
    .write_valid(write_valid), .write_bank(write_bank), .write_addr(write_addr),
    .write_data(write_data), .write_done(write_done),
    .rows_written(rows_written), .words_written(words_written),
    .frame_active(frame_active), .frame_start(frame_start),
    .sof_error(sof_error), .line_error(line_error)
  );

  arcus_row_buffer u_rows (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .read_enable(4'b0000), .read_addr('0), .read_data(read_data),
    .rb_wr_valid(1'b0), .rb_wr_ready(rb_wr_ready), .rb_wr_bank(2'd0), .rb_wr_addr(8'd0),
    .rb_wr_upper(1'b0), .rb_wr_max(1'b0), .rb_wr_data(64'd0), .merge_busy(merge_busy),
    .ingress_valid(write_valid), .ingress_bank(write_bank), .ingress_addr(write_addr),
    .ingress_data(write_data), .ingress_done(write_done)
  );

  // Expected rows of the current frame
  logic [7:0] expected [192][320][3];
  int errors = 0;
  int sof_seen = 0;
  int line_seen = 0;
  int starts_seen = 0;

  typedef struct {
    logic [23:0] pixel;
    logic        last;
    logic        user;
  } beat_t;

  beat_t beats [$];

  function automatic logic [127:0] read_word(int bank, int addr);
    case (bank)
      0: read_word = u_rows.g_bank[0].u_sram.g_256x128.u_macro.u_model.mem[addr];
      1: read_word = u_rows.g_bank[1].u_sram.g_256x128.u_macro.u_model.mem[addr];
      2: read_word = u_rows.g_bank[2].u_sram.g_256x128.u_macro.u_model.mem[addr];
      default: read_word = u_rows.g_bank[3].u_sram.g_256x128.u_macro.u_model.mem[addr];
    endcase
  endfunction

  // Compare one finished row with its slot
  task automatic check_row(int row);
    int width = int'(first_layer.width);
    int base = int'(first_layer.ring_base);
    for (int w = 0; w * 4 < width; w++) begin
      int bank;
      int addr;
      logic [127:0] word;
      if (first_layer.kernel3) begin
        int slot = base + row % 3;
        bank = slot % 4;
        addr = 80 * (slot / 4) + w;
      end else begin
        bank = w % 4;
        addr = 80 * (base / 4) + w / 4;
      end
      word = read_word(bank, addr);
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < 4; c++) begin
          logic [7:0] want;
          want = 8'h00;
          if ((c < 3) && (w * 4 + p < width)) begin
            want = expected[row][w * 4 + p][c];
          end
          if (word[32 * p + 8 * c +: 8] !== want) begin
            if (errors < 10) begin
              $display("row %0d pixel %0d channel %0d: got %h want %h", row, w * 4 + p, c,
                       word[32 * p + 8 * c +: 8], want);
            end
            errors++;
          end
        end
      end
    end
  endtask

  // Build one frame's beats, with optional line faults
  task automatic make_frame(int short_row, int long_row, int user_row, int junk);
    int width = int'(first_layer.width);
    int height = int'(first_layer.height);
    for (int j = 0; j < junk; j++) begin
      beats.push_back('{pixel: 24'($urandom), last: 1'b0, user: 1'b0});
    end
    for (int y = 0; y < height; y++) begin
      int count = width;
      if (y == short_row) begin
        count = width / 2 + 1;
      end
      if (y == long_row) begin
        count = width + 3;
      end
      for (int x = 0; x < count; x++) begin
        logic [23:0] pixel;
        pixel = 24'($urandom);
        if (x < width) begin
          for (int c = 0; c < 3; c++) begin
            expected[y][x][c] = pixel[8 * c +: 8] ^ 8'h80;
          end
        end
        beats.push_back('{pixel: pixel, last: x == count - 1,
                          user: ((y == 0) && (x == 0)) || ((y == user_row) && (x == 1))});
      end
      for (int x = count; x < width; x++) begin
        for (int c = 0; c < 3; c++) begin
          expected[y][x][c] = 8'h00;
        end
      end
    end
  endtask

  // Pixel source with random gaps
  logic source_busy = 1'b0;
  always @(posedge clk) begin
    if (pix_tvalid && pix_tready) begin
      void'(beats.pop_front());
    end
  end

  always_comb begin
    pix_tvalid = source_busy && (beats.size() != 0);
    pix_tdata = '0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    if (beats.size() != 0) begin
      pix_tdata = {8'hA5, beats[0].pixel};
      pix_tlast = beats[0].last;
      pix_tuser = beats[0].user;
    end
  end

  // Stand-in for layer 0: free a slot once the row below is in
  int consumed_delay = 0;
  always @(posedge clk) begin
    if (rst || frame_done) begin
      rows_done <= 8'd0;
    end else if ((consumed_delay == 0) && (int'(rows_done) < int'(first_layer.height))
                 && ((int'(rows_written) >= int'(rows_done) + (first_layer.kernel3 ? 2 : 1))
                     || (int'(rows_written) == int'(first_layer.height)))) begin
      rows_done <= rows_done + 8'd1;
      consumed_delay = $urandom_range(0, 60);
    end else if (consumed_delay != 0) begin
      consumed_delay--;
    end
  end

  // Check each row as it lands, before its slot can be reused
  logic [7:0] rows_seen = 8'd0;
  always @(negedge clk) begin
    if (!rst && (rows_written != rows_seen)) begin
      if (rows_written == rows_seen + 8'd1) begin
        check_row(int'(rows_seen));
      end
      rows_seen = rows_written;
    end
  end

  // The port must not take a beat for a row whose slot is still in use
  int lines_in = 0;
  logic framed = 1'b0;
  logic ended = 1'b0;
  always @(posedge clk) begin
    if (!rst) begin
      if (pix_tready && ended) begin
        $display("pix_tready high after the last line");
        errors++;
      end
      if (pix_tready && framed && !ended && (lines_in >= 3) && first_layer.kernel3
          && (int'(rows_done) + 1 < lines_in)) begin
        $display("pix_tready high with no free line for row %0d", lines_in);
        errors++;
      end
      if (pix_tvalid && pix_tready) begin
        if (!framed && pix_tuser) begin
          framed = 1'b1;
        end
        if (framed && pix_tlast) begin
          lines_in++;
          if (lines_in == int'(first_layer.height)) begin
            ended = 1'b1;
          end
        end
      end
      if (frame_done) begin
        framed = 1'b0;
        ended = 1'b0;
        lines_in = 0;
      end
      sof_seen += int'(sof_error);
      line_seen += int'(line_error);
      starts_seen += int'(frame_start);
    end
  end

  task automatic run_frame(int short_row, int long_row, int user_row, int junk);
    int sof_before = sof_seen;
    int line_before = line_seen;
    make_frame(short_row, long_row, user_row, junk);
    wait (beats.size() == 0);
    wait (int'(rows_done) == int'(first_layer.height));
    repeat (20) @(posedge clk);
    if (!ended) begin
      $display("frame not ended");
      errors++;
    end
    @(negedge clk);
    frame_done = 1'b1;
    @(negedge clk);
    frame_done = 1'b0;
    repeat (5) @(posedge clk);
    if (sof_seen - sof_before != junk + (user_row >= 0 ? 1 : 0)) begin
      $display("SOF errors %0d, expected %0d", sof_seen - sof_before, junk + (user_row >= 0 ? 1 : 0));
      errors++;
    end
    if (line_seen - line_before != (short_row >= 0 ? 1 : 0) + (long_row >= 0 ? 1 : 0)) begin
      $display("line errors %0d", line_seen - line_before);
      errors++;
    end
    $display("frame %0dx%0d kernel3=%0d base=%0d done, errors so far %0d", first_layer.width,
             first_layer.height, first_layer.kernel3, first_layer.ring_base, errors);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    first_layer = '0;
    first_layer.width = 9'd10;
    first_layer.height = 8'd6;
    first_layer.in_groups = 5'd1;
    first_layer.kernel3 = 1'b1;
    first_layer.ring_base = 4'd3;
    run = 1'b1;
    frame_done = 1'b0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    source_busy = 1'b1;

    run_frame(-1, -1, -1, 0);
    run_frame(2, 4, 3, 2);
    first_layer.width = 9'd13;
    first_layer.height = 8'd4;
    first_layer.kernel3 = 1'b0;
    first_layer.ring_base = 4'd12;
    run_frame(1, -1, -1, 0);
    first_layer.width = 9'd64;
    first_layer.height = 8'd7;
    first_layer.kernel3 = 1'b1;
    first_layer.ring_base = 4'd0;
    run_frame(6, 0, -1, 1);

    // Stopped: no beat is taken
    run = 1'b0;
    repeat (2) @(posedge clk);
    make_frame(-1, -1, -1, 0);
    repeat (20) @(posedge clk);
    if (beats.size() != int'(first_layer.width * first_layer.height)) begin
      $display("beats taken while stopped");
      errors++;
    end
    if (starts_seen != 4) begin
      $display("frame starts %0d", starts_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("ingress_tb: 1 passed, 0 failed");
    end else begin
      $display("ingress_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("ingress_tb: timeout");
    $finish;
  end

endmodule
