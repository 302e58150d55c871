// Arcus-DET testbench

`timescale 1ns / 1ps

module arcus_det_tb;

  // Register map
  localparam logic [15:0] ID_ADDR = 16'h0000;
  localparam logic [15:0] CTRL_ADDR = 16'h0004;
  localparam logic [15:0] STATUS_ADDR = 16'h0008;
  localparam logic [15:0] FRAME_SIZE_ADDR = 16'h000C;
  localparam logic [15:0] LAYERS_ADDR = 16'h0010;
  localparam logic [15:0] SCORE_MIN_ADDR = 16'h0014;
  localparam logic [15:0] IOU_MAX_ADDR = 16'h0018;
  localparam logic [15:0] GRID_ADDR = 16'h001C;
  localparam logic [15:0] ANCHOR_ADDR = 16'h0020;
  localparam logic [15:0] FRAME_COUNT_ADDR = 16'h002C;
  localparam logic [15:0] BOX_COUNT_ADDR = 16'h0030;
  localparam logic [15:0] PERF_MAC_ADDR = 16'h0034;
  localparam logic [15:0] PERF_FRAME_ADDR = 16'h0038;
  localparam logic [15:0] PERF_NMS_ADDR = 16'h003C;
  localparam logic [15:0] DESC_ADDR = 16'h0100;
  localparam logic [15:0] TABLE_ADDR = 16'h1000;
  localparam logic [15:0] WEIGHT_ADDR = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h4152_4344;
  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] IRQ_EN = 32'h2;
  localparam logic [31:0] STICKY_BITS = 32'h1E;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Addresses outside the map
  localparam logic [15:0] UNMAPPED [10] = '{16'h0040, 16'h0044, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200,
                                            16'h0FFC, 16'h1400, 16'h4000, 16'h7FFC};

  // Case storage
  localparam int PROGRAM_LINES = 16384;
  localparam int PIXEL_LINES = 524288;
  localparam int EXPECTED_LINES = 65536;
  localparam int MAX_FRAMES = 4096;

  // Limits and tolerances
  localparam int LITE_TIMEOUT = 4000;
  localparam longint IDLE_LIMIT = 400000;
  localparam longint PERF_FRAME_TOLERANCE = 2;
  localparam longint READY_LATENCY = 8;
  localparam longint LITE_RESET_EDGES = 3;
  localparam longint INTERLOCK_FRAME_CYCLES = 30581;

  // Detection receiver modes
  localparam int DET_HIGH = 0;
  localparam int DET_LOW = 1;
  localparam int DET_TOGGLE = 2;
  localparam int DET_STRETCH = 3;

  // Clocks and resets
  real period_ns = 0.925926;
  logic clk = 1'b0;
  logic lite_clk = 1'b0;
  logic rst_n = 1'b1;
  logic lite_rst_n = 1'b1;
  longint cycle = 0;
  longint lite_cycle = 0;
  longint lite_edges = 0;
  int lite_falls = 0;
  longint lite_fall_edge = 0;
  realtime lite_fall_time = 0;

  // Ports
  logic [31:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tready;
  logic        pix_tlast = 1'b0;
  logic        pix_tuser = 1'b0;
  logic [63:0] det_tdata;
  logic        det_tvalid;
  logic        det_tready = 1'b0;
  logic        det_tlast;
  logic [15:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [15:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;
  logic        axil_irq;
  logic [15:0] scan_out;
  logic        scan_lite_out;

  // Case files
  string cases_root = "tests/cases";
  string case_name = "";
  logic [47:0] program_lines [PROGRAM_LINES];
  logic [35:0] pixel_lines [PIXEL_LINES];
  logic [63:0] expected_lines [EXPECTED_LINES];
  logic [31:0] meta_lines [8];
  int program_count = 0;
  int pixel_count = 0;
  int frame_total = 0;
  int expected_count = 0;
  int frame_first [MAX_FRAMES];
  int frame_detections [MAX_FRAMES];
  logic [62:0] frame_trailer [MAX_FRAMES];
  int frame_last_beat [MAX_FRAMES];
  bit frames_well_formed = 1'b0;
  logic [31:0] table_image [256];
  bit table_written [256];
  logic [31:0] weight_image [1024][8];
  bit weight_written [1024];

  // Stimulus settings
  bit pixel_enable = 1'b0;
  int pixel_gap_percent = 0;
  int det_mode = DET_HIGH;
  bit ready_toggle = 1'b0;
  bit lite_traffic = 1'b0;
  bit print_nms_figure = 1'b0;

  // Pixel and detection progress
  int pixel_index = 0;
  int pixels_accepted = 0;
  longint first_pixel_cycle = -1;
  int frames_fed = 0;
  int frames_done = 0;
  int frame_beats = 0;
  longint first_trailer_cycle = -1;
  longint last_beat_cycle = -10;
  int back_to_back = 0;
  int stretch_left = 0;
  bit scoreboard_on = 1'b0;
  bit engine_stopped = 1'b0;
  bit reset_done = 1'b0;
  int det_stalls = 0;
  int response_stalls = 0;
  bit matched [EXPECTED_LINES];
  bit irq_quiet = 1'b0;
  longint last_progress_cycle = 0;
  longint cycle_limit = 2000000;

  // Lite master requests and replies
  event lite_accepted;
  bit write_pending = 1'b0;
  bit write_check = 1'b0;
  logic [1:0] write_expected = '0;
  int write_split = 0;
  logic [15:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobes = '0;
  logic [1:0] write_response = '0;
  bit write_dropped = 1'b0;
  bit write_taken = 1'b0;
  longint write_accept_cycle = 0;
  longint write_accept_edge = 0;
  realtime write_accept_time = 0;
  realtime write_response_time = 0;
  bit read_pending = 1'b0;
  bit read_check = 1'b0;
  logic [1:0] read_expected_response = '0;
  logic [31:0] read_expected = '0;
  logic [31:0] read_mask = '0;
  logic [15:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  bit read_dropped = 1'b0;
  bit read_taken = 1'b0;
  longint read_accept_cycle = 0;
  longint read_accept_edge = 0;
  realtime read_accept_time = 0;
  realtime read_response_time = 0;
  bit drops_allowed = 1'b0;
  realtime cut_fall_time = 0;
  realtime cut_release_time = 0;
  bit cut_done = 1'b0;
  int traffic_step = 0;
  string test_name = "registers";

  arcus_det dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .pix_tdata(pix_tdata),
    .pix_tvalid(pix_tvalid),
    .pix_tready(pix_tready),
    .pix_tlast(pix_tlast),
    .pix_tuser(pix_tuser),
    .det_tdata(det_tdata),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .det_tlast(det_tlast),
    .axil_awaddr(axil_awaddr),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_araddr(axil_araddr),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_irq(axil_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .scan_lite_in(1'b0),
    .scan_lite_out(scan_lite_out)
  );

  arcus_tb_stream_check u_stream_check (
    .clk(clk),
    .rst_n(rst_n),
    .pix_tready(pix_tready),
    .det_tdata(det_tdata),
    .det_tvalid(det_tvalid),
    .det_tready(det_tready),
    .det_tlast(det_tlast)
  );

  arcus_tb_lite_check u_lite_check (
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_bresp(axil_bresp),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_irq(axil_irq)
  );

  // Both clocks come from one process, so lite_clk rises in the same time step as clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      if (!lite_clk) begin
        lite_edges = lite_edges + 1;
      end
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge lite_clk) begin
    lite_cycle <= lite_cycle + 1;
  end

  // Count lite_clk edges from each fall of lite_rst_n, however short the pulse
  always @(negedge lite_rst_n) begin
    lite_falls = lite_falls + 1;
    lite_fall_edge = lite_edges;
    lite_fall_time = $realtime;
  end

  // Reporting

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (%0t ps, clk cycle %0d)", reason, $time, cycle);
    $fatal(1, "arcus_det_tb: %s", reason);
  endfunction

  function automatic void note(string text);
    $display("%10.3f us  %s", $realtime / 1000.0, text);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %s ran past %0d clk cycles (%0d of %0d pixels, %0d of %0d frames)",
                     test_name, cycle_limit, pixels_accepted, pixel_count, frames_done, frame_total));
    end
    if (cycle - last_progress_cycle > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles (%0d of %0d pixels, %0d of %0d frames)",
                     IDLE_LIMIT, pixels_accepted, pixel_count, frames_done, frame_total));
    end
  end

  // Case loading

  task automatic require_file(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing case file ", path});
    end
    $fclose(handle);
  endtask

  task automatic load_case_body(string name);
    string folder;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] staging [8];
    int word;
    int slice;
    int frame;
    int detections;
    int line;
    int width;
    int height;
    int area;

    case_name = name;
    folder = {cases_root, "/", name};
    require_file({folder, "/program.hex"});
    require_file({folder, "/pixels.hex"});
    require_file({folder, "/expected.hex"});
    require_file({folder, "/meta.hex"});

    // Fill with end markers, then read the files
    for (int i = 0; i < PROGRAM_LINES; i++) begin
      program_lines[i] = '1;
    end
    for (int i = 0; i < PIXEL_LINES; i++) begin
      pixel_lines[i] = '1;
    end
    for (int i = 0; i < EXPECTED_LINES; i++) begin
      expected_lines[i] = '1;
    end
    for (int i = 0; i < 8; i++) begin
      meta_lines[i] = '0;
    end
    $readmemh({folder, "/program.hex"}, program_lines);
    $readmemh({folder, "/pixels.hex"}, pixel_lines);
    $readmemh({folder, "/expected.hex"}, expected_lines);
    $readmemh({folder, "/meta.hex"}, meta_lines);

    // Count the program and track the memories it writes
    program_count = 0;
    while (program_count < PROGRAM_LINES && program_lines[program_count] !== 48'hFFFF_FFFF_FFFF) begin
      program_count = program_count + 1;
    end
    if (program_count == PROGRAM_LINES) begin
      fail({name, "/program.hex has no end line"});
    end
    for (int i = 0; i < 256; i++) begin
      table_written[i] = 1'b0;
    end
    for (int i = 0; i < 1024; i++) begin
      weight_written[i] = 1'b0;
    end
    for (int s = 0; s < 8; s++) begin
      staging[s] = '0;
    end
    for (int i = 0; i < program_count; i++) begin
      address = program_lines[i][47:32];
      data = program_lines[i][31:0];
      if (address >= TABLE_ADDR && address < TABLE_ADDR + 16'h0400) begin
        table_image[address[9:2]] = data;
        table_written[address[9:2]] = 1'b1;
      end
      if (address >= WEIGHT_ADDR) begin
        word = int'(address[14:5]);
        slice = int'(address[4:2]);
        staging[slice] = data;
        if (slice == 7) begin
          for (int s = 0; s < 8; s++) begin
            weight_image[word][s] = staging[s];
          end
          weight_written[word] = 1'b1;
        end
      end
    end

    // Count the pixel beats
    pixel_count = 0;
    while (pixel_count < PIXEL_LINES && pixel_lines[pixel_count][35] !== 1'b1) begin
      pixel_count = pixel_count + 1;
    end
    if (pixel_count == PIXEL_LINES) begin
      fail({name, "/pixels.hex has no end line"});
    end

    // Split the expected detections into frames
    frame = 0;
    detections = 0;
    line = 0;
    frame_first[0] = 0;
    forever begin
      if (line >= EXPECTED_LINES || frame >= MAX_FRAMES) begin
        fail({name, "/expected.hex has no end line"});
      end
      if (expected_lines[line] === 64'hFFFF_FFFF_FFFF_FFFF) begin
        break;
      end
      if (expected_lines[line][63]) begin
        frame_trailer[frame] = expected_lines[line][62:0];
        frame_detections[frame] = detections;
        if (expected_lines[line][15:0] != detections[15:0] || expected_lines[line][31:16] != frame[15:0]) begin
          fail($sformatf("%s/expected.hex: trailer of frame %0d does not match its lines", name, frame));
        end
        frame = frame + 1;
        detections = 0;
        frame_first[frame] = line + 1;
      end else begin
        if (detections > 0 && expected_lines[line] <= expected_lines[line - 1]) begin
          fail($sformatf("%s/expected.hex: frame %0d is not sorted", name, frame));
        end
        detections = detections + 1;
      end
      line = line + 1;
    end
    expected_count = line;
    frame_total = frame;
    if (meta_lines[1] != frame_total) begin
      fail($sformatf("%s: meta.hex gives %0d frames, expected.hex %0d", name, meta_lines[1], frame_total));
    end

    // Find whether every frame is whole and marked as the program's frame size
    width = int'(program_value(FRAME_SIZE_ADDR, 32'h00C0_0140) & 32'h1FF);
    height = int'((program_value(FRAME_SIZE_ADDR, 32'h00C0_0140) >> 16) & 32'hFF);
    area = width * height;
    frames_well_formed = area > 0 && pixel_count == frame_total * area;
    for (int i = 0; i < pixel_count && frames_well_formed; i++) begin
      if (pixel_lines[i][32] !== (i % area == 0) || pixel_lines[i][33] !== (i % width == width - 1)) begin
        frames_well_formed = 1'b0;
      end
    end
    for (int f = 0; f < frame_total && f < MAX_FRAMES; f++) begin
      frame_last_beat[f] = (f + 1) * area - 1;
    end

    cycle_limit = cycle + 64 * (longint'(meta_lines[2]) + longint'(pixel_count) + longint'(program_count)) + 2000000;
    note($sformatf("case %s: %0d program writes, %0d pixel beats, %0d frames, %0d detections, whole frames %0d",
                   name, program_count, pixel_count, frame_total, expected_count - frame_total, frames_well_formed));
  endtask

  // Last value that the program writes to a register
  function automatic logic [31:0] program_value(logic [15:0] address, logic [31:0] fallback);
    logic [31:0] value;
    value = fallback;
    for (int i = 0; i < program_count; i++) begin
      if (program_lines[i][47:32] == address) begin
        value = program_lines[i][31:0];
      end
    end
    return value;
  endfunction

  // Position of a detection in a frame's sorted list, or -1
  function automatic int find_detection(int frame, logic [63:0] value);
    int low;
    int high;
    int middle;
    low = frame_first[frame];
    high = frame_first[frame] + frame_detections[frame] - 1;
    while (low <= high) begin
      middle = (low + high) / 2;
      if (expected_lines[middle] == value) begin
        return middle;
      end
      if (expected_lines[middle] < value) begin
        low = middle + 1;
      end else begin
        high = middle - 1;
      end
    end
    return -1;
  endfunction

  // Pixel source

  always @(posedge clk) begin
    int next_index;
    bit taken;
    taken = pix_tvalid && pix_tready === 1'b1;
    next_index = pixel_index;
    if (taken) begin
      next_index = pixel_index + 1;
      pixels_accepted <= pixels_accepted + 1;
      last_progress_cycle <= cycle;
      if (first_pixel_cycle < 0) begin
        first_pixel_cycle <= cycle;
      end
      if (engine_stopped) begin
        fail($sformatf("pixel %0d accepted while the engine is stopped", pixel_index));
      end
      if (frames_well_formed && pixel_enable) begin
        if (frames_fed > frames_done) begin
          fail($sformatf("pixel %0d accepted before the trailer of frame %0d", pixel_index, frames_done));
        end
        if (frames_fed < frame_total && pixel_index == frame_last_beat[frames_fed]) begin
          frames_fed <= frames_fed + 1;
        end
      end
    end

    // Offer the next beat, holding one that is not taken
    if (!pixel_enable) begin
      pix_tvalid <= 1'b0;
      next_index = 0;
    end else if (!pix_tvalid || taken) begin
      if (next_index < pixel_count && $urandom_range(99) >= pixel_gap_percent) begin
        pix_tvalid <= 1'b1;
        pix_tdata <= pixel_lines[next_index][31:0];
        pix_tuser <= pixel_lines[next_index][32];
        pix_tlast <= pixel_lines[next_index][33];
      end else begin
        pix_tvalid <= 1'b0;
      end
    end
    pixel_index <= next_index;
  end

  // Detection receiver and scoreboard

  always @(posedge clk) begin
    int index;
    int missing;
    int last_line;
    // Judge no beat before the first reset has acted, since the block may start in any state
    if (reset_done && det_tvalid === 1'b1 && det_tready === 1'b1) begin
      last_progress_cycle <= cycle;
      if (cycle == last_beat_cycle + 1) begin
        back_to_back <= back_to_back + 1;
      end
      last_beat_cycle <= cycle;
      if (!scoreboard_on) begin
        fail($sformatf("detection beat %h (tlast %0d) with no frame expected", det_tdata, det_tlast));
      end else if (frames_done >= frame_total) begin
        fail($sformatf("beat %h (tlast %0d) after the last frame of %s", det_tdata, det_tlast, case_name));
      end else if (det_tlast) begin
        // Check the frame as a set, then its trailer
        if (frame_beats != frame_detections[frames_done]) begin
          missing = 0;
          last_line = frame_first[frames_done] + frame_detections[frames_done];
          for (int i = frame_first[frames_done]; i < last_line; i++) begin
            if (!matched[i] && missing < 8) begin
              $display("missing detection %h", expected_lines[i]);
              missing = missing + 1;
            end
          end
          fail($sformatf("frame %0d of %s: %0d detections, expected %0d", frames_done, case_name,
                         frame_beats, frame_detections[frames_done]));
        end
        if (det_tdata !== {1'b0, frame_trailer[frames_done]}) begin
          fail($sformatf("frame %0d of %s: trailer %h, expected %h", frames_done, case_name, det_tdata,
                         {1'b0, frame_trailer[frames_done]}));
        end
        if (frames_done == 0) begin
          first_trailer_cycle <= cycle;
        end
        irq_quiet <= 1'b0;
        note($sformatf("frame %0d of %s: %0d detections match", frames_done, case_name, frame_beats));
        frames_done <= frames_done + 1;
        frame_beats = 0;
      end else begin
        index = find_detection(frames_done, det_tdata);
        if (det_tdata[63] !== 1'b0) begin
          fail($sformatf("detection beat with bit 63 set: %h", det_tdata));
        end
        if (index < 0) begin
          fail($sformatf("frame %0d of %s: unexpected detection %h", frames_done, case_name, det_tdata));
        end
        if (matched[index]) begin
          fail($sformatf("frame %0d of %s: repeated detection %h", frames_done, case_name, det_tdata));
        end
        matched[index] = 1'b1;
        frame_beats = frame_beats + 1;
      end
    end

    // Count stalled beats, then drive det_tready
    if (det_tvalid === 1'b1 && det_tready !== 1'b1) begin
      det_stalls <= det_stalls + 1;
    end
    if (!reset_done) begin
      det_tready <= 1'b0;
    end else begin
      case (det_mode)
        DET_LOW: begin
          det_tready <= 1'b0;
        end
        DET_TOGGLE: begin
          det_tready <= !det_tready;
        end
        DET_STRETCH: begin
          if (stretch_left > 0) begin
            stretch_left = stretch_left - 1;
          end else begin
            det_tready <= !det_tready;
            stretch_left = det_tready ? 600 + int'($urandom_range(2400)) : 20 + int'($urandom_range(200));
          end
        end
        default: begin
          det_tready <= 1'b1;
        end
      endcase
    end
  end

  // Response readies and interrupt

  always @(posedge lite_clk) begin
    if ((axil_bvalid === 1'b1 && axil_bready !== 1'b1) || (axil_rvalid === 1'b1 && axil_rready !== 1'b1)) begin
      response_stalls <= response_stalls + 1;
    end
    if (ready_toggle) begin
      axil_bready <= !axil_bready;
      axil_rready <= !axil_bready;
    end else begin
      axil_bready <= 1'b1;
      axil_rready <= 1'b1;
    end
    if (irq_quiet && lite_rst_n && axil_irq === 1'b1) begin
      fail("axil_irq high before any trailer was accepted");
    end
  end

  // AXI4-Lite master

  // Drive a quarter period after the edge, since Verilator makes this code's nonblocking writes blocking
  task automatic skew();
    #(period_ns / 4.0);
  endtask

  // Serve each channel pair from one process and let tests only post requests. Verilator inlines a task at
  // every call, and the bench took minutes to build
  initial begin : write_master
    int waited;
    bit done;
    int falls;
    forever begin
      wait (write_pending);
      falls = lite_falls;
      if (ready_toggle && $urandom_range(1) == 1) begin
        @(posedge lite_clk);
      end
      write_dropped = 1'b0;
      write_taken = 1'b0;
      write_response = 2'b11;
      skew();
      if (write_split != 2) begin
        axil_awaddr = write_address;
        axil_awvalid = 1'b1;
      end
      if (write_split != 1) begin
        axil_wdata = write_data;
        axil_wstrb = write_strobes;
        axil_wvalid = 1'b1;
      end

      // Offer one half alone for a while
      if (write_split != 0) begin
        repeat (6) @(posedge lite_clk);
        skew();
        axil_awaddr = write_address;
        axil_awvalid = 1'b1;
        axil_wdata = write_data;
        axil_wstrb = write_strobes;
        axil_wvalid = 1'b1;
      end

      // Wait for acceptance. The slave drops a transfer that it takes by the third edge after lite_rst_n falls,
      // even when the pulse has already ended
      waited = 0;
      done = 1'b0;
      while (!done) begin
        @(posedge lite_clk);
        if (axil_awready === 1'b1 && axil_wready === 1'b1) begin
          done = 1'b1;
          write_taken = 1'b1;
          write_dropped = !lite_rst_n || lite_falls != falls || lite_edges - lite_fall_edge <= LITE_RESET_EDGES;
          write_accept_cycle = lite_cycle;
          write_accept_edge = lite_edges;
          write_accept_time = $realtime;
          -> lite_accepted;
        end else if (!lite_rst_n || lite_falls != falls) begin
          write_dropped = 1'b1;
          done = 1'b1;
        end else begin
          waited = waited + 1;
          if (waited > LITE_TIMEOUT) begin
            fail($sformatf("write to %h not accepted", write_address));
          end
        end
      end
      skew();
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;

      // Wait for the response
      waited = 0;
      while (!write_dropped) begin
        @(posedge lite_clk);
        if (!lite_rst_n || lite_falls != falls) begin
          write_dropped = 1'b1;
        end else if (axil_bvalid === 1'b1 && axil_bready === 1'b1) begin
          write_response = axil_bresp;
          write_response_time = $realtime;
          break;
        end
        waited = waited + 1;
        if (waited > LITE_TIMEOUT) begin
          fail($sformatf("write to %h got no response", write_address));
        end
      end
      last_progress_cycle = cycle;

      // Check the response where the test asks for it
      if (write_check && !(write_dropped && drops_allowed) && (write_dropped || write_response !== write_expected)) begin
        fail($sformatf("write %h to %h (strobes %h): response %0d, expected %0d", write_data, write_address,
                       write_strobes, write_response, write_expected));
      end
      write_pending = 1'b0;
    end
  end

  initial begin : read_master
    int waited;
    bit done;
    int falls;
    forever begin
      wait (read_pending);
      falls = lite_falls;
      if (ready_toggle && $urandom_range(1) == 1) begin
        @(posedge lite_clk);
      end
      read_dropped = 1'b0;
      read_taken = 1'b0;
      read_response = 2'b11;
      read_data = '0;
      skew();
      axil_araddr = read_address;
      axil_arvalid = 1'b1;

      // Wait for acceptance
      waited = 0;
      done = 1'b0;
      while (!done) begin
        @(posedge lite_clk);
        if (axil_arready === 1'b1) begin
          done = 1'b1;
          read_taken = 1'b1;
          read_dropped = !lite_rst_n || lite_falls != falls || lite_edges - lite_fall_edge <= LITE_RESET_EDGES;
          read_accept_cycle = lite_cycle;
          read_accept_edge = lite_edges;
          read_accept_time = $realtime;
          -> lite_accepted;
        end else if (!lite_rst_n || lite_falls != falls) begin
          read_dropped = 1'b1;
          done = 1'b1;
        end else begin
          waited = waited + 1;
          if (waited > LITE_TIMEOUT) begin
            fail($sformatf("read of %h not accepted", read_address));
          end
        end
      end
      skew();
      axil_arvalid = 1'b0;

      // Wait for the response
      waited = 0;
      while (!read_dropped) begin
        @(posedge lite_clk);
        if (!lite_rst_n || lite_falls != falls) begin
          read_dropped = 1'b1;
        end else if (axil_rvalid === 1'b1 && axil_rready === 1'b1) begin
          read_data = axil_rdata;
          read_response = axil_rresp;
          read_response_time = $realtime;
          break;
        end
        waited = waited + 1;
        if (waited > LITE_TIMEOUT) begin
          fail($sformatf("read of %h got no response", read_address));
        end
      end
      last_progress_cycle = cycle;

      // Check the response and data where the test asks for it
      if (read_check && !(read_dropped && drops_allowed) &&
          (read_dropped || read_response !== read_expected_response ||
           (read_data & read_mask) !== (read_expected & read_mask))) begin
        fail($sformatf("read of %h: response %0d data %h, expected %0d and %h (mask %h)", read_address,
                       read_response, read_data, read_expected_response, read_expected, read_mask));
      end
      read_pending = 1'b0;
    end
  end

  task automatic lite_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                            output logic [1:0] response, output bit dropped);
    write_check = 1'b0;
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_response;
    dropped = write_dropped;
  endtask

  task automatic lite_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit dropped);
    read_check = 1'b0;
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_data;
    response = read_response;
    dropped = read_dropped;
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobes, logic [1:0] expected);
    write_check = 1'b1;
    write_expected = expected;
    write_address = address;
    write_data = data;
    write_strobes = strobes;
    write_pending = 1'b1;
    wait (!write_pending);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_check_data(logic [15:0] address, logic [31:0] expected, logic [31:0] mask,
                                 logic [1:0] response);
    read_check = 1'b1;
    read_expected_response = response;
    read_expected = expected;
    read_mask = mask;
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    read_check_data(address, 32'h0, 32'h0, OKAY);
    data = read_data;
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    read_check_data(address, expected, mask, OKAY);
  endtask

  task automatic read_error(logic [15:0] address);
    read_check_data(address, 32'h0, 32'hFFFF_FFFF, SLVERR);
  endtask

  // Reset and case control

  task automatic reset_both(int clk_cycles = 12);
    @(negedge clk);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (clk_cycles) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    reset_done = 1'b1;
    last_progress_cycle = cycle;
  endtask

  task automatic clear_case_state();
    @(negedge clk);
    pixel_enable = 1'b0;
    scoreboard_on = 1'b0;
    @(negedge clk);
    pixels_accepted = 0;
    first_pixel_cycle = -1;
    frames_fed = 0;
    frames_done = 0;
    frame_beats = 0;
    first_trailer_cycle = -1;
    back_to_back = 0;
    det_stalls = 0;
    response_stalls = 0;
    for (int i = 0; i < expected_count; i++) begin
      matched[i] = 1'b0;
    end
  endtask

  task automatic load_program_body(bit registers_only);
    int writes;
    logic [15:0] address;
    writes = 0;
    for (int i = 0; i < program_count; i++) begin
      address = program_lines[i][47:32];
      if (!registers_only || address < TABLE_ADDR) begin
        write_register(address, program_lines[i][31:0]);
        writes = writes + 1;
      end
      if (lite_traffic && i % 64 == 0) begin
        read_expect(ID_ADDR, ID_VALUE);
      end
    end
    note($sformatf("%s program loaded: %0d writes, registers only %0d", case_name, writes, registers_only));
  endtask

  task automatic start_frames();
    @(negedge clk);
    engine_stopped = 1'b0;
    irq_quiet = 1'b1;
    scoreboard_on = 1'b1;
    write_register(CTRL_ADDR, RUN | IRQ_EN);
    @(negedge clk);
    pixel_enable = 1'b1;
    note($sformatf("%s running: det_tready mode %0d, pixel gaps %0d%%, response readies toggled %0d", case_name,
                   det_mode, pixel_gap_percent, ready_toggle));
  endtask

  // Reads while the frames run
  task automatic lite_traffic_step();
    case (traffic_step % 5)
      0: read_expect(ID_ADDR, ID_VALUE);
      1: read_expect(FRAME_SIZE_ADDR, program_value(FRAME_SIZE_ADDR, 32'h00C0_0140));
      2: write_register(CTRL_ADDR, RUN | IRQ_EN);
      3: read_expect(CTRL_ADDR, RUN | IRQ_EN);
      default: read_expect(LAYERS_ADDR, program_value(LAYERS_ADDR, 32'h5));
    endcase
    traffic_step = traffic_step + 1;
  endtask

  // Counters after the first frame
  task automatic check_first_frame();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] mac;
    logic [31:0] frame_cycles;
    logic [31:0] boxes;
    longint measured;
    read_register(FRAME_COUNT_ADDR, count_before);
    read_register(PERF_MAC_ADDR, mac);
    read_register(PERF_FRAME_ADDR, frame_cycles);
    read_register(BOX_COUNT_ADDR, boxes);
    read_register(FRAME_COUNT_ADDR, count_after);
    if (axil_irq !== 1'b1) begin
      fail("axil_irq low after the first trailer with IRQ_EN set");
    end
    if (count_before[15:0] != 16'd1 || count_after[15:0] != 16'd1) begin
      note($sformatf("first-frame counters not checked: FRAME_COUNT read %0d and %0d", count_before[15:0],
                     count_after[15:0]));
      return;
    end
    measured = first_trailer_cycle - first_pixel_cycle + 1;
    note($sformatf("frame 0: PERF_MAC %0d (case %0d), PERF_FRAME %0d (bench %0d), BOX_COUNT %0d", mac,
                   meta_lines[2], frame_cycles, measured, boxes[15:0]));
    if (mac != meta_lines[2]) begin
      fail($sformatf("PERF_MAC %0d after frame 0, case gives %0d MAC issue cycles", mac, meta_lines[2]));
    end
    if (boxes[15:0] != frame_detections[0][15:0]) begin
      fail($sformatf("BOX_COUNT %0d after frame 0, expected %0d", boxes[15:0], frame_detections[0]));
    end
    if (frames_well_formed && (longint'(frame_cycles) > measured + PERF_FRAME_TOLERANCE ||
                               longint'(frame_cycles) + PERF_FRAME_TOLERANCE < measured)) begin
      fail($sformatf("PERF_FRAME %0d, bench measured %0d cycles", frame_cycles, measured));
    end
  endtask

  task automatic wait_case_end_body();
    bit first_checked;
    first_checked = 1'b0;
    while (frames_done < frame_total || pixels_accepted < pixel_count) begin
      if (lite_traffic) begin
        lite_traffic_step();
      end else begin
        repeat (16) @(posedge lite_clk);
      end
      if (!first_checked && frames_done >= 1) begin
        check_first_frame();
        first_checked = 1'b1;
      end
    end
    if (!first_checked && frame_total >= 1) begin
      check_first_frame();
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      read_register(STATUS_ADDR, status);
      if (!status[0]) begin
        return;
      end
    end
    fail("STATUS.BUSY still high after RUN was cleared");
  endtask

  // Status, counters and sticky bits after the last frame
  task automatic close_case_body();
    logic [31:0] status;
    logic [31:0] nms;
    logic [31:0] remaining;
    repeat (64) @(posedge clk);
    read_expect(CTRL_ADDR, RUN | IRQ_EN);
    write_register(CTRL_ADDR, IRQ_EN);
    wait_idle();
    @(negedge clk);
    engine_stopped = 1'b1;
    read_register(STATUS_ADDR, status);
    note($sformatf("%s done: STATUS %h (case %h), %0d back-to-back beats, stalls of %0d beat and %0d response cycles",
                   case_name, status, meta_lines[0], back_to_back, det_stalls, response_stalls));
    if ((status & STICKY_BITS) !== (meta_lines[0] & STICKY_BITS)) begin
      fail($sformatf("STATUS %h after %s, expected sticky bits %h", status, case_name,
                     meta_lines[0] & STICKY_BITS));
    end
    if (axil_irq !== status[1]) begin
      fail($sformatf("axil_irq %b with FRAME_DONE %b and IRQ_EN set", axil_irq, status[1]));
    end
    read_expect(FRAME_COUNT_ADDR, frame_total, 32'hFFFF);
    read_expect(BOX_COUNT_ADDR, frame_total > 0 ? frame_detections[frame_total - 1] : 0, 32'hFFFF);

    // Report the suppression interval
    read_register(PERF_NMS_ADDR, nms);
    if (print_nms_figure) begin
      $display("FIGURE nms_box_cycles %0d", nms[15:0]);
    end
    if (meta_lines[4] != 0 && ({16'h0, nms[15:0]} > meta_lines[4] || nms[15:0] == 16'h0)) begin
      fail($sformatf("PERF_NMS %0d, case bound %0d and not 0", nms[15:0], meta_lines[4]));
    end

    // Clear the sticky bits one at a time
    write_register(STATUS_ADDR, 32'h0);
    read_expect(STATUS_ADDR, status & STICKY_BITS, 32'h1F);
    remaining = status & STICKY_BITS;
    for (int b = 1; b <= 4; b++) begin
      if (remaining[b]) begin
        write_register(STATUS_ADDR, 32'h1 << b);
        remaining[b] = 1'b0;
        read_expect(STATUS_ADDR, remaining, 32'h1F);
      end
    end
    if (axil_irq !== 1'b0) begin
      fail("axil_irq still high after FRAME_DONE was cleared");
    end
    write_register(CTRL_ADDR, 32'h0);
    @(negedge clk);
    pixel_enable = 1'b0;
    scoreboard_on = 1'b0;
    engine_stopped = 1'b0;
  endtask

  // Offer the first beat while the program loads, so that a stopped engine must refuse it
  task automatic run_case_body(string name, bit registers_only = 1'b0);
    load_case_body(name);
    reset_both();
    clear_case_state();
    engine_stopped = 1'b1;
    pixel_enable = 1'b1;
    load_program_body(registers_only);
    start_frames();
    wait_case_end_body();
    close_case_body();
  endtask

  // Run the case phases in one process, for the same reason as the AXI4-Lite master
  localparam int PHASE_NONE = 0;
  localparam int PHASE_LOAD = 1;
  localparam int PHASE_PROGRAM = 2;
  localparam int PHASE_WAIT_END = 3;
  localparam int PHASE_CLOSE = 4;
  localparam int PHASE_RUN = 5;
  localparam int PHASE_RESET_VALUES = 6;
  localparam int PHASE_MEMORIES = 7;
  localparam int PHASE_STALLED = 8;

  int phase = PHASE_NONE;
  string phase_case = "";
  bit phase_flag = 1'b0;

  initial begin : phase_server
    forever begin
      wait (phase != PHASE_NONE);
      case (phase)
        PHASE_LOAD: load_case_body(phase_case);
        PHASE_PROGRAM: load_program_body(phase_flag);
        PHASE_WAIT_END: wait_case_end_body();
        PHASE_CLOSE: close_case_body();
        PHASE_RUN: run_case_body(phase_case, phase_flag);
        PHASE_RESET_VALUES: check_reset_values_body();
        PHASE_MEMORIES: check_memories_kept_body();
        PHASE_STALLED: start_stalled_traffic_body(phase_flag);
        default: fail("unknown phase");
      endcase
      phase = PHASE_NONE;
    end
  end

  task automatic run_phase(int which, string name = "", bit flag = 1'b0);
    phase_case = name;
    phase_flag = flag;
    phase = which;
    wait (phase == PHASE_NONE);
  endtask

  task automatic load_case(string name);
    run_phase(PHASE_LOAD, name);
  endtask

  task automatic load_program(bit registers_only);
    run_phase(PHASE_PROGRAM, "", registers_only);
  endtask

  task automatic wait_case_end();
    run_phase(PHASE_WAIT_END);
  endtask

  task automatic close_case();
    run_phase(PHASE_CLOSE);
  endtask

  task automatic run_case(string name, bit registers_only = 1'b0);
    run_phase(PHASE_RUN, name, registers_only);
  endtask

  task automatic check_reset_values();
    run_phase(PHASE_RESET_VALUES);
  endtask

  task automatic check_memories_kept();
    run_phase(PHASE_MEMORIES);
  endtask

  task automatic start_stalled_traffic(bit registers_only);
    run_phase(PHASE_STALLED, "", registers_only);
  endtask

  // Runs

  task automatic test_workload();
    longint measured;
    real utilization;
    real lane_share;
    run_case("workload");
    measured = first_trailer_cycle - first_pixel_cycle + 1;
    utilization = 100.0 * real'(meta_lines[2]) / real'(measured);
    lane_share = 100.0 * real'(meta_lines[3]) / (32.0 * real'(measured));
    $display("FIGURE mac_util_pct %0.2f", utilization);
    $display("real MAC lane share %0.2f %% (%0d real products in %0d cycles)", lane_share, meta_lines[3], measured);
    if (utilization < 85.0) begin
      fail($sformatf("MAC utilization %0.2f %% is below 85 %%", utilization));
    end
  endtask

  task automatic test_stress();
    det_mode = DET_STRETCH;
    print_nms_figure = 1'b1;
    run_case("stress");
  endtask

  // Clear RUN inside the first frame, then restart for the second
  task automatic test_dense();
    logic [31:0] status;
    load_case("dense");
    reset_both();
    clear_case_state();
    load_program(1'b0);
    start_frames();
    while (pixels_accepted < frame_last_beat[0] / 2) begin
      @(negedge clk);
    end
    write_register(CTRL_ADDR, IRQ_EN);
    read_expect(STATUS_ADDR, 32'h1, 32'h1);
    note($sformatf("RUN cleared after %0d pixels of frame 0", pixels_accepted));
    while (frames_done < 1) begin
      @(negedge clk);
    end
    wait_idle();
    @(negedge clk);
    engine_stopped = 1'b1;
    check_pixels_refused(2000);
    read_register(STATUS_ADDR, status);
    if (status[1] !== 1'b1 || axil_irq !== 1'b1) begin
      fail("FRAME_DONE or axil_irq low after the frame that RUN was cleared in");
    end
    note("engine stopped after frame 0, restarting");
    @(negedge clk);
    engine_stopped = 1'b0;
    write_register(CTRL_ADDR, RUN | IRQ_EN);
    wait_case_end();
    close_case();
  endtask

  task automatic test_directed();
    run_case("directed");
    run_case("pixels");
  endtask

  task automatic test_layers();
    run_case("deep");
    run_case("pointwise");
  endtask

  // The ports do not show the row buffer's merge_busy, so the frame's length stands in for it. Each of the
  // case's 512 group drains waits for its last read-modify-write, and without that wait the frame is 2,555
  // cycles shorter
  task automatic test_interlock();
    longint measured;
    run_case("interlock");
    measured = first_trailer_cycle - first_pixel_cycle + 1;
    note($sformatf("interlock frame took %0d cycles, pinned at %0d", measured, INTERLOCK_FRAME_CYCLES));
    if (measured != INTERLOCK_FRAME_CYCLES) begin
      fail($sformatf("interlock frame took %0d cycles, expected %0d", measured, INTERLOCK_FRAME_CYCLES));
    end
  endtask

  // Core reset with traffic on every port
  task automatic start_stalled_traffic_body(bit registers_only);
    det_mode = DET_LOW;
    clear_case_state();
    load_program_body(registers_only);
    start_frames();
    for (int i = 0; i < 400000 && det_tvalid !== 1'b1; i++) begin
      @(negedge clk);
    end
    if (det_tvalid !== 1'b1) begin
      fail("no detection beat to stall before the core reset");
    end
    repeat (20) @(negedge clk);
    note($sformatf("detection stream stalled, %0d pixels accepted", pixels_accepted));
  endtask

  task automatic check_reset_values_body();
    read_expect(ID_ADDR, ID_VALUE);
    read_expect(CTRL_ADDR, 32'h0);
    read_expect(STATUS_ADDR, 32'h0);
    read_expect(FRAME_SIZE_ADDR, 32'h00C0_0140);
    read_expect(LAYERS_ADDR, 32'h5);
    read_expect(SCORE_MIN_ADDR, 32'h8000);
    read_expect(IOU_MAX_ADDR, 32'h80);
    read_expect(GRID_ADDR, 32'h0020_0004);
    for (int a = 0; a < 3; a++) begin
      read_expect(ANCHOR_ADDR + 16'(4 * a), 32'h0);
    end
    read_expect(FRAME_COUNT_ADDR, 32'h0);
    read_expect(BOX_COUNT_ADDR, 32'h0);
    read_expect(PERF_MAC_ADDR, 32'h0);
    read_expect(PERF_FRAME_ADDR, 32'h0);
    read_expect(PERF_NMS_ADDR, 32'h0);
    for (int d = 0; d < 32; d++) begin
      read_expect(DESC_ADDR + 16'(4 * d), 32'h0);
    end
  endtask

  // Memories keep the program's words across a core reset
  task automatic check_memories_kept_body();
    int checked;
    checked = 0;
    for (int i = 0; i < 256; i = i + 17) begin
      if (table_written[i]) begin
        read_expect(TABLE_ADDR + 16'(4 * i), table_image[i]);
        checked = checked + 1;
      end
    end
    for (int word = 0; word < 1024; word = word + 37) begin
      if (weight_written[word]) begin
        for (int s = 0; s < 8; s++) begin
          read_expect(WEIGHT_ADDR + 16'(32 * word + 4 * s), weight_image[word][s]);
        end
        checked = checked + 1;
      end
    end
    note($sformatf("%0d table and weight words kept through the reset", checked));
  endtask

  task automatic check_pixels_refused(int clk_cycles);
    int accepted_before;
    @(negedge clk);
    accepted_before = pixels_accepted;
    repeat (clk_cycles) @(negedge clk);
    if (pixels_accepted != accepted_before) begin
      fail("pixel accepted while the engine is stopped");
    end
  endtask

  function automatic string transfer_kind(bit is_write);
    if (is_write) begin
      return "write";
    end
    return "read";
  endfunction

  // Core reset across one transfer, rst_n falling a number of half clk cycles after the offer
  task automatic cut_transfer(bit is_write, int offset, output logic [1:0] response);
    logic [31:0] data;
    logic [31:0] after;
    bit dropped;
    bit accepted_late;
    bit answered_early;

    write_register(SCORE_MIN_ADDR, 32'h1234);
    @(posedge lite_clk);
    cut_done = 1'b0;
    fork
      begin
        #(period_ns / 4.0 + real'(offset) * period_ns / 2.0);
        rst_n = 1'b0;
        cut_fall_time = $realtime;
        repeat (24) @(negedge clk);
        @(negedge lite_clk);
        rst_n = 1'b1;
        cut_release_time = $realtime;
        cut_done = 1'b1;
      end
    join_none
    if (is_write) begin
      lite_write(SCORE_MIN_ADDR, 32'h5678, 4'hF, response, dropped);
    end else begin
      lite_read(SCORE_MIN_ADDR, data, response, dropped);
    end
    wait (cut_done);
    accepted_late = (is_write ? write_accept_time : read_accept_time) > cut_release_time;

    // The readies are held high, so the response valid rose one lite cycle before it was taken
    answered_early = (is_write ? write_response_time : read_response_time) - 2.0 * period_ns <=
                     cut_fall_time + 3.0 * period_ns;

    // Allow OKAY only for a response already offered when the reset acts, or for a transfer after it
    if (dropped || !((response == OKAY && (accepted_late || answered_early)) ||
                     (response == SLVERR && !accepted_late))) begin
      fail($sformatf("%s cut by the core reset at offset %0d: response %0d, accepted after the release %0d",
                     transfer_kind(is_write), offset, response, accepted_late));
    end
    if (!is_write && response == OKAY && data !== (accepted_late ? 32'h8000 : 32'h1234)) begin
      fail($sformatf("read cut by the core reset at offset %0d returned %h", offset, data));
    end
    read_register(SCORE_MIN_ADDR, after);
    if (after !== (is_write && response == OKAY && accepted_late ? 32'h5678 : 32'h8000)) begin
      fail($sformatf("SCORE_MIN %h after a %s cut by the core reset at offset %0d (response %0d)", after,
                     transfer_kind(is_write), offset, response));
    end
  endtask

  // Last offset at which a transfer in flight meets the core reset
  task automatic sweep_cuts(bit is_write, output int found);
    logic [1:0] response;
    string outcomes;
    found = -1;
    outcomes = "";
    for (int offset = 0; offset <= 10; offset++) begin
      cut_transfer(is_write, offset, response);
      outcomes = {outcomes, response == SLVERR ? " S" : " O"};
      if (response == SLVERR) begin
        found = offset;
      end
    end
    note($sformatf("%s cut at offsets 0 to 10 half cycles (S SLVERR, O OKAY):%s", transfer_kind(is_write),
                   outcomes));
    if (found < 0) begin
      fail($sformatf("no %s was left in flight by the core reset at any offset", transfer_kind(is_write)));
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    bit side_done;
    int read_offset;
    int write_offset;
    longint fall_cycle;
    longint release_lite_cycle;

    fall_cycle = 0;
    release_lite_cycle = 0;
    load_case("reset_traffic");
    reset_both();

    // Find the reset timing that cuts a transfer, engine stopped
    sweep_cuts(1'b0, read_offset);
    sweep_cuts(1'b1, write_offset);

    // Cut the frame with a read in flight, releasing the reset 40 cycles later
    start_stalled_traffic(1'b0);
    @(posedge lite_clk);
    fork
      begin
        #(period_ns / 4.0 + real'(read_offset) * period_ns / 2.0);
        rst_n = 1'b0;
        fall_cycle = cycle;
        note("rst_n low with a read of ID offered");
        repeat (40) @(negedge clk);
        @(negedge lite_clk);
        rst_n = 1'b1;
        release_lite_cycle = lite_cycle;
        note("rst_n high");
      end
    join_none
    lite_read(ID_ADDR, data, response, dropped);
    if (dropped || response != SLVERR) begin
      fail($sformatf("read in flight over the core reset: response %0d, expected SLVERR", response));
    end
    note("read in flight completed with SLVERR");
    @(negedge clk);
    scoreboard_on = 1'b0;
    det_mode = DET_HIGH;

    // Offer a read in the reset and let it wait for the end
    if (!rst_n) begin
      read_expect(FRAME_SIZE_ADDR, 32'h00C0_0140);
      if (read_accept_cycle <= release_lite_cycle || read_accept_cycle - release_lite_cycle > READY_LATENCY) begin
        fail($sformatf("read offered in the core reset accepted %0d lite cycles after its end",
                       read_accept_cycle - release_lite_cycle));
      end
    end else begin
      note("response came after the reset, so no read was offered in it");
      wait (rst_n);
    end

    // Check the stopped engine and the reset values
    check_pixels_refused(200);
    check_reset_values();
    check_memories_kept();

    // Cut a second frame with a write in flight and a short pulse
    start_stalled_traffic(1'b1);
    side_done = 1'b0;
    @(posedge lite_clk);
    fork
      begin
        #(period_ns / 4.0 + real'(write_offset) * period_ns / 2.0);
        rst_n = 1'b0;
        fall_cycle = cycle;
        #(period_ns / 3.0);
        rst_n = 1'b1;
        note("rst_n pulsed low with a write to CTRL offered");
        @(posedge lite_clk);
        release_lite_cycle = lite_cycle;
        read_expect(SCORE_MIN_ADDR, 32'h8000);
        if (read_accept_cycle - release_lite_cycle > READY_LATENCY) begin
          fail("read offered after the reset pulse accepted too late");
        end
        side_done = 1'b1;
      end
    join_none
    lite_write(CTRL_ADDR, RUN | IRQ_EN, 4'hF, response, dropped);
    if (dropped || response != SLVERR) begin
      fail($sformatf("write in flight over the core reset: response %0d, expected SLVERR", response));
    end
    note("write in flight completed with SLVERR");
    @(negedge clk);
    scoreboard_on = 1'b0;
    det_mode = DET_HIGH;
    wait (side_done);
    check_pixels_refused(200);
    check_reset_values();
    check_memories_kept();
    write_register(SCORE_MIN_ADDR, 32'h1234);
    read_expect(SCORE_MIN_ADDR, 32'h1234);

    // Run the case through, keeping the memories
    clear_case_state();
    load_program(1'b1);
    start_frames();
    wait_case_end();
    close_case();
  endtask

  task automatic test_lite_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    int word;
    longint release_lite_cycle;

    load_case("reset_traffic");
    reset_both();
    clear_case_state();
    load_program(1'b0);

    // Drop a weight read in flight
    word = -1;
    for (int i = 1023; i >= 0; i--) begin
      if (weight_written[i]) begin
        word = i;
      end
    end
    if (word < 0) begin
      fail("reset_traffic writes no weight word");
    end
    fork
      begin
        @(lite_accepted);
        #(period_ns / 4.0);
        lite_rst_n = 1'b0;
        note("lite_rst_n low with a weight read in flight");
        repeat (10) @(posedge lite_clk);
        #(period_ns / 4.0);
        lite_rst_n = 1'b1;
        note("lite_rst_n high");
      end
    join_none
    lite_read(WEIGHT_ADDR + 16'(32 * word + 12), data, response, dropped);
    if (!dropped) begin
      fail("weight read over the lite reset was answered");
    end
    @(posedge lite_rst_n);
    @(posedge lite_clk);
    release_lite_cycle = lite_cycle;
    read_expect(FRAME_SIZE_ADDR, program_value(FRAME_SIZE_ADDR, 32'h00C0_0140));
    if (read_accept_cycle - release_lite_cycle > READY_LATENCY) begin
      fail("read offered after the lite reset accepted too late");
    end
    read_expect(WEIGHT_ADDR + 16'(32 * word + 12), weight_image[word][3]);

    // Drop a register write while the frames run
    start_frames();
    for (int i = 0; i < 2000000 && pixels_accepted < pixel_count / 2; i++) begin
      @(negedge clk);
    end
    fork
      begin
        @(lite_accepted);
        #(period_ns / 4.0);
        lite_rst_n = 1'b0;
        note($sformatf("lite_rst_n low with a write to CTRL in flight, %0d pixels accepted", pixels_accepted));
        repeat (6) @(posedge lite_clk);
        #(period_ns / 4.0);
        lite_rst_n = 1'b1;
      end
    join_none
    lite_write(CTRL_ADDR, RUN | IRQ_EN, 4'hF, response, dropped);
    if (!dropped) begin
      fail("write over the lite reset was answered");
    end
    @(posedge lite_rst_n);
    @(posedge lite_clk);
    release_lite_cycle = lite_cycle;
    write_register(CTRL_ADDR, RUN | IRQ_EN);
    if (write_accept_cycle - release_lite_cycle > READY_LATENCY) begin
      fail("write offered after the lite reset accepted too late");
    end
    read_expect(CTRL_ADDR, RUN | IRQ_EN);
    read_expect(LAYERS_ADDR, program_value(LAYERS_ADDR, 32'h5));
    read_expect(SCORE_MIN_ADDR, program_value(SCORE_MIN_ADDR, 32'h8000));
    wait_case_end();
    close_case();
  endtask

  // Short lite reset pulses in mid-traffic

  // Accesses that leave every register as it was while BUSY is high, so that a dropped one changes nothing
  task automatic pulse_access(int kind);
    case (kind % 6)
      0: read_expect(CTRL_ADDR, RUN | IRQ_EN);
      1: write_register(CTRL_ADDR, RUN | IRQ_EN);
      2: write_expect(SCORE_MIN_ADDR, 32'h1, 4'hF, SLVERR);
      3: read_expect(SCORE_MIN_ADDR, program_value(SCORE_MIN_ADDR, 32'h8000));
      4: write_register(STATUS_ADDR, 32'h0);
      default: read_expect(FRAME_SIZE_ADDR, program_value(FRAME_SIZE_ADDR, 32'h00C0_0140));
    endcase
  endtask

  // How the last access met the pulse: F dropped in flight, W taken after the fall and dropped,
  // O withdrawn before it was taken, C completed
  function automatic string pulse_outcome(int kind);
    bit is_write;
    bit taken;
    bit dropped;
    realtime accepted;
    is_write = kind % 6 == 1 || kind % 6 == 2 || kind % 6 == 4;
    taken = is_write ? write_taken : read_taken;
    dropped = is_write ? write_dropped : read_dropped;
    accepted = is_write ? write_accept_time : read_accept_time;
    if (!dropped) begin
      return "C";
    end
    if (!taken) begin
      return "O";
    end
    return accepted < lite_fall_time ? "F" : "W";
  endfunction

  task automatic test_lite_pulse();
    int kind;
    int since_pulse;
    int pulses;
    int falls;
    int after_fall;
    int offset;
    bit armed;
    bit irq_expected;
    bit first_checked;
    int in_flight;
    int in_window;
    int irq_checks;
    string outcome;
    string sweep;
    longint offered_edge;
    longint slowest;

    load_case("reset_traffic");
    reset_both();
    clear_case_state();
    load_program(1'b0);
    start_frames();
    drops_allowed = 1'b1;
    kind = 0;
    since_pulse = 0;
    pulses = 0;
    falls = 0;
    after_fall = 0;
    armed = 1'b0;
    irq_expected = 1'b0;
    first_checked = 1'b0;
    in_flight = 0;
    in_window = 0;
    irq_checks = 0;
    outcome = "";
    sweep = "";
    slowest = 0;
    while (frames_done < frame_total || pixels_accepted < pixel_count || armed) begin
      // Pulse lite_rst_n for a third of a clk cycle, 0 to 19 half cycles after the next acceptance in turn
      if (!armed && since_pulse == 25) begin
        armed = 1'b1;
        falls = lite_falls;
        after_fall = 0;
        outcome = "";
        irq_expected = frames_done >= 1;
        offset = pulses % 20;
        fork
          begin
            @(lite_accepted);
            #(period_ns / 4.0 + real'(offset) * period_ns / 2.0);
            lite_rst_n = 1'b0;
            #(period_ns / 3.0);
            lite_rst_n = 1'b1;
          end
        join_none
      end

      // After the access that met the pulse and the one offered next, the first access must complete
      if (armed && after_fall == 2) begin
        while (lite_edges - lite_fall_edge < LITE_RESET_EDGES) begin
          @(posedge lite_clk);
        end
        offered_edge = lite_edges;
        drops_allowed = 1'b0;
        read_expect(CTRL_ADDR, RUN | IRQ_EN);
        drops_allowed = 1'b1;
        if (read_accept_edge - offered_edge > READY_LATENCY) begin
          fail($sformatf("read after lite reset pulse %0d accepted %0d lite cycles after its offer", pulses,
                         read_accept_edge - offered_edge));
        end
        if (irq_expected) begin
          if (axil_irq !== 1'b1) begin
            fail($sformatf("axil_irq low after lite reset pulse %0d with FRAME_DONE and IRQ_EN set", pulses));
          end
          irq_checks = irq_checks + 1;
        end
        in_flight = in_flight + (outcome.substr(0, 0) == "F");
        in_window = in_window + (outcome.substr(0, 0) == "W" || outcome.substr(1, 1) == "W");
        slowest = read_accept_edge - offered_edge > slowest ? read_accept_edge - offered_edge : slowest;
        sweep = {sweep, " ", outcome};
        if (offset == 19) begin
          note($sformatf("lite_rst_n pulses %0d to %0d at 0 to 19 half cycles after an acceptance:%s", pulses - 19,
                         pulses, sweep));
          sweep = "";
        end
        armed = 1'b0;
        pulses = pulses + 1;
        since_pulse = 0;
      end else begin
        pulse_access(kind);
        if (armed && lite_falls != falls) begin
          outcome = {outcome, pulse_outcome(kind)};
          after_fall = after_fall + 1;
        end
        kind = kind + 1;
        since_pulse = since_pulse + 1;
      end

      if (!first_checked && !armed && frames_done >= 1) begin
        check_first_frame();
        first_checked = 1'b1;
      end
    end
    drops_allowed = 1'b0;
    if (sweep != "") begin
      note($sformatf("lite_rst_n pulses %0d to %0d at 0 to %0d half cycles after an acceptance:%s", pulses - offset - 1,
                     pulses - 1, offset, sweep));
    end
    note($sformatf("%0d lite_rst_n pulses: %0d dropped a transfer in flight, %0d one taken after the fall, %0d checked axil_irq",
                   pulses, in_flight, in_window, irq_checks));
    note($sformatf("first access after each pulse taken within %0d lite cycles of its offer", slowest));
    if (in_flight == 0 || in_window == 0 || irq_checks == 0) begin
      fail("the pulses did not meet a transfer in flight, a transfer taken after the fall and a raised axil_irq");
    end
    close_case();
  endtask

  // Read and write of SCORE_MIN offered in the same cycle
  task automatic check_both(logic [31:0] old_value, logic [31:0] new_value, bit write_first);
    write_check = 1'b0;
    read_check = 1'b0;
    write_address = SCORE_MIN_ADDR;
    write_data = new_value;
    write_strobes = 4'hF;
    read_address = SCORE_MIN_ADDR;
    write_pending = 1'b1;
    read_pending = 1'b1;
    wait (!write_pending && !read_pending);
    if (write_response !== OKAY || read_response !== OKAY) begin
      fail("read and write offered together: not OKAY");
    end
    if (write_first && !(write_accept_cycle < read_accept_cycle)) begin
      fail("write did not go first when offered with a read");
    end
    if (!write_first && !(read_accept_cycle < write_accept_cycle)) begin
      fail("read did not go first when offered with a write after a write");
    end
    if (read_data !== (write_first ? new_value : old_value)) begin
      fail($sformatf("read offered with a write returned %h", read_data));
    end
  endtask

  // Write address and data offered apart
  task automatic check_split(logic [31:0] data, int split);
    write_split = split;
    write_register(SCORE_MIN_ADDR, data);
    write_split = 0;
    read_expect(SCORE_MIN_ADDR, data);
  endtask

  task automatic test_handshake();
    load_case("directed");
    reset_both();

    // Alternate reads and writes offered together
    note("read and write offered together after reset");
    check_both(32'h8000, 32'h1111, 1'b1);
    check_both(32'h1111, 32'h2222, 1'b1);
    write_register(SCORE_MIN_ADDR, 32'h3333);
    check_both(32'h3333, 32'h4444, 1'b0);
    read_expect(SCORE_MIN_ADDR, 32'h4444);
    check_split(32'h5555, 1);
    check_split(32'h6666, 2);

    // Toggle the response readies, take beats back to back
    ready_toggle = 1'b1;
    lite_traffic = 1'b1;
    det_mode = DET_HIGH;
    clear_case_state();
    load_program(1'b0);
    start_frames();
    wait_case_end();
    close_case();

    // Hold the response readies, toggle det_tready, leave gaps in the pixels
    ready_toggle = 1'b0;
    lite_traffic = 1'b0;
    det_mode = DET_TOGGLE;
    pixel_gap_percent = 30;
    run_case("dense");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] address;
    int words [12];

    reset_both();
    @(negedge clk);
    irq_quiet = 1'b1;
    note("reset values");
    check_reset_values();

    // Ignore address bits 1:0
    read_expect(ID_ADDR + 16'h1, ID_VALUE);
    read_expect(ID_ADDR + 16'h3, ID_VALUE);
    write_register(SCORE_MIN_ADDR + 16'h2, 32'h0000_7001);
    read_expect(SCORE_MIN_ADDR + 16'h1, 32'h0000_7001);

    // Write and read back every field both ways
    note("read and write registers");
    check_field(CTRL_ADDR, 32'h2, 32'h0);
    check_field(FRAME_SIZE_ADDR, 32'h0080_0100, 32'h007F_00FF);
    check_field(LAYERS_ADDR, 32'h8, 32'h7);
    check_field(SCORE_MIN_ADDR, 32'hA5A5, 32'h5A5A);
    check_field(IOU_MAX_ADDR, 32'hA5, 32'h5A);
    check_field(GRID_ADDR, 32'h0155_0005, 32'h00AA_0002);
    for (int a = 0; a < 3; a++) begin
      check_field(ANCHOR_ADDR + 16'(4 * a), 32'h00AA_0155 + 32'(a), 32'h0155_00AA - 32'(a));
    end
    for (int layer = 0; layer < 8; layer++) begin
      address = DESC_ADDR + 16'(16 * layer);
      check_field(address, 32'h0080_0100, 32'h007F_00FF);
      check_field(address + 16'h4, 32'h0A05_0810, 32'h0506_070F);
      check_field(address + 16'h8, 32'h0155_02AA - 32'(layer), 32'h02AA_0155 + 32'(layer));
      write_register(address + 16'hC, 32'hFFFF_FFFF);
      read_expect(address + 16'hC, 32'h0);
    end

    // Keep field bits clear when only the unused bits are written
    write_register(FRAME_SIZE_ADDR, 32'hFF00_FE00);
    read_expect(FRAME_SIZE_ADDR, 32'h0, 32'h00FF_01FF);
    write_register(GRID_ADDR, 32'hFE00_FFF8);
    read_expect(GRID_ADDR, 32'h0, 32'h01FF_0007);

    // Leave read-only registers alone
    note("read-only registers and unmapped addresses");
    write_any(ID_ADDR, 32'h1234_5678);
    read_expect(ID_ADDR, ID_VALUE);
    write_any(FRAME_COUNT_ADDR, 32'hFFFF);
    read_expect(FRAME_COUNT_ADDR, 32'h0);
    write_any(PERF_MAC_ADDR, 32'hFFFF);
    read_expect(PERF_MAC_ADDR, 32'h0);
    write_register(STATUS_ADDR, 32'h1F);
    read_expect(STATUS_ADDR, 32'h0);

    // Refuse partial strobes
    write_register(SCORE_MIN_ADDR, 32'h1357);
    write_expect(SCORE_MIN_ADDR, 32'h2468, 4'h0, SLVERR);
    write_expect(SCORE_MIN_ADDR, 32'h2468, 4'h1, SLVERR);
    write_expect(SCORE_MIN_ADDR, 32'h2468, 4'h3, SLVERR);
    write_expect(SCORE_MIN_ADDR, 32'h2468, 4'h7, SLVERR);
    write_expect(SCORE_MIN_ADDR, 32'h2468, 4'hE, SLVERR);
    write_expect(SCORE_MIN_ADDR, 32'h2468, 4'h8, SLVERR);
    read_expect(SCORE_MIN_ADDR, 32'h1357);
    write_expect(CTRL_ADDR, 32'h3, 4'h1, SLVERR);
    read_expect(CTRL_ADDR, 32'h0);

    // Answer unmapped addresses with SLVERR
    foreach (UNMAPPED[i]) begin
      read_error(UNMAPPED[i]);
      write_expect(UNMAPPED[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    read_expect(ID_ADDR, ID_VALUE);

    // Fill the table window
    note("table window");
    for (int i = 0; i < 256; i++) begin
      write_register(TABLE_ADDR + 16'(4 * i), table_pattern(i));
    end
    for (int i = 0; i < 256; i++) begin
      read_expect(TABLE_ADDR + 16'(4 * i), table_pattern(i));
    end
    write_expect(TABLE_ADDR + 16'h10, 32'h0, 4'h3, SLVERR);
    read_expect(TABLE_ADDR + 16'h10, table_pattern(4));

    // Write weight words across the banks, then read every slice
    note("weight window");
    words = '{0, 1, 2, 3, 4, 5, 255, 256, 511, 512, 767, 1023};
    foreach (words[i]) begin
      write_weight(words[i], 0);
    end
    foreach (words[i]) begin
      check_weight(words[i], 0);
    end

    // Keep the memory word until slice 7 is written
    for (int s = 0; s < 7; s++) begin
      write_register(WEIGHT_ADDR + 16'(32 * 5 + 4 * s), weight_pattern(5, s, 1));
    end
    check_weight(5, 0);
    write_register(WEIGHT_ADDR + 16'(32 * 5 + 28), weight_pattern(5, 7, 1));
    check_weight(5, 1);
    write_expect(WEIGHT_ADDR + 16'(32 * 4 + 28), 32'h0, 4'h7, SLVERR);
    check_weight(4, 0);

    // Refuse pixels while stopped, then take beats without a start of frame
    note("configuration while busy");
    for (int i = 0; i < 8; i++) begin
      pixel_lines[i] = {4'h0, 32'h0080_8080 + 32'(i)};
    end
    pixel_lines[8] = '1;
    pixel_count = 8;
    frame_total = 0;
    frames_well_formed = 1'b0;
    clear_case_state();
    write_register(LAYERS_ADDR, 32'h5);
    write_register(FRAME_SIZE_ADDR, 32'h00C0_0140);
    @(negedge clk);
    scoreboard_on = 1'b1;
    pixel_enable = 1'b1;
    check_pixels_refused(100);
    write_register(CTRL_ADDR, RUN);
    for (int i = 0; i < 1000 && pixels_accepted < pixel_count; i++) begin
      @(negedge clk);
    end
    if (pixels_accepted != pixel_count) begin
      fail("beats without a start of frame were not all accepted");
    end
    read_expect(STATUS_ADDR, 32'h5, 32'h1F);

    // Clear a sticky bit only by writing 1, never BUSY
    write_register(STATUS_ADDR, 32'h0);
    read_expect(STATUS_ADDR, 32'h5, 32'h1F);
    write_register(STATUS_ADDR, 32'h1B);
    read_expect(STATUS_ADDR, 32'h5, 32'h1F);
    write_register(STATUS_ADDR, 32'h4);
    read_expect(STATUS_ADDR, 32'h1, 32'h1F);

    // Refuse configuration and memory access while busy
    write_expect(FRAME_SIZE_ADDR, 32'h0010_0010, 4'hF, SLVERR);
    write_expect(LAYERS_ADDR, 32'h2, 4'hF, SLVERR);
    write_expect(SCORE_MIN_ADDR, 32'h1, 4'hF, SLVERR);
    write_expect(IOU_MAX_ADDR, 32'h1, 4'hF, SLVERR);
    write_expect(GRID_ADDR, 32'h1, 4'hF, SLVERR);
    write_expect(ANCHOR_ADDR + 16'h4, 32'h1, 4'hF, SLVERR);
    write_expect(DESC_ADDR + 16'h14, 32'h1, 4'hF, SLVERR);
    write_expect(TABLE_ADDR + 16'h20, 32'h0, 4'hF, SLVERR);
    for (int s = 0; s < 8; s++) begin
      write_expect(WEIGHT_ADDR + 16'(32 * 256 + 4 * s), 32'h0, 4'hF, SLVERR);
    end
    read_error(TABLE_ADDR + 16'h20);
    read_error(WEIGHT_ADDR + 16'(32 * 256 + 4));
    read_expect(FRAME_SIZE_ADDR, 32'h00C0_0140);
    read_expect(SCORE_MIN_ADDR, 32'h1357);
    write_register(CTRL_ADDR, RUN | IRQ_EN);
    read_expect(CTRL_ADDR, RUN | IRQ_EN);
    read_expect(STATUS_ADDR, 32'h1, 32'h1F);

    // Stop, then find everything unchanged
    write_register(CTRL_ADDR, 32'h0);
    wait_idle();
    read_expect(STATUS_ADDR, 32'h0, 32'h1F);
    read_expect(LAYERS_ADDR, 32'h5);
    read_expect(IOU_MAX_ADDR, 32'h5A);
    read_expect(GRID_ADDR, 32'h0, 32'h01FF_0007);
    read_expect(ANCHOR_ADDR + 16'h4, 32'h0155_00AA - 32'd1);
    read_expect(DESC_ADDR + 16'h14, 32'h0506_070F);
    read_expect(TABLE_ADDR + 16'h20, table_pattern(8));
    check_weight(256, 0);
    check_pixels_refused(50);
    @(negedge clk);
    pixel_enable = 1'b0;
    scoreboard_on = 1'b0;
  endtask

  function automatic logic [31:0] table_pattern(int i);
    return {16'(i * 16'h0101) ^ 16'hA55A, 16'(i * 16'h0301 + 7)};
  endfunction

  function automatic logic [31:0] weight_pattern(int word, int slice, int version);
    return 32'h9E37_79B9 * 32'(word + 1) ^ 32'(slice * 32'h0101_0101) ^ 32'(version * 32'h5A5A_0000);
  endfunction

  task automatic write_weight(int word, int version);
    for (int s = 0; s < 8; s++) begin
      write_register(WEIGHT_ADDR + 16'(32 * word + 4 * s), weight_pattern(word, s, version));
    end
  endtask

  task automatic check_weight(int word, int version);
    for (int s = 0; s < 8; s++) begin
      read_expect(WEIGHT_ADDR + 16'(32 * word + 4 * s), weight_pattern(word, s, version));
    end
  endtask

  // Two values that set and clear every field bit
  task automatic check_field(logic [15:0] address, logic [31:0] first, logic [31:0] second);
    write_register(address, first);
    read_expect(address, first);
    write_register(address, second);
    read_expect(address, second);
  endtask

  // Write whose response the interface leaves open
  task automatic write_any(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit dropped;
    lite_write(address, data, 4'hF, response, dropped);
  endtask

  // Main

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    note($sformatf("arcus_det_tb: test %s, clk period %0.6f ns", test_name, period_ns));
    #(period_ns / 8.0);
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    case (test_name)
      "workload": test_workload();
      "stress": test_stress();
      "dense": test_dense();
      "directed": test_directed();
      "layers": test_layers();
      "interlock": test_interlock();
      "frame_errors": run_case("frame_errors");
      "core_reset": test_core_reset();
      "lite_reset": test_lite_reset();
      "lite_pulse": test_lite_pulse();
      "handshake": test_handshake();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
