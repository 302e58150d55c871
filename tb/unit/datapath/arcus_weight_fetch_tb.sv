// Weight fetch unit bench

module arcus_weight_fetch_tb;

  import arcus_datapath_ref_pkg::*;

  localparam int READ_LATENCY = 3;
  localparam int ACK_LATENCY = 3;

  logic         clk = 1'b0;
  logic         rst;
  logic         issue_valid;
  logic [9:0]   issue_weight_addr;
  logic         param_load;
  logic [9:0]   param_addr;
  logic [255:0] weight_word;
  logic         weight_req;
  logic         weight_write;
  logic [12:0]  weight_addr;
  logic [31:0]  weight_wdata;
  logic         weight_ack;
  logic [31:0]  weight_rdata;

  arcus_weight_fetch dut (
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

  // Inputs change and outputs are read at the falling edge
  always #0.5ns clk = ~clk;

  logic [255:0] memory [1024];
  bit           written [1024];
  int           written_list [$];
  int           errors = 0;
  int           checks = 0;
  int           requests = 0;
  int           acks = 0;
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

  bit           read_history [$];
  logic [255:0] word_before;

  // Step to the next cycle, counting acknowledges and checking that the
  // weight word moves only three cycles after a read
  task automatic step();
    read_history.push_back(issue_valid || param_load || (weight_req && !weight_write));
    @(negedge clk);
    if (weight_ack) begin
      acks++;
    end
    if (read_history.size() == READ_LATENCY) begin
      if (!read_history.pop_front() && weight_word !== word_before) begin
        fail("weight_word changed without a read");
      end
    end
    word_before = weight_word;
  endtask

  // Issue one window request and wait for its acknowledge
  task automatic window_access(input bit write, input int word, input int slice, input logic [31:0] data,
                               output logic [31:0] read_data);
    int start;
    requests++;
    weight_req = 1'b1;
    weight_write = write;
    weight_addr = {10'(word), 3'(slice)};
    weight_wdata = data;
    start = cycle;
    step();
    weight_req = 1'b0;
    weight_write = 1'bx;
    weight_addr = 'x;
    weight_wdata = 'x;
    while (!weight_ack) begin
      if (cycle - start > 10) begin
        fail("no acknowledge");
        return;
      end
      step();
    end
    if (cycle - start != ACK_LATENCY) begin
      fail($sformatf("acknowledge after %0d cycles", cycle - start));
    end
    read_data = weight_rdata;
    repeat (random_range(1, 3)) begin
      step();
    end
  endtask

  task automatic check_slice(input int word, input int slice);
    logic [31:0] read_data;
    window_access(1'b0, word, slice, 'x, read_data);
    checks++;
    if (read_data !== memory[word][32 * slice +: 32]) begin
      fail($sformatf("window read of word %0d slice %0d gave %h, expected %h", word, slice, read_data,
                     memory[word][32 * slice +: 32]));
    end
  endtask

  task automatic check_random_slice();
    int word;
    word = written_list[random_range(0, written_list.size() - 1)];
    check_slice(word, random_range(0, 7));
  endtask

  // Write slices 0 to 6 in random order, with reads in between, then slice 7
  task automatic write_word(input int word, input logic [255:0] data);
    logic [31:0] unused;
    int          order [7];
    int          other;
    int          swap;
    for (int slice = 0; slice < 7; slice++) begin
      order[slice] = slice;
    end
    for (int slice = 6; slice > 0; slice--) begin
      other = random_range(0, slice);
      swap = order[slice];
      order[slice] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < 7; index++) begin
      window_access(1'b1, word, order[index], data[32 * order[index] +: 32], unused);
      if (written_list.size() > 0 && chance(20)) begin
        check_random_slice();
      end
    end
    window_access(1'b1, word, 7, data[255:224], unused);
    memory[word] = data;
    if (!written[word]) begin
      written_list.push_back(word);
    end
    written[word] = 1'b1;
  endtask

  task automatic write_random_word();
    int word;
    word = random_range(0, 1023);
    write_word(word, random_word());
  endtask

  // Random reads by issue and param_load, each checked three cycles later
  task automatic stream(input int cycles, input int idle_percent);
    int expected [$];
    bit expected_valid [$];
    int word;
    bit any_read;
    any_read = 1'b0;
    for (int index = 0; index < cycles + READ_LATENCY; index++) begin
      if (expected.size() == READ_LATENCY) begin
        word = expected.pop_front();
        if (expected_valid.pop_front()) begin
          any_read = 1'b1;
          checks++;
          if (weight_word !== memory[word]) begin
            fail($sformatf("weight_word for word %0d is %h", word, weight_word));
          end
        end else if (any_read && $isunknown(weight_word)) begin
          fail("weight_word went unknown after an idle cycle");
        end
      end
      issue_valid = 1'b0;
      param_load = 1'b0;
      issue_weight_addr = 10'(random32());
      param_addr = 10'(random32());
      word = written_list[random_range(0, written_list.size() - 1)];
      if (index < cycles && !chance(idle_percent)) begin
        if (chance(15)) begin
          param_load = 1'b1;
          param_addr = 10'(word);
        end else begin
          issue_valid = 1'b1;
          issue_weight_addr = 10'(word);
        end
        expected.push_back(word);
        expected_valid.push_back(1'b1);
      end else begin
        expected.push_back(0);
        expected_valid.push_back(1'b0);
      end
      step();
    end
    issue_valid = 1'b0;
    param_load = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed_random(seed);
    $display("weight fetch bench, seed %0d", seed);

    rst = 1'b1;
    issue_valid = 1'b0;
    param_load = 1'b0;
    issue_weight_addr = '0;
    param_addr = '0;
    weight_req = 1'b0;
    weight_write = 1'b0;
    weight_addr = '0;
    weight_wdata = '0;
    repeat (4) begin
      step();
    end
    rst = 1'b0;
    repeat (2) begin
      step();
    end

    $display("loading the first and last word of every bank and 56 random words");
    for (int bank = 0; bank < 4; bank++) begin
      write_word(256 * bank, random_word());
      write_word(256 * bank + 255, random_word());
    end
    for (int count = 0; count < 56; count++) begin
      write_random_word();
    end

    $display("reading slices back through the window");
    for (int count = 0; count < 200; count++) begin
      check_random_slice();
    end

    $display("streaming reads by issue and param_load");
    stream(2000, 0);
    stream(2000, 40);
    stream(500, 90);

    $display("using the window again after streaming");
    for (int count = 0; count < 4; count++) begin
      write_random_word();
    end
    for (int count = 0; count < 50; count++) begin
      check_random_slice();
    end

    repeat (5) begin
      step();
    end
    if (acks != requests) begin
      fail($sformatf("%0d acknowledges for %0d requests", acks, requests));
    end
    $display("%0d checks, %0d window requests, %0d errors", checks, requests, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
