// Pixel stall bench

module pix_stall_tb;

  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready = 1'b1;
  logic        det_tlast;
  logic [15:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_irq;
  logic [15:0] scan_out;
  logic        scan_lite_out;

  arcus_det dut (
    .clk(clk), .lite_clk(lite_clk), .rst_n(rst_n), .lite_rst_n(lite_rst_n),
    .pix_tdata(pix_tdata), .pix_tvalid(pix_tvalid), .pix_tready(pix_tready), .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .det_tdata(det_tdata), .det_tvalid(det_tvalid), .det_tready(det_tready), .det_tlast(det_tlast),
    .axil_awaddr(axil_awaddr), .axil_awvalid(axil_awvalid), .axil_awready(axil_awready),
    .axil_wdata(axil_wdata), .axil_wstrb(4'hF), .axil_wvalid(axil_wvalid), .axil_wready(axil_wready),
    .axil_bresp(axil_bresp), .axil_bvalid(axil_bvalid), .axil_bready(1'b1),
    .axil_araddr(16'h0000), .axil_arvalid(1'b0), .axil_arready(axil_arready),
    .axil_rdata(axil_rdata), .axil_rresp(axil_rresp), .axil_rvalid(axil_rvalid), .axil_rready(1'b1),
    .axil_irq(axil_irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0000), .scan_out(scan_out),
    .scan_lite_in(1'b0), .scan_lite_out(scan_lite_out)
  );

  // Run both clocks, the register clock at half rate
  initial begin
    forever begin
      #1 clk = 1'b1;
      lite_clk = ~lite_clk;
      #1 clk = 1'b0;
    end
  end

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  string program_file = "program.hex";
  int width = 8;
  int height = 4;
  int frames = 2;
  int receiver = 0;
  int low_percent = 50;
  int seed = 1;
  longint limit = 3000000;

  // Write one register
  task automatic lite_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge lite_clk);
    #0.1;
    axil_awaddr = address;
    axil_wdata = data;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    do @(posedge lite_clk); while (!(axil_awready && axil_wready));
    #0.1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    do @(posedge lite_clk); while (!axil_bvalid);
    if (axil_bresp != 2'b00) begin
      $display("ERROR write %h = %h: response %0d", address, data, axil_bresp);
      $finish;
    end
  endtask

  // Offer a pixel in every cycle
  bit streaming = 1'b0;
  int beat_index = 0;
  int frames_offered = 0;
  int frames_done = 0;

  always @(posedge clk) begin
    if (streaming && frames_offered < frames) begin
      if (!pix_tvalid || pix_tready) begin
        automatic int column = beat_index % width;
        automatic int line = (beat_index / width) % height;
        pix_tvalid <= 1'b1;
        pix_tdata <= {8'h00, 24'($urandom)};
        pix_tuser <= beat_index % (width * height) == 0;
        pix_tlast <= column == width - 1;
        beat_index <= beat_index + 1;
        if (column == width - 1 && line == height - 1) frames_offered <= frames_offered + 1;
      end
    end else if (pix_tvalid && pix_tready) begin
      pix_tvalid <= 1'b0;
    end
  end

  // Take detections: det_tready high, random, or in long low bursts
  int hold = 0;

  always @(posedge clk) begin
    case (receiver)
      0: det_tready <= 1'b1;
      1: det_tready <= $urandom_range(99) >= low_percent;
      default: begin
        if (hold > 0) begin
          hold <= hold - 1;
        end else begin
          det_tready <= ~det_tready;
          hold <= det_tready ? $urandom_range(200, 20) : $urandom_range(20, 1);
        end
      end
    endcase
    if (det_tvalid && det_tready && det_tlast) frames_done <= frames_done + 1;
  end

  // Classify the next cycle's pix_tready by the documented reasons, in order
  typedef enum int {READY, OUTSIDE, ENDED, NO_LINE, FILL, BANK} reason_t;
  reason_t next_reason = OUTSIDE;
  reason_t reason;

  always @(posedge clk) begin
    automatic reason_t found;
    if (dut.u_engine.u_ingress.ready_next) found = READY;
    else if (!dut.u_engine.u_ingress.in_frame_next) found = OUTSIDE;
    else if (dut.u_engine.u_ingress.ended_next) found = ENDED;
    else if (!dut.u_engine.u_ingress.line_free_next) found = NO_LINE;
    else if (dut.u_engine.u_ingress.state == 2'd2) found = FILL;
    else found = BANK;
    next_reason <= found;
  end

  // Follow each ingress word from its emission to its grant
  int emit_cycle = -100;
  int first_block = -1;
  int word_wait = 0;
  string wait_pattern = "";
  int last_wait = 0;
  int last_feeder = 0;
  int last_merge = 0;
  int last_spacing = 0;
  string last_pattern = "";

  always @(posedge clk) begin
    automatic bit blocked = dut.u_engine.u_ingress.pixel_beat & dut.u_engine.u_ingress.beat_emits
                            & ~dut.u_engine.u_ingress.pending_free;
    if (blocked && first_block < 0) first_block <= int'(cycle);
    if (dut.u_engine.u_ingress.emit) begin
      emit_cycle <= int'(cycle);
      first_block <= -1;
      word_wait <= 0;
      wait_pattern <= "";
    end else if (dut.u_engine.u_row_buffer.ingress_grant) begin
      last_wait <= word_wait;
      last_pattern <= wait_pattern;
      last_spacing <= (first_block >= 0) ? first_block - emit_cycle : (blocked ? int'(cycle) - emit_cycle : -1);
    end else if (dut.u_engine.u_ingress.pending_valid && !dut.u_engine.u_ingress.write_done) begin
      word_wait <= word_wait + 1;
      if (dut.u_engine.u_row_buffer.read_enable[dut.u_engine.u_ingress.pending_bank]) begin
        wait_pattern <= {wait_pattern, "F"};
      end else if (dut.u_engine.u_row_buffer.merge_request
                   && dut.u_engine.u_row_buffer.merge_bank == dut.u_engine.u_ingress.pending_bank) begin
        wait_pattern <= {wait_pattern, "M"};
      end else begin
        wait_pattern <= {wait_pattern, "."};
      end
    end
  end

  // Log each low stretch that only the row buffer banks explain
  int stretch = 0;
  int stretch_start = 0;
  string stretch_place;
  int stretches = 0;
  int longest = 0;

  function automatic string pattern_text(input string pattern);
    return pattern.len() == 0 ? "-" : pattern;
  endfunction

  task automatic close_stretch();
    $display("STRETCH cycles=%0d start=%0d wait=%0d pattern=%s spacing=%0d %s", stretch, stretch_start, last_wait,
             pattern_text(last_pattern), last_spacing, stretch_place);
    stretches++;
    if (stretch > longest) longest = stretch;
    stretch = 0;
  endtask

  always @(posedge clk) begin
    if (streaming) begin
      reason = next_reason;
      if (pix_tready !== 1'b1 && reason == BANK) begin
        if (stretch == 0) begin
          stretch_start = int'(cycle);
          stretch_place = $sformatf("layer=%0d kernel=%0d og=%0d x=%0d row=%0d column=%0d bank=%0d",
                                    dut.u_engine.u_sequencer.current_layer,
                                    dut.u_engine.u_sequencer.kernel3 ? 3 : 1, dut.u_engine.u_sequencer.og,
                                    dut.u_engine.u_sequencer.x, dut.u_engine.u_ingress.row,
                                    dut.u_engine.u_ingress.column, dut.u_engine.u_ingress.pending_bank);
        end
        stretch++;
      end else if (stretch > 0) begin
        close_stretch();
      end
    end
  end

  initial begin
    int file;
    int count;
    int writes = 0;
    logic [15:0] address;
    logic [31:0] data;
    logic [15:0] addresses [8192];
    logic [31:0] values [8192];
    void'($value$plusargs("program=%s", program_file));
    void'($value$plusargs("width=%d", width));
    void'($value$plusargs("height=%d", height));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("receiver=%d", receiver));
    void'($value$plusargs("low_percent=%d", low_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("limit=%d", limit));
    void'($urandom(seed));

    // Read the program
    file = $fopen(program_file, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", program_file);
      $finish;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h\n", address, data);
      if (count == 2) begin
        addresses[writes] = address;
        values[writes] = data;
        writes++;
      end
    end
    $fclose(file);

    // Reset, load and start
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    for (int i = 0; i < writes; i++) lite_write(addresses[i], values[i]);
    lite_write(16'h0004, 32'h1);
    $display("INFO writes=%0d cycle=%0d width=%0d height=%0d frames=%0d receiver=%0d", writes, cycle, width, height,
             frames, receiver);
    repeat (8) @(posedge clk);
    streaming = 1'b1;

    // Stream until the last trailer or the limit
    while (frames_done < frames && cycle < limit) @(posedge clk);
    repeat (4) @(posedge clk);
    if (stretch > 0) close_stretch();
    $display("SUMMARY frames_done=%0d frames=%0d cycles=%0d stretches=%0d longest=%0d", frames_done, frames, cycle,
             stretches, longest);
    $finish;
  end

endmodule
